`timescale 1ns/1ps

module reset_tb #(
  parameter int DELTA_POINTS = 40
);

  localparam real CORE_PERIOD = 6.666;
  localparam real LINK_PERIOD = 8.333;
  localparam real CFG_PERIOD = 40.0;
  localparam int LINK_DEPTH = 4096;
  localparam int OUT_DEPTH = 1024;
  localparam int PARAM_DEPTH = 64;
  localparam real DELTA_STEP = 0.1;
  localparam int RESET_CFG_CYCLES = 4;
  localparam real POINT_TIME_OUT = 100000.0;
  localparam int QUIET_CYCLES = 300;
  localparam int WAITING_WORDS = 16;

  localparam logic [15:0] ADDR_SLICE_BLOCKS = 16'h0004;
  localparam logic [15:0] ADDR_PICTURE_SLICES = 16'h0008;
  localparam logic [15:0] ADDR_FILL_TARGET = 16'h000C;
  localparam logic [15:0] ADDR_COMMIT = 16'h0010;
  localparam logic [15:0] ADDR_START = 16'h0014;

  localparam int COPY_EDGE = 0;
  localparam int START_TAKE = 1;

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
  logic [159:0] reset_words [OUT_DEPTH];
  logic [31:0] params [PARAM_DEPTH];
  int link_count;
  int out_count;
  int slice_blocks;
  int picture_slices;
  int fill_target;

  // point state
  bit link_enable;
  int link_index;
  int link_taken;
  bit out_check;
  int out_index;
  int mismatch_index;
  logic [159:0] mismatch_data;
  int extra_words;
  bit configured;
  bit reset_done;
  bit trigger_seen;
  bit trigger_off_edge;
  int commit_taken;
  realtime trigger_time;
  realtime reset_time;
  realtime core_edge_time;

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

  always @(posedge clk_core)
    core_edge_time = $realtime;

  // link driver
  always @(posedge clk_link) begin
    if (link_valid === 1'b1 && link_ready === 1'b1) begin
      link_index = link_index + 1;
      link_taken = link_taken + 1;
    end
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
      if (out_index >= out_count) begin
        extra_words++;
      end else if (out_data !== out_words[out_index] && mismatch_index < 0) begin
        mismatch_index = out_index;
        mismatch_data = out_data;
      end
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

  task automatic write_parameters();
    write_register(ADDR_SLICE_BLOCKS, slice_blocks);
    write_register(ADDR_PICTURE_SLICES, picture_slices);
    write_register(ADDR_FILL_TARGET, fill_target);
    write_register(ADDR_COMMIT, 32'h1);
  endtask

  // firmware writes the set and START again once the config reset has ended
  task automatic configure();
    write_parameters();
    write_register(ADDR_START, 32'h1);
    wait (reset_done);
    write_parameters();

    // a core that waits at the picture start has taken no more link words
    // than its link FIFO holds, and one that decodes has taken many more
    commit_taken = link_taken;
    write_register(ADDR_START, 32'h1);
    configured = 1'b1;
  endtask

  // the config reset, placed against the clk_core edge after the watched
  // synchronizer output rises
  task automatic pulse_reset(input int sweep, input real delta);
    if (sweep == COPY_EDGE)
      @(posedge dut.u_sync_pic_ack.q);
    else
      @(posedge dut.u_sync_start_req.q);
    trigger_time = $realtime;
    trigger_seen = 1'b1;
    trigger_off_edge = trigger_time != core_edge_time;
    #(CORE_PERIOD - delta);
    rst_cfg_n = 1'b0;
    reset_time = $realtime;
    repeat (RESET_CFG_CYCLES)
      @(posedge clk_cfg);
    #(CFG_PERIOD / 4.0);
    rst_cfg_n = 1'b1;
    reset_done = 1'b1;
  endtask

  function automatic string word_place(input int index);
    int slice_words;
    int picture_words;
    slice_words = 4 * slice_blocks;
    picture_words = slice_words * picture_slices;
    return $sformatf("picture %0d slice %0d block %0d group %0d", index / picture_words,
                     (index % picture_words) / slice_words, (index % slice_words) / 4, index % 4);
  endfunction

  function automatic string word_origin(input logic [159:0] data);
    for (int index = 0; index < out_count; index++)
      if (out_words[index] === data)
        return $sformatf("expected word %0d (%s)", index, word_place(index));
    for (int index = 0; index < OUT_DEPTH && !$isunknown(reset_words[index]); index++)
      if (reset_words[index] === data)
        return $sformatf("word %0d of picture 0 decoded with the register reset values (block %0d group %0d of its one slice)",
                         index, index / 4, index % 4);
    return "no word of the model, with the set or with the register reset values";
  endfunction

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
    link_taken = 0;
    out_index = 0;
    mismatch_index = -1;
    extra_words = 0;
    configured = 1'b0;
    reset_done = 1'b0;
    trigger_seen = 1'b0;
    trigger_off_edge = 1'b0;
    commit_taken = 0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6)
      @(negedge clk_cfg);
    link_enable = 1'b1;
    out_check = 1'b1;
  endtask

  task automatic run_point(input int sweep, input real delta, output bit failed);
    realtime start;
    string name;
    string outcome;

    name = (sweep == COPY_EDGE) ? "copy_edge" : "start_take";
    full_reset();
    start = $realtime;

    fork
      configure();
      pulse_reset(sweep, delta);
    join_none

    while ($realtime - start < POINT_TIME_OUT && mismatch_index < 0
           && !(configured && out_index >= out_count))
      @(negedge clk_core);
    if (mismatch_index < 0 && configured && out_index >= out_count)
      repeat (QUIET_CYCLES)
        @(negedge clk_core);
    disable fork;

    failed = 1'b1;
    if (!trigger_seen)
      outcome = "FAIL: the watched synchronizer never rose";
    else if (trigger_off_edge)
      outcome = $sformatf("FAIL: the watched synchronizer rose at %.3f ns, off the clk_core edge at %.3f ns",
                          trigger_time, core_edge_time);
    else if (mismatch_index >= 0)
      outcome = $sformatf("FAIL: word %0d (%s) is %040h, expected %040h; it equals %s",
                          mismatch_index, word_place(mismatch_index), mismatch_data,
                          out_words[mismatch_index], word_origin(mismatch_data));
    else if (out_index < out_count)
      outcome = $sformatf("FAIL: time-out, %0d of %0d words after %.0f ns", out_index, out_count, POINT_TIME_OUT);
    else if (!configured)
      outcome = "FAIL: time-out, a register write after the reset was not acknowledged";
    else if (extra_words > 0)
      outcome = $sformatf("FAIL: %0d words beyond the %0d expected", extra_words, out_count);
    else begin
      failed = 1'b0;
      outcome = $sformatf("PASS: %0d words, %0d link words taken before the new commit (%s)", out_count,
                          commit_taken, (commit_taken > WAITING_WORDS) ? "decoding" : "waiting");
    end
    $display("point %s delta %.1f ns: reset at %.3f ns, edge N at %.3f ns: %s", name, delta, reset_time,
             trigger_time, outcome);
  endtask

  initial begin
    string directory;
    int failures;
    int points;
    int sweep_failures;
    string failed_deltas;
    bit failed;

    out_ready = 1'b1;
    link_valid = 1'b0;
    link_data = 64'h0;
    link_enable = 1'b0;
    out_check = 1'b0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_cfg_n = 1'b1;
    cfg_req = 1'b0;
    #0.2;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_cfg_n = 1'b0;

    // case
    if (!$value$plusargs("case=%s", directory)) begin
      $display("RESET SWEEP FAIL: no +case= folder given");
      $finish;
    end
    for (int index = 0; index < PARAM_DEPTH; index++)
      params[index] = 32'h0;
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/link.hex"}, link_words);
    $readmemh({directory, "/out.hex"}, out_words);
    for (int index = 0; index < OUT_DEPTH; index++)
      reset_words[index] = 'x;
    $readmemh({directory, "/reset_values.hex"}, reset_words);
    link_count = params[0];
    out_count = params[1];
    slice_blocks = params[3];
    picture_slices = params[4];
    fill_target = params[5];
    if (link_count == 0 || link_count > LINK_DEPTH || out_count == 0 || out_count > OUT_DEPTH
        || params[2] < 2 || out_count != 4 * slice_blocks * picture_slices * params[2]) begin
      $display("RESET SWEEP FAIL: case %s cannot be read or is not two pictures of one parameter set", directory);
      $finish;
    end
    for (int picture = 1; picture < params[2]; picture++)
      if (params[3 + 3 * picture] != slice_blocks || params[4 + 3 * picture] != picture_slices
          || params[5 + 3 * picture] != fill_target) begin
        $display("RESET SWEEP FAIL: the pictures of case %s differ in their parameters", directory);
        $finish;
      end
    $display("case %s: %0d link words, %0d words, SLICE_BLOCKS %0d PICTURE_SLICES %0d FILL_TARGET %0d",
             directory, link_count, out_count, slice_blocks, picture_slices, fill_target);

    failures = 0;
    points = 0;
    for (int sweep = COPY_EDGE; sweep <= START_TAKE; sweep++) begin
      sweep_failures = 0;
      failed_deltas = "";
      for (int step = 1; step <= DELTA_POINTS; step++) begin
        run_point(sweep, step * DELTA_STEP, failed);
        points++;
        if (failed) begin
          failures++;
          sweep_failures++;
          failed_deltas = {failed_deltas, $sformatf(" %.1f", step * DELTA_STEP)};
        end
      end
      $display("sweep %s: %0d of %0d points fail%s", (sweep == COPY_EDGE) ? "copy_edge" : "start_take",
               sweep_failures, DELTA_POINTS, (sweep_failures > 0) ? {", deltas (ns):", failed_deltas} : "");
    end

    if (failures == 0)
      $display("RESET SWEEP PASS");
    else
      $display("RESET SWEEP FAIL: %0d of %0d points", failures, points);
    $finish;
  end

endmodule
