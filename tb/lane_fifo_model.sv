`timescale 1ns/1ps

module fifo_model #(parameter bit CANCEL = 0) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  output logic rd_ready,
  input  logic rd_req,
  output logic rd_valid,
  output logic [63:0] rd_data
);
  logic [63:0] words[$];
  int unsigned unread;
  logic stage_valid;
  logic [63:0] stage_data;

  initial begin
    unread = 0;
    stage_valid = 0;
    rd_valid = 0;
    rd_data = '0;
  end

  assign rd_ready = rst_n && unread > 0;

  // two-cycle read: issue at edge 0, channel register at edge 1; flush does
  // not cancel reads in flight, so the window's own drop is exercised
  always @(posedge clk) begin
    rd_valid <= stage_valid;
    rd_data <= stage_data;
    stage_valid <= 0;
    if (rd_req) begin
      if (unread == 0) $fatal(1, "rd_req without rd_ready");
      stage_valid <= 1;
      stage_data <= words.pop_front();
    end
    if (flush) begin
      words.delete();
      if (CANCEL) begin
        stage_valid <= 0;
        rd_valid <= 0;
      end
    end
    unread = words.size();
  end

  function void push(logic [63:0] w);
    words.push_back(w);
  endfunction
endmodule
