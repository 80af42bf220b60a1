`timescale 1ns/1ps

module error_tb;

  localparam real CORE_PERIOD = 6.666;
  localparam real LINK_PERIOD = 8.333;
  localparam real CFG_PERIOD = 40.0;
  localparam int LINK_DEPTH = 1024;
  localparam int OUT_DEPTH = 256;
  localparam int PARAM_DEPTH = 64;

  // rst_core_n falls this long before the second clk_cfg edge after the flag
  // is set, so that its edge reaches err_ack before that clk_cfg edge and the
  // late copy reaches the request synchronizer after it
  localparam real RESET_LEAD = 1.0;
  localparam real CORE_RESET_HOLD = 4 * CFG_PERIOD;
  localparam real FLAG_TIME_OUT = 20000.0;
  localparam int SETTLE_CYCLES = 25;

  localparam logic [15:0] ADDR_SLICE_BLOCKS = 16'h0004;
  localparam logic [15:0] ADDR_PICTURE_SLICES = 16'h0008;
  localparam logic [15:0] ADDR_FILL_TARGET = 16'h000C;
  localparam logic [15:0] ADDR_COMMIT = 16'h0010;
  localparam logic [15:0] ADDR_START = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0018;
  localparam logic [31:0] LINK_RESET = 32'h10;
  localparam logic [31:0] STREAM_ERROR = 32'h20;
  localparam int STREAM_ERROR_BIT = 5;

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

  // point state
  bit link_enable;
  int link_index;
  bit out_check;
  int out_index;
  int mismatch_index;
  realtime core_edges [$];
  realtime cfg_edges [$];
  realtime request_rises [$];
  realtime request_falls [$];
  realtime ack_rises [$];
  realtime flag_rises [$];
  realtime port_ack_rises [$];
  realtime reset_start;
  realtime reset_end;
  logic synchronized_at_reset;
  logic request_at_reset;
  logic flag_at_reset;
  int words_at_reset;

  // clocks
  initial begin
    clk_core = 1'b0;
    #0.5;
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

  always @(posedge dut.err_req)
    request_rises.push_back($realtime);

  always @(negedge dut.err_req)
    request_falls.push_back($realtime);

  always @(posedge dut.err_ack)
    ack_rises.push_back($realtime);

  always @(posedge dut.u_regs.stream_error)
    flag_rises.push_back($realtime);

  always @(posedge cfg_ack)
    port_ack_rises.push_back($realtime);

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
      if (out_index < out_count && out_data !== out_words[out_index] && mismatch_index < 0)
        mismatch_index = out_index;
      out_index++;
    end
  end

  // register access, driven between clk_cfg edges
  task automatic access_register(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    while (cfg_ack !== 1'b0)
      @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    do
      @(negedge clk_cfg);
    while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge clk_cfg);
    access_register(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    access_register(1'b0, address, 32'h0, data);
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
    reset_start = 0.0;
    reset_end = 0.0;
    synchronized_at_reset = 'x;
    request_at_reset = 'x;
    flag_at_reset = 'x;
    words_at_reset = 0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6)
      @(negedge clk_cfg);
    request_rises.delete();
    request_falls.delete();
    ack_rises.delete();
    flag_rises.delete();
    link_enable = 1'b1;
    out_check = 1'b1;
  endtask

  function automatic int edges_between(ref realtime edges [$], input realtime first, input realtime last);
    int count;
    count = 0;
    foreach (edges[index])
      if (edges[index] > first && edges[index] <= last)
        count++;
    return count;
  endfunction

  function automatic realtime first_after(ref realtime edges [$], input realtime start);
    foreach (edges[index])
      if (edges[index] > start)
        return edges[index];
    return -1.0;
  endfunction

  // core reset alone, asserted just before the second clk_cfg edge after the
  // flag is set
  task automatic pulse_core_reset(input realtime set_edge);
    #(set_edge + 2 * CFG_PERIOD - RESET_LEAD - $realtime);
    rst_core_n = 1'b0;
    reset_start = $realtime;
    synchronized_at_reset = dut.u_regs.err_req_sync;
    request_at_reset = dut.err_req;
    flag_at_reset = dut.u_regs.stream_error;
    words_at_reset = out_index;
    link_enable = 1'b0;
    out_check = 1'b0;
    #(CORE_RESET_HOLD);
    rst_core_n = 1'b1;
    reset_end = $realtime;
  endtask

  task automatic run_point(input bit clear, output bit failed);
    string name;
    string placement;
    string outcome;
    string timing;
    string seen;
    realtime point_start;
    realtime set_edge;
    realtime clear_ack;
    realtime reset_edge;
    logic [31:0] first_status;
    logic [31:0] later_status;
    bit flag_seen;
    int lowered_edges;

    name = clear ? "clear" : "control";
    full_reset();
    write_register(ADDR_STATUS, LINK_RESET);
    write_register(ADDR_SLICE_BLOCKS, slice_blocks);
    write_register(ADDR_PICTURE_SLICES, picture_slices);
    write_register(ADDR_FILL_TARGET, fill_target);
    write_register(ADDR_COMMIT, 32'h1);
    write_register(ADDR_START, 32'h1);

    // edge A, at which the flag is set, seen at the clk_cfg fall after it
    point_start = $realtime;
    do
      @(negedge clk_cfg);
    while (flag_rises.size() == 0 && $realtime - point_start < FLAG_TIME_OUT);
    flag_seen = flag_rises.size() > 0;
    set_edge = flag_seen ? flag_rises[0] : $realtime;
    port_ack_rises.delete();

    // the clear is sampled at edge A+1 while the reset waits for A+2
    if (flag_seen) begin
      fork
        pulse_core_reset(set_edge);
      join_none
      if (clear)
        access_register(1'b1, ADDR_STATUS, STREAM_ERROR, first_status);
      wait fork;
      read_register(ADDR_STATUS, first_status);
      repeat (SETTLE_CYCLES)
        @(negedge clk_cfg);
      read_register(ADDR_STATUS, later_status);
    end

    // placement, from the clocks and the probes
    clear_ack = port_ack_rises.size() > 0 ? port_ack_rises[0] : -1.0;
    reset_edge = first_after(cfg_edges, reset_start);
    lowered_edges = request_falls.size() > 0 ? edges_between(core_edges, set_edge, request_falls[0]) : -1;
    placement = "";
    if (!flag_seen)
      placement = $sformatf("STREAM_ERROR not set within %.0f ns", FLAG_TIME_OUT);
    else if (first_after(cfg_edges, set_edge - CFG_PERIOD) != set_edge)
      placement = "the flag was not set at a clk_cfg edge";
    else if (ack_rises.size() != 1 || ack_rises[0] != set_edge)
      placement = "err_ack did not rise once, at edge A";
    else if (request_rises.size() != 1)
      placement = $sformatf("the core raised %0d stream error requests, not one", request_rises.size());
    else if (request_falls.size() == 0 || request_falls[0] >= reset_start)
      placement = "the core had not lowered its request when the reset began";
    else if (clear && clear_ack != set_edge + CFG_PERIOD)
      placement = "the clear was not sampled at edge A+1";
    else if (!clear && clear_ack >= 0.0 && clear_ack < reset_start)
      placement = "a register access was sampled between A and the reset";
    else if (reset_edge - reset_start != RESET_LEAD || edges_between(cfg_edges, set_edge, reset_edge) != 2)
      placement = "rst_core_n did not fall 1 ns before edge A+2";
    else if (synchronized_at_reset !== 1'b1)
      placement = "the synchronized request was low when the reset began, no handshake in flight";
    else if (flag_at_reset !== !clear)
      placement = $sformatf("the flag was %b when the reset began", flag_at_reset);

    failed = 1'b1;
    if (placement != "")
      outcome = {"FAIL: placement: ", placement};
    else if (mismatch_index >= 0)
      outcome = $sformatf("FAIL: word %0d differs from the model", mismatch_index);
    else if (clear && (first_status[STREAM_ERROR_BIT] !== 1'b0 || later_status[STREAM_ERROR_BIT] !== 1'b0))
      outcome = "FAIL: STREAM_ERROR reads 1 after the reset, set again with no further reserved header";
    else if (!clear && (first_status[STREAM_ERROR_BIT] !== 1'b1 || later_status[STREAM_ERROR_BIT] !== 1'b1))
      outcome = "FAIL: STREAM_ERROR reads 0 after the reset with no clear";
    else begin
      failed = 1'b0;
      outcome = "PASS";
    end

    timing = $sformatf("edge A at %.3f ns, request lowered at A+%.3f ns (clk_core edge %0d), %s",
                       set_edge, request_falls.size() > 0 ? request_falls[0] - set_edge : -1.0, lowered_edges,
                       clear ? $sformatf("clear acknowledged at A+%.3f ns", clear_ack - set_edge) : "no clear");
    timing = {timing, $sformatf(", rst_core_n %.3f to %.3f ns, edge A+2 at A+%.3f ns", reset_start, reset_end,
                                reset_edge - set_edge)};
    seen = $sformatf("%0d words checked, STATUS 0x%08h after the reset and 0x%08h %0d cycles later",
                     words_at_reset, first_status, later_status, SETTLE_CYCLES);
    $display("point %s: %s; %s: %s", name, timing, seen, outcome);
  endtask

  initial begin
    string directory;
    int failures;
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
      $display("ERROR TEST FAIL: no +case= folder given");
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
      $display("ERROR TEST FAIL: case %s cannot be read or is not one picture", directory);
      $finish;
    end
    $display("case %s: %0d link words, %0d words, SLICE_BLOCKS %0d PICTURE_SLICES %0d FILL_TARGET %0d",
             directory, link_count, out_count, slice_blocks, picture_slices, fill_target);

    failures = 0;
    run_point(1'b1, failed);
    failures += failed;
    run_point(1'b0, failed);
    failures += failed;

    if (failures == 0)
      $display("ERROR TEST PASS: 2 points");
    else
      $display("ERROR TEST FAIL: %0d of 2 points", failures);
    $finish;
  end

endmodule
