`timescale 1ns/1ps

module lane_tb;
  parameter int W = 128;
  parameter int MODE = 0;        // 0 random, 1 full rate with 61-bit groups
  parameter int GROUPS = 20000;
  parameter int SEED = 1;
  parameter bit CANCEL = 0;

  logic clk = 0;
  logic rst_n = 0;
  logic flush = 0;
  logic go;
  logic advance;
  logic [1:0] group_index;

  always #5 clk = ~clk;

  // component path
  logic c_rd_ready, c_rd_req, c_rd_valid;
  logic [63:0] c_rd_data;
  logic c_window_ready;
  logic [60:0] c_window_bits;
  logic [14:0] c_window_shift;
  logic c_ready;
  logic [5:0] c_step;
  logic c_skip;
  logic [3:0] c_width;
  logic [47:0] c_fields;

  fifo_model #(CANCEL) c_fifo (.clk, .rst_n, .flush, .rd_ready(c_rd_ready), .rd_req(c_rd_req), .rd_valid(c_rd_valid), .rd_data(c_rd_data));
  bit_window #(.WINDOW_BITS(W)) c_window (.clk, .rst_n, .flush, .rd_ready(c_rd_ready), .rd_req(c_rd_req), .rd_valid(c_rd_valid), .rd_data(c_rd_data),
    .window_ready(c_window_ready), .window_bits(c_window_bits), .window_shift(c_window_shift));
  component_lane c_lane (.clk, .rst_n, .flush, .ready(c_ready), .advance, .step_bits(c_step), .group_skip(c_skip), .group_width(c_width),
    .group_fields(c_fields), .window_ready(c_window_ready), .window_bits(c_window_bits), .window_shift(c_window_shift));

  // header path
  logic h_rd_ready, h_rd_req, h_rd_valid;
  logic [63:0] h_rd_data;
  logic h_window_ready;
  logic [28:0] h_window_bits;
  logic [8:0] h_window_shift;
  logic h_ready;
  logic [5:0] h_step;
  logic [1:0] h_mode;
  logic h_flat;
  logic [1:0] h_flat_type;
  logic [8:0] h_vector;
  logic [23:0] h_palette;

  fifo_model #(CANCEL) h_fifo (.clk, .rst_n, .flush, .rd_ready(h_rd_ready), .rd_req(h_rd_req), .rd_valid(h_rd_valid), .rd_data(h_rd_data));
  bit_window #(.WINDOW_BITS(W), .HEADER_LANE(1)) h_window (.clk, .rst_n, .flush, .rd_ready(h_rd_ready), .rd_req(h_rd_req), .rd_valid(h_rd_valid), .rd_data(h_rd_data),
    .window_ready(h_window_ready), .window_bits(h_window_bits), .window_shift(h_window_shift));
  header_lane h_lane (.clk, .rst_n, .flush, .group_index, .ready(h_ready), .advance, .step_bits(h_step), .hdr_mode(h_mode), .hdr_flat(h_flat),
    .hdr_flat_type(h_flat_type), .hdr_vector(h_vector), .hdr_palette(h_palette),
    .window_ready(h_window_ready), .window_bits(h_window_bits), .window_shift(h_window_shift));

  assign advance = go && c_ready && h_ready && !flush;
  always @(posedge clk) if ($test$plusargs("cdebug") && cycles < 60) $display("%0t adv %0d cfill %0d cq %0d merge %0d infl %0d req %0d val %0d rdy %0d unread %0d", $time, advance, c_window.fill, c_window.queue_count, c_window.merge_count, c_window.in_flight, c_rd_req, c_rd_valid, c_ready, c_fifo.unread);
  always @(posedge clk) if ($test$plusargs("debug") && cycles < 40) $display("%0t adv %0d gi %0d hstep %0d hmode %0d hwb %b hfill %0d hq %0d hreq %0d hval %0d cfill %0d", $time, advance, group_index, h_step, h_mode, h_window_bits, h_window.fill, h_window.queue_count, h_rd_req, h_rd_valid, c_window.fill);

  // expected results
  typedef struct { bit skip; int k; logic [47:0] fields; int size; } group_t;
  typedef struct { logic [1:0] mode; bit flat; logic [1:0] flat_type; logic [8:0] vector; logic [23:0] palette; int size; } step_t;
  group_t c_expect[$];
  step_t h_expect[$];
  bit c_bits[$];
  bit h_bits[$];
  logic [63:0] c_words[$];
  logic [63:0] h_words[$];

  int errors = 0;
  int seen_k[13];
  int seen_skip;
  int seen_header[4][2];
  int seen_shift_c[15];
  int seen_shift_h[9];

  function automatic void put_bits(ref bit q[$], input logic [63:0] value, input int n);
    for (int i = n - 1; i >= 0; i--) q.push_back(value[i]);
  endfunction

  function automatic void make_group(bit force_long);
    group_t g;
    int r;
    r = $urandom_range(0, 13);
    g.fields = '0;
    if (force_long) r = 12;
    if (r == 13) begin
      g.skip = 1; g.k = 0; g.size = 1;
      c_bits.push_back(1);
    end
    else begin
      g.skip = 0; g.k = r;
      c_bits.push_back(0);
      for (int i = 0; i < g.k; i++) c_bits.push_back(1);
      if (g.k < 12) c_bits.push_back(0);
      for (int i = 0; i < 4; i++) begin
        logic [11:0] v;
        v = 12'($urandom) & ((12'd1 << g.k) - 12'd1);
        g.fields[12*i +: 12] = v;
        put_bits(c_bits, 64'(v), g.k);
      end
      g.size = (g.k == 12) ? 61 : 2 + 5 * g.k;
    end
    c_expect.push_back(g);
  endfunction

  function automatic void make_block();
    logic [1:0] mode;
    bit flat;
    logic [1:0] flat_type;
    mode = 2'($urandom_range(0, 3));
    flat = $urandom_range(0, 1);
    flat_type = flat ? 2'($urandom_range(0, 3)) : 2'd0;
    for (int j = 0; j < 4; j++) begin
      step_t s;
      s.mode = mode; s.flat = flat; s.flat_type = flat_type; s.vector = '0; s.palette = '0; s.size = 0;
      if (j == 0) begin
        put_bits(h_bits, 64'(mode), 2);
        put_bits(h_bits, 64'(flat), 1);
        s.size = 3;
        if (flat) begin
          put_bits(h_bits, 64'(flat_type), 2);
          s.size = 5;
        end
      end
      if (mode == 1) begin
        s.vector = 9'($urandom);
        put_bits(h_bits, 64'(s.vector), 9);
        s.size += 9;
      end
      else if (mode == 2) begin
        s.palette = 24'($urandom);
        put_bits(h_bits, 64'(s.palette), 24);
        s.size += 24;
      end
      h_expect.push_back(s);
    end
  endfunction

  function automatic void pack(ref bit q[$], ref logic [63:0] words[$]);
    for (int i = 0; i < 6 * 64; i++) q.push_back(bit'($urandom));   // padding
    while (q.size() >= 64) begin
      logic [63:0] w;
      for (int i = 63; i >= 0; i--) w[i] = q.pop_front();
      words.push_back(w);
    end
    q.delete();
  endfunction

  function automatic void make_slice(int group_times);
    c_expect.delete(); h_expect.delete(); c_words.delete(); h_words.delete();
    for (int b = 0; b < group_times / 4; b++) begin
      make_block();
      for (int j = 0; j < 4; j++) make_group(MODE == 1);
    end
    pack(c_bits, c_words);
    pack(h_bits, h_words);
  endfunction

  // checks
  group_t c_taken;
  step_t h_taken;
  bit taken = 0;
  int cycles = 0, advances = 0, stall_c = 0, stall_h = 0, slices = 0;
  bit c_started = 0, h_started = 0;
  int slice_left;
  int flushes = 0;
  int dropped = 0;
  always @(posedge clk) begin
    if (c_rd_valid && !c_window.arrive) dropped++;
    if (h_rd_valid && !h_window.arrive) dropped++;
  end

  initial begin
    int group_times;
    void'($urandom(SEED));
    go = 0; group_index = 0;
    group_times = (MODE == 1) ? GROUPS : 4 * $urandom_range(8, 200);
    make_slice(group_times);
    slice_left = group_times;
    if (MODE == 1) begin
      foreach (c_words[i]) c_fifo.push(c_words[i]);
      foreach (h_words[i]) h_fifo.push(h_words[i]);
      c_words.delete(); h_words.delete();
    end
    repeat (3) @(negedge clk);
    rst_n = 1;
    forever begin
      @(negedge clk);
      cycles++;
      // group register of the group time taken at the last edge
      if (taken) begin
        group_index = group_index + 1;
        if (c_skip !== c_taken.skip || c_width !== (c_taken.skip ? 4'd0 : 4'(c_taken.k)) || c_fields !== c_taken.fields) begin
          errors++;
          if (errors < 10) $display("ERROR comp group: got skip %0d k %0d fields %h, expected skip %0d k %0d fields %h",
                                    c_skip, c_width, c_fields, c_taken.skip, c_taken.k, c_taken.fields);
        end
        if (h_mode !== h_taken.mode || h_flat !== h_taken.flat || h_flat_type !== h_taken.flat_type || h_vector !== h_taken.vector || h_palette !== h_taken.palette) begin
          errors++;
          if (errors < 10) $display("ERROR header step: got %0d %0d %0d %h %h expected %0d %0d %0d %h %h", h_mode, h_flat, h_flat_type, h_vector, h_palette,
                                    h_taken.mode, h_taken.flat, h_taken.flat_type, h_taken.vector, h_taken.palette);
        end
        taken = 0;
      end
      flush = 0;
      // slice end: flush mid-stream with words still in the FIFO, window and in flight
      if (MODE == 0 && slice_left == 0) begin
        flush = 1;
        flushes++;
        group_index = 0;
        group_times = 4 * $urandom_range(8, 200);
        make_slice(group_times);
        slice_left = group_times;
        c_started = 0; h_started = 0;
        go = 0;
        #1;
        continue;
      end
      // trickle words into the FIFOs in random mode
      if (MODE == 0) begin
        if (c_words.size() > 0 && $urandom_range(0, 99) < 80) c_fifo.push(c_words.pop_front());
        if (h_words.size() > 0 && $urandom_range(0, 99) < 60) h_fifo.push(h_words.pop_front());
        go = $urandom_range(0, 99) < 85;
      end
      else begin
        go = slice_left > 0;
      end
      #1;
      // one group per cycle while the FIFO has words
      if (c_ready) c_started = 1;
      if (h_ready) h_started = 1;
      if (c_started && !c_ready && c_fifo.unread > 0) stall_c++;
      if (h_started && !h_ready && h_fifo.unread > 0) stall_h++;
      if (advance) begin
        c_taken = c_expect.pop_front();
        h_taken = h_expect.pop_front();
        if (c_step !== 6'(c_taken.size)) begin
          errors++;
          if (errors < 10) $display("ERROR comp step_bits %0d expected %0d", c_step, c_taken.size);
        end
        if (h_step !== 6'(h_taken.size)) begin
          errors++;
          if (errors < 10) $display("ERROR header step_bits %0d expected %0d (index %0d)", h_step, h_taken.size, group_index);
        end
        if (c_taken.skip) seen_skip++; else seen_k[c_taken.k]++;
        seen_header[h_taken.mode][h_taken.flat]++;
        foreach (c_window_shift[s]) if (c_window_shift[s]) seen_shift_c[s]++;
        foreach (h_window_shift[s]) if (h_window_shift[s]) seen_shift_h[s]++;
        taken = 1;
        advances++;
        slice_left--;
      end
      if ($isunknown({c_ready, h_ready, c_rd_req, h_rd_req, c_step, h_step, c_window_shift, h_window_shift, c_skip, c_width, c_fields,
                      h_mode, h_flat, h_flat_type, h_vector, h_palette})) begin
        errors++;
        if (errors < 10) $display("ERROR unknown control or group output at cycle %0d", cycles);
      end
      if ($countones(c_window_shift) != 1 || $countones(h_window_shift) != 1) begin
        errors++;
        $display("ERROR shift select not one-hot");
      end
      if ((MODE == 1 && slice_left == 0) || (MODE == 0 && flushes >= 40)) break;
    end
    repeat (3) @(negedge clk);
    $display("W=%0d MODE=%0d cycles %0d group times %0d slices %0d", W, MODE, cycles, advances, flushes + 1);
    $display("component stalls with words waiting %0d, header stalls with words waiting %0d", stall_c, stall_h);
    $display("read words dropped after flush %0d", dropped);
    $write("k seen:"); foreach (seen_k[k]) $write(" %0d", seen_k[k]); $display(" skip %0d", seen_skip);
    $write("component shift selects:"); foreach (seen_shift_c[s]) $write(" %0d", seen_shift_c[s]); $display("");
    $write("header shift selects:"); foreach (seen_shift_h[s]) $write(" %0d", seen_shift_h[s]); $display("");
    $write("header mode/flat seen:"); for (int m = 0; m < 4; m++) $write(" %0d/%0d", seen_header[m][0], seen_header[m][1]); $display("");
    if (MODE == 1 && (stall_c != 0 || stall_h != 0)) errors++;
    if (MODE == 1 && advances != GROUPS) errors++;
    if (errors == 0) $display("PASS"); else $display("FAIL errors %0d", errors);
    $finish;
  end
endmodule
