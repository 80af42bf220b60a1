`timescale 1ns/1ps

module start_tb;

  // clk_core slower than rated, so that a clk_cfg edge can fall between the
  // second synchronizer stage of the start request and the core's take
  localparam real CORE_PERIOD = 25.759;
  localparam real LINK_PERIOD = 8.333;
  localparam real CFG_PERIOD = 40.0;
  localparam int LINK_DEPTH = 1024;
  localparam int OUT_DEPTH = 256;
  localparam int PARAM_DEPTH = 64;

  // config reset pulse
  localparam real RESET_PULSE = 3.8;
  localparam real PULSE_MARGIN = 0.3;

  // The write is first sampled at the fourth clk_cfg edge after rst_cfg_n
  // rises at the latest, and a request raised there is acknowledged within
  // 3 + floor(3 Tcore / Tcfg) + 1 = 5 cycles, so 9 cycles (360 ns) in all.
  // The bound allows more than five times that.
  localparam real ACK_BOUND = 2000.0;

  localparam int BANDS = 5;
  localparam int EDGE_SEARCH_CYCLES = 400;
  localparam real DECODE_TIME_OUT = 50000.0;
  localparam int QUIET_CYCLES = 100;

  localparam logic [15:0] ADDR_SLICE_BLOCKS = 16'h0004;
  localparam logic [15:0] ADDR_PICTURE_SLICES = 16'h0008;
  localparam logic [15:0] ADDR_FILL_TARGET = 16'h000C;
  localparam logic [15:0] ADDR_COMMIT = 16'h0010;
  localparam logic [15:0] ADDR_START = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0018;
  localparam int BUSY_BIT = 3;

  logic clk_core;
  logic clk_link;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_link_n;
  logic rst_cfg_n;
  logic [63:0] link_data;
  logic link_valid;
  logic link_ready;
  logic [159:0] out_data;
  logic out_valid;
  logic out_ready;
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic cfg_ack;
  logic [7:0] scan_out;

  vdcm_edec dut (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_cfg_n(rst_cfg_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // case
  logic [63:0] link_words [LINK_DEPTH];
  logic [159:0] out_words [OUT_DEPTH];
  logic [31:0] params [PARAM_DEPTH];
  int link_count;
  int out_count;
  int slice_blocks;
  int picture_slices;
  int fill_target;

  // offsets of the first clk_core edge after edge 0
  real band_low [BANDS] = '{0.5, 2.5, 4.5, 6.5, 8.5};
  real band_high [BANDS] = '{2.5, 4.5, 6.5, 8.5, 9.5};

  // point state
  bit link_enable;
  int link_index;
  bit out_check;
  int out_index;
  int mismatch_index;
  int extra_words;
  realtime core_edges [$];
  realtime cfg_edges [$];
  realtime request_rises [$];
  realtime stage_rises [$];
  realtime take_rises [$];
  realtime ack_rises [$];
  realtime link_ready_rises [$];
  realtime reset_start;
  realtime reset_end;
  bit pulse_done;

  // clocks
  initial begin
    clk_core = 1'b0;
    #0.7;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    #1.3;
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  initial begin
    clk_cfg = 1'b0;
    #2.9;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // edges and probes
  always @(posedge clk_core)
    core_edges.push_back($realtime);

  always @(posedge clk_cfg)
    cfg_edges.push_back($realtime);

  always @(posedge dut.start_req)
    request_rises.push_back($realtime);

  always @(posedge dut.start_req_core)
    stage_rises.push_back($realtime);

  always @(posedge dut.busy)
    take_rises.push_back($realtime);

  always @(posedge cfg_ack)
    ack_rises.push_back($realtime);

  always @(posedge link_ready)
    link_ready_rises.push_back($realtime);

  // link driver
  always @(posedge clk_link) begin
    if (link_valid === 1'b1 && link_ready === 1'b1)
      link_index = link_index + 1;
    if (link_enable && link_index < link_count) begin
      link_valid <= 1'b1;
      link_data <= link_words[link_index];
    end else begin
      link_valid <= 1'b0;
      link_data <= 64'h0;
    end
  end

  // output checker
  always @(posedge clk_core) begin
    if (out_check && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_index >= out_count)
        extra_words++;
      else if (out_data !== out_words[out_index] && mismatch_index < 0)
        mismatch_index = out_index;
      out_index++;
    end
  end

  // register access, driven between clk_cfg edges
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_cfg);
    while (cfg_ack !== 1'b0)
      @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    do
      @(negedge clk_cfg);
    while (cfg_ack !== 1'b1);
    cfg_req = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    while (cfg_ack !== 1'b0)
      @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    do
      @(negedge clk_cfg);
    while (cfg_ack !== 1'b1);
    data = cfg_rdata;
    cfg_req = 1'b0;
  endtask

  task automatic write_parameters();
    write_register(ADDR_SLICE_BLOCKS, slice_blocks);
    write_register(ADDR_PICTURE_SLICES, picture_slices);
    write_register(ADDR_FILL_TARGET, fill_target);
    write_register(ADDR_COMMIT, 32'h1);
  endtask

  task automatic full_reset();
    out_check = 1'b0;
    link_enable = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'h0;
    cfg_wdata = 32'h0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4)
      @(negedge clk_cfg);
    link_index = 0;
    out_index = 0;
    mismatch_index = -1;
    extra_words = 0;
    pulse_done = 1'b0;
    reset_start = 0.0;
    reset_end = 0.0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6)
      @(negedge clk_cfg);
    request_rises.delete();
    stage_rises.delete();
    take_rises.delete();
    ack_rises.delete();
    link_ready_rises.delete();
    link_enable = 1'b1;
    out_check = 1'b1;
  endtask

  // offset of the first clk_core edge after the next clk_cfg edge, called
  // between clk_cfg edges
  function automatic real next_offset();
    realtime next_cfg;
    realtime core_period;
    realtime edge_time;
    next_cfg = cfg_edges[$] + CFG_PERIOD;
    core_period = core_edges[$] - core_edges[$ - 1];
    edge_time = core_edges[$];
    while (edge_time <= next_cfg)
      edge_time += core_period;
    return edge_time - next_cfg;
  endfunction

  function automatic realtime first_after(ref realtime edges [$], input realtime start);
    foreach (edges[index])
      if (edges[index] > start)
        return edges[index];
    return -1.0;
  endfunction

  function automatic realtime nth_after(ref realtime edges [$], input realtime start, input int count);
    foreach (edges[index])
      if (edges[index] > start) begin
        if (count == 1)
          return edges[index];
        count--;
      end
    return -1.0;
  endfunction

  // The config reset starts after the second synchronizer stage is high and
  // ends before the clk_cfg edge that follows edge 0, which comes before the
  // core's take.
  task automatic pulse_reset(input bit late);
    realtime edge_zero;
    realtime second_stage;
    realtime start;
    @(posedge clk_cfg);
    edge_zero = $realtime;
    repeat (2)
      @(posedge clk_core);
    second_stage = $realtime;
    start = late ? edge_zero + CFG_PERIOD - PULSE_MARGIN - RESET_PULSE : second_stage + PULSE_MARGIN;
    if (start > $realtime)
      #(start - $realtime);
    rst_cfg_n = 1'b0;
    reset_start = $realtime;
    #(RESET_PULSE);
    rst_cfg_n = 1'b1;
    reset_end = $realtime;
    pulse_done = 1'b1;
  endtask

  task automatic run_point(input int band, input bit late, output bit failed);
    string name;
    string outcome;
    string placement;
    string timing;
    string seen;
    realtime raise_time;
    realtime edge_zero;
    realtime first_core;
    realtime second_stage;
    realtime cfg_after;
    realtime take;
    realtime acknowledge;
    realtime decode_start;
    logic [31:0] status;
    int search;
    bit acknowledged;

    name = $sformatf("band %.1f-%.1f %s", band_low[band], band_high[band], late ? "late" : "early");
    full_reset();
    write_parameters();

    // clk_cfg edge whose next clk_core edge falls in the band
    @(negedge clk_cfg);
    search = 0;
    while (search < EDGE_SEARCH_CYCLES
           && !(cfg_ack === 1'b0 && next_offset() >= band_low[band] && next_offset() < band_high[band])) begin
      @(negedge clk_cfg);
      search++;
    end

    // START held until acknowledged or past the bound
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = ADDR_START;
    cfg_wdata = 32'h1;
    raise_time = $realtime;
    ack_rises.delete();
    fork
      pulse_reset(late);
    join_none
    acknowledged = 1'b0;
    do begin
      @(negedge clk_cfg);
      acknowledged = cfg_ack === 1'b1;
    end while (!acknowledged && !(pulse_done && $realtime > reset_end + ACK_BOUND));
    cfg_req = 1'b0;
    status = 'x;
    if (acknowledged) begin
      read_register(ADDR_STATUS, status);
      write_parameters();
      decode_start = $realtime;
      while ($realtime - decode_start < DECODE_TIME_OUT && out_index < out_count && mismatch_index < 0)
        @(negedge clk_core);
      repeat (QUIET_CYCLES)
        @(negedge clk_core);
    end
    disable fork;

    // placement, from the clocks and the probes
    edge_zero = first_after(cfg_edges, raise_time);
    first_core = first_after(core_edges, edge_zero);
    second_stage = nth_after(core_edges, edge_zero, 2);
    take = nth_after(core_edges, edge_zero, 3);
    cfg_after = first_after(cfg_edges, edge_zero);
    placement = "";
    if (search >= EDGE_SEARCH_CYCLES)
      placement = "no clk_cfg edge with its clk_core edge in the band";
    else if (request_rises.size() == 0 || request_rises[0] != edge_zero)
      placement = "the start request did not rise at the clk_cfg edge that first samples the write";
    else if (stage_rises.size() == 0 || stage_rises[0] != second_stage)
      placement = "the second synchronizer stage did not rise at the second clk_core edge after edge 0";
    else if (take_rises.size() == 0 || take_rises[0] != take)
      placement = "the core did not take the command at the third clk_core edge after edge 0";
    else if (!pulse_done || reset_start <= second_stage)
      placement = "the config reset did not start after the second stage rose";
    else if (reset_end >= cfg_after)
      placement = "the config reset did not end before the next clk_cfg edge";
    else if (cfg_after >= take)
      placement = "the next clk_cfg edge does not come before the take";

    acknowledge = ack_rises.size() > 0 ? ack_rises[0] : -1.0;
    failed = 1'b1;
    if (placement != "")
      outcome = {"FAIL: placement: ", placement};
    else if (acknowledge >= 0.0 && acknowledge < reset_end)
      outcome = $sformatf("FAIL: cfg_ack rose at %.3f ns, before the config reset ended", acknowledge);
    else if (!acknowledged)
      outcome = $sformatf("FAIL: no cfg_ack within %.0f ns of the reset end", ACK_BOUND);
    else if (acknowledge - reset_end > ACK_BOUND)
      outcome = $sformatf("FAIL: cfg_ack %.3f ns after the reset end, beyond %.0f ns", acknowledge - reset_end,
                          ACK_BOUND);
    else if (status[BUSY_BIT] !== 1'b1)
      outcome = $sformatf("FAIL: STATUS reads 0x%08h after the acknowledge, BUSY clear", status);
    else if (link_ready_rises.size() == 0)
      outcome = "FAIL: link_ready never rose";
    else if (mismatch_index >= 0)
      outcome = $sformatf("FAIL: word %0d differs from the model", mismatch_index);
    else if (out_index < out_count)
      outcome = $sformatf("FAIL: time-out, %0d of %0d words", out_index, out_count);
    else if (extra_words > 0)
      outcome = $sformatf("FAIL: %0d words beyond the %0d expected", extra_words, out_count);
    else begin
      failed = 1'b0;
      outcome = $sformatf("PASS: %0d words", out_count);
    end

    timing = $sformatf("edge 0 at %.3f ns, clk_core edges at +%.3f +%.3f +%.3f ns, reset +%.3f to +%.3f ns",
                       edge_zero, first_core - edge_zero, second_stage - edge_zero, take - edge_zero,
                       reset_start - edge_zero, reset_end - edge_zero);
    seen = $sformatf("clk_cfg edge at +%.3f ns; cfg_ack %s, STATUS %s, link_ready %s", cfg_after - edge_zero,
                     (acknowledge >= reset_end) ? $sformatf("%.3f ns after the reset end", acknowledge - reset_end)
                                                : "none",
                     acknowledged ? $sformatf("0x%08h", status) : "not read",
                     (link_ready_rises.size() > 0) ? $sformatf("at %.3f ns", link_ready_rises[0]) : "low");
    $display("point %s: %s, %s: %s", name, timing, seen, outcome);
  endtask

  initial begin
    string directory;
    int failures;
    int points;
    bit failed;

    out_ready = 1'b1;
    link_valid = 1'b0;
    link_data = 64'h0;
    link_enable = 1'b0;
    out_check = 1'b0;
    cfg_req = 1'b0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_cfg_n = 1'b1;
    #0.2;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_cfg_n = 1'b0;

    // case
    if (!$value$plusargs("case=%s", directory)) begin
      $display("START TEST FAIL: no +case= folder given");
      $finish;
    end
    for (int index = 0; index < PARAM_DEPTH; index++)
      params[index] = 32'h0;
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/link.hex"}, link_words);
    $readmemh({directory, "/out.hex"}, out_words);
    link_count = params[0];
    out_count = params[1];
    slice_blocks = params[3];
    picture_slices = params[4];
    fill_target = params[5];
    if (link_count == 0 || link_count > LINK_DEPTH || out_count == 0 || out_count > OUT_DEPTH || params[2] != 1) begin
      $display("START TEST FAIL: case %s cannot be read or is not one picture", directory);
      $finish;
    end
    $display("case %s: %0d link words, %0d words, SLICE_BLOCKS %0d PICTURE_SLICES %0d FILL_TARGET %0d",
             directory, link_count, out_count, slice_blocks, picture_slices, fill_target);
    $display("clk_core %.3f ns, clk_cfg %.3f ns, config reset %.1f ns, cfg_ack bound %.0f ns after the reset end",
             CORE_PERIOD, CFG_PERIOD, RESET_PULSE, ACK_BOUND);

    failures = 0;
    points = 0;
    for (int band = 0; band < BANDS; band++)
      for (int late = 0; late < 2; late++) begin
        run_point(band, late, failed);
        points++;
        failures += failed;
      end

    if (failures == 0)
      $display("START TEST PASS: %0d points", points);
    else
      $display("START TEST FAIL: %0d of %0d points", failures, points);
    $finish;
  end

endmodule
