module port_trace (
  input logic         clk_core,
  input logic         clk_link,
  input logic         clk_cfg,
  input logic         rst_core_n,
  input logic         rst_link_n,
  input logic         rst_cfg_n,
  input logic [63:0]  link_data,
  input logic         link_valid,
  input logic         link_ready,
  input logic [159:0] out_data,
  input logic         out_valid,
  input logic         out_ready,
  input logic         cfg_req,
  input logic         cfg_write,
  input logic [15:0]  cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic [31:0]  cfg_rdata,
  input logic         cfg_ack,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out,
  input logic [7:0]   macro_clock,
  input logic [7:0]   macro_enable,
  input logic [7:0]   macro_read_enable,
  input logic [7:0]   macro_write_enable,
  input logic [3:0]   fifo_clock,
  input logic [3:0]   fifo_take
);

  timeunit 1ps;
  timeprecision 1ps;

  // port trace
  // Values are taken with $sampled, as they stood before the edge's time step,
  // to avoid races with inputs that the testbench drives in the same step. One
  // block follows all three clocks so that coincident edges keep a fixed order.
  int trace_file = 0;
  logic core_last = 1'b0;
  logic link_last = 1'b0;
  logic cfg_last = 1'b0;

  initial begin
    string name;

    if ($value$plusargs("port_trace=%s", name)) begin
      trace_file = $fopen(name, "w");
      if (trace_file == 0)
        $fatal(1, "port trace: cannot open %s", name);
      $fwrite(trace_file, "ports clk_core:%0d clk_link:%0d clk_cfg:%0d rst_core_n:%0d rst_link_n:%0d rst_cfg_n:%0d",
              $bits(clk_core), $bits(clk_link), $bits(clk_cfg), $bits(rst_core_n), $bits(rst_link_n), $bits(rst_cfg_n));
      $fwrite(trace_file, " link_data:%0d link_valid:%0d link_ready:%0d out_data:%0d out_valid:%0d out_ready:%0d",
              $bits(link_data), $bits(link_valid), $bits(link_ready), $bits(out_data), $bits(out_valid), $bits(out_ready));
      $fwrite(trace_file, " cfg_req:%0d cfg_write:%0d cfg_addr:%0d cfg_wdata:%0d cfg_rdata:%0d cfg_ack:%0d",
              $bits(cfg_req), $bits(cfg_write), $bits(cfg_addr), $bits(cfg_wdata), $bits(cfg_rdata), $bits(cfg_ack));
      $fwrite(trace_file, " scan_en:%0d scan_mode:%0d scan_in:%0d scan_out:%0d\n",
              $bits(scan_en), $bits(scan_mode), $bits(scan_in), $bits(scan_out));
    end
  end

  task automatic write_edge(input string clock);
    $fwrite(trace_file, "%s %0d %h %h %h %h %h %h", clock, $time,
            $sampled(clk_core), $sampled(clk_link), $sampled(clk_cfg),
            $sampled(rst_core_n), $sampled(rst_link_n), $sampled(rst_cfg_n));
    $fwrite(trace_file, " %h %h %h %h %h %h",
            $sampled(link_data), $sampled(link_valid), $sampled(link_ready),
            $sampled(out_data), $sampled(out_valid), $sampled(out_ready));
    $fwrite(trace_file, " %h %h %h %h %h %h",
            $sampled(cfg_req), $sampled(cfg_write), $sampled(cfg_addr),
            $sampled(cfg_wdata), $sampled(cfg_rdata), $sampled(cfg_ack));
    $fwrite(trace_file, " %h %h %h %h\n",
            $sampled(scan_en), $sampled(scan_mode), $sampled(scan_in), $sampled(scan_out));
  endtask

  always @(posedge clk_core or negedge clk_core or posedge clk_link or negedge clk_link or posedge clk_cfg or negedge clk_cfg) begin
    if (trace_file != 0) begin
      if (clk_core === 1'b1 && core_last !== 1'b1)
        write_edge("core");
      if (clk_link === 1'b1 && link_last !== 1'b1)
        write_edge("link");
      if (clk_cfg === 1'b1 && cfg_last !== 1'b1)
        write_edge("cfg");
    end
    core_last = clk_core;
    link_last = clk_link;
    cfg_last = clk_cfg;
  end

  // port B reads and port A writes at the macro pins, and words taken
  longint macro_reads [8];
  longint macro_writes [8];
  longint fifo_takes [4];
  longint core_cycles = 0;

  initial begin
    for (int index = 0; index < 8; index++) begin
      macro_reads[index] = 0;
      macro_writes[index] = 0;
    end
    for (int index = 0; index < 4; index++)
      fifo_takes[index] = 0;
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    always @(posedge macro_clock[m]) begin
      if ($sampled(macro_enable[m]) === 1'b1 && $sampled(macro_read_enable[m]) === 1'b1)
        macro_reads[m]++;
      if ($sampled(macro_write_enable[m]) === 1'b1)
        macro_writes[m]++;
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_fifo
    always @(posedge fifo_clock[f]) begin
      if ($sampled(fifo_take[f]) === 1'b1)
        fifo_takes[f]++;
    end
  end

  always @(posedge clk_core) begin
    core_cycles++;
  end

  final begin
    string name;
    int counts_file;

    if (trace_file != 0)
      $fclose(trace_file);

    if ($value$plusargs("read_counts=%s", name)) begin
      counts_file = $fopen(name, "w");
      if (counts_file == 0) begin
        $display("ERROR read counts: cannot open %s", name);
      end else begin
        $fwrite(counts_file, "core_cycles %0d\n", core_cycles);
        for (int f = 0; f < 4; f++)
          $fwrite(counts_file, "fifo%0d reads_lo %0d reads_hi %0d takes %0d\n",
                  f, macro_reads[2 * f], macro_reads[2 * f + 1], fifo_takes[f]);
        for (int f = 0; f < 4; f++)
          $fwrite(counts_file, "fifo%0d writes_lo %0d writes_hi %0d\n",
                  f, macro_writes[2 * f], macro_writes[2 * f + 1]);
        $fclose(counts_file);
      end
    end
  end

endmodule

// macro index is twice the FIFO number, plus one for the high half
bind vdcm_edec port_trace u_port_trace (
  .*,
  .macro_clock ({u_fifo3.u_sram_hi.u_macro.B_CLK, u_fifo3.u_sram_lo.u_macro.B_CLK,
                 u_fifo2.u_sram_hi.u_macro.B_CLK, u_fifo2.u_sram_lo.u_macro.B_CLK,
                 u_fifo1.u_sram_hi.u_macro.B_CLK, u_fifo1.u_sram_lo.u_macro.B_CLK,
                 u_fifo0.u_sram_hi.u_macro.B_CLK, u_fifo0.u_sram_lo.u_macro.B_CLK}),
  .macro_enable ({u_fifo3.u_sram_hi.u_macro.B_MEN, u_fifo3.u_sram_lo.u_macro.B_MEN,
                  u_fifo2.u_sram_hi.u_macro.B_MEN, u_fifo2.u_sram_lo.u_macro.B_MEN,
                  u_fifo1.u_sram_hi.u_macro.B_MEN, u_fifo1.u_sram_lo.u_macro.B_MEN,
                  u_fifo0.u_sram_hi.u_macro.B_MEN, u_fifo0.u_sram_lo.u_macro.B_MEN}),
  .macro_read_enable ({u_fifo3.u_sram_hi.u_macro.B_REN, u_fifo3.u_sram_lo.u_macro.B_REN,
                       u_fifo2.u_sram_hi.u_macro.B_REN, u_fifo2.u_sram_lo.u_macro.B_REN,
                       u_fifo1.u_sram_hi.u_macro.B_REN, u_fifo1.u_sram_lo.u_macro.B_REN,
                       u_fifo0.u_sram_hi.u_macro.B_REN, u_fifo0.u_sram_lo.u_macro.B_REN}),
  .macro_write_enable ({u_fifo3.u_sram_hi.u_macro.A_MEN & u_fifo3.u_sram_hi.u_macro.A_WEN,
                        u_fifo3.u_sram_lo.u_macro.A_MEN & u_fifo3.u_sram_lo.u_macro.A_WEN,
                        u_fifo2.u_sram_hi.u_macro.A_MEN & u_fifo2.u_sram_hi.u_macro.A_WEN,
                        u_fifo2.u_sram_lo.u_macro.A_MEN & u_fifo2.u_sram_lo.u_macro.A_WEN,
                        u_fifo1.u_sram_hi.u_macro.A_MEN & u_fifo1.u_sram_hi.u_macro.A_WEN,
                        u_fifo1.u_sram_lo.u_macro.A_MEN & u_fifo1.u_sram_lo.u_macro.A_WEN,
                        u_fifo0.u_sram_hi.u_macro.A_MEN & u_fifo0.u_sram_hi.u_macro.A_WEN,
                        u_fifo0.u_sram_lo.u_macro.A_MEN & u_fifo0.u_sram_lo.u_macro.A_WEN}),
  .fifo_clock ({u_fifo3.clk, u_fifo2.clk, u_fifo1.clk, u_fifo0.clk}),
  .fifo_take ({u_fifo3.rd_req, u_fifo2.rd_req, u_fifo1.rd_req, u_fifo0.rd_req})
);
