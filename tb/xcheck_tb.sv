`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real LINK_PERIOD = 10.416;
  localparam real CFG_PERIOD = 40.0;

  localparam logic [15:0] ADDR_SLICE_BLOCKS = 16'h0004;
  localparam logic [15:0] ADDR_PICTURE_SLICES = 16'h0008;
  localparam logic [15:0] ADDR_FILL_TARGET = 16'h000C;
  localparam logic [15:0] ADDR_COMMIT = 16'h0010;
  localparam logic [15:0] ADDR_START = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0018;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [63:0] link_data = '0;
  logic link_valid = 1'b0;
  logic link_ready;
  logic [159:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic cfg_ack;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int words = 0;
  int transfers = 0;
  bit link_judged = 1'b0;
  bit core_judged = 1'b0;
  bit cfg_judged = 1'b0;

  // clocks
  initial begin
    #0.5;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  initial begin
    #2.9;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  task automatic unknown(input string name, input string value);
    errors++;
    if (errors <= 10)
      $error("%s is %s at %t", name, value, $realtime);
  endtask

  // each output is judged from one cycle of its clock after its domain first leaves reset
  initial begin
    wait (rst_link_n === 1'b1 && rst_core_n === 1'b1);
    @(posedge clk_link);
    link_judged = 1'b1;
  end

  initial begin
    wait (rst_link_n === 1'b1 && rst_core_n === 1'b1);
    @(posedge clk_core);
    core_judged = 1'b1;
  end

  initial begin
    wait (rst_cfg_n === 1'b1);
    @(posedge clk_cfg);
    cfg_judged = 1'b1;
  end

  always @(clk_link)
    if (link_judged && $isunknown(link_ready))
      unknown("link_ready", $sformatf("%b", link_ready));

  always @(clk_core) begin
    if (core_judged && $isunknown(out_valid))
      unknown("out_valid", $sformatf("%b", out_valid));
    if (core_judged && $isunknown(scan_out))
      unknown("scan_out", $sformatf("%b", scan_out));
  end

  always @(clk_cfg)
    if (cfg_judged && $isunknown(cfg_ack))
      unknown("cfg_ack", $sformatf("%b", cfg_ack));

  // link traffic, random words with gaps
  always @(posedge clk_link) begin
    if (link_valid && link_ready === 1'b1)
      transfers++;
    if (!link_valid || link_ready === 1'b1) begin
      link_valid <= $urandom_range(3) != 0;
      link_data <= {$urandom, $urandom};
    end
  end

  always @(posedge clk_core) begin
    if (out_valid === 1'b1 && out_ready)
      words++;
    out_ready <= $urandom_range(3) != 0;
  end

  // register access, driven between edges
  task automatic cfg_write_register(input logic [15:0] address, input logic [31:0] data);
    int waited;

    @(negedge clk_cfg);
    while (cfg_ack !== 1'b0)
      @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 50);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic commit_and_start();
    cfg_write_register(ADDR_SLICE_BLOCKS, 32'd6);
    cfg_write_register(ADDR_PICTURE_SLICES, 32'd2);
    cfg_write_register(ADDR_FILL_TARGET, 32'd12);
    cfg_write_register(ADDR_COMMIT, 32'h1);
    cfg_write_register(ADDR_STATUS, 32'h10);
    cfg_write_register(ADDR_START, 32'h1);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // power-up, resets released one domain at a time
    repeat (3) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (2) @(negedge clk_link);
    rst_link_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    commit_and_start();
    wait_core(300);

    // link reset alone in mid-traffic
    @(negedge clk_link);
    rst_link_n = 1'b0;
    repeat (5) @(negedge clk_link);
    rst_link_n = 1'b1;
    commit_and_start();
    wait_core(200);

    // core reset alone
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(5);
    rst_core_n = 1'b1;
    commit_and_start();
    wait_core(200);

    // config reset alone
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (3) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    commit_and_start();
    wait_core(200);

    $display("xcheck: %0d link words taken, %0d output words, %0d unknown control outputs", transfers, words, errors);
    if (errors == 0 && words > 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $error("watchdog: the run did not finish");
    $finish;
  end

endmodule
