`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 16;
  localparam int REPORTED_ERRORS = 5;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic rst_cfg_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // shift clocks
  // the three clocks rise 13 ns apart, so a flop clocked from another domain
  // than its chain's passes data on within the same period and shortens the chain
  initial begin
    #10.0;
    forever begin
      clk_core = 1'b1;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  initial begin
    #23.0;
    forever begin
      clk_link = 1'b1;
      #(PERIOD / 2.0);
      clk_link = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  initial begin
    #36.0;
    forever begin
      clk_cfg = 1'b1;
      #(PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  int failed_chains = 0;

  task automatic wait_falling(input int chain);
    case (chain)
      6: @(negedge clk_link);
      7: @(negedge clk_cfg);
      default: @(negedge clk_core);
    endcase
  endtask

  task automatic shift_chain(input int chain);
    int length;
    int inversion;
    bit stimulus[$];
    bit [31:0] lfsr;
    int one_at;
    int one_seen_at;
    int errors;
    int unknowns;
    int checked;
    logic observed;
    bit expected;

    if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length) || length < 1) begin
      $display("chain %0d: no traced length", chain);
      failed_chains++;
      return;
    end
    if (!$value$plusargs($sformatf("scan_inversion_%0d=%%d", chain), inversion)) begin
      inversion = 0;
    end

    // flush with ones
    repeat (length + MARGIN) stimulus.push_back(1'b1);

    // 0011 repeated
    for (int index = 0; index < length + MARGIN; index++) begin
      stimulus.push_back(index % 4 >= 2);
    end

    // lone one between runs of zeros longer than the chain
    repeat (length + MARGIN) stimulus.push_back(1'b0);
    one_at = stimulus.size();
    stimulus.push_back(1'b1);
    repeat (length + MARGIN) stimulus.push_back(1'b0);

    // pseudo-random bits from a 32-bit Galois LFSR
    lfsr = 32'hACE1_0001 + 32'(chain) * 32'h0101_0101;
    repeat (2 * length + MARGIN) begin
      stimulus.push_back(lfsr[0]);
      lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
    end

    // shift
    // scan_out is strobed and scan_in driven at each falling edge, so the bit
    // driven at edge n must be strobed at edge n + length
    errors = 0;
    unknowns = 0;
    checked = 0;
    one_seen_at = -1;
    for (int cycle = 0; cycle < stimulus.size() + length; cycle++) begin
      wait_falling(chain);
      observed = scan_out[chain];
      if (cycle > one_at && cycle <= one_at + length + MARGIN && one_seen_at < 0
          && (observed ^ inversion[0]) === 1'b1) begin
        one_seen_at = cycle;
      end
      if (cycle >= length) begin
        expected = stimulus[cycle - length] ^ inversion[0];
        checked++;
        if ($isunknown(observed)) begin
          unknowns++;
        end
        if (observed !== expected) begin
          if (errors < REPORTED_ERRORS) begin
            $display("chain %0d: cycle %0d scan_out %b, expected %b (bit %0d shifted in)",
                     chain, cycle, observed, expected, cycle - length);
          end
          errors++;
        end
      end
      scan_in[chain] = cycle < stimulus.size() ? stimulus[cycle] : 1'b0;
    end

    if (one_seen_at < 0) begin
      $display("chain %0d: the lone one never came out within %0d cycles", chain, length + MARGIN);
    end
    $display("chain %0d: %0d flops traced, lone one out after %0d cycles, %0d bits checked, %0d wrong, %0d unknown",
             chain, length, one_seen_at < 0 ? -1 : one_seen_at - one_at, checked, errors, unknowns);
    if (errors > 0 || one_seen_at - one_at != length) begin
      failed_chains++;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
