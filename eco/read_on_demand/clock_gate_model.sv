// two-state model of the kit's clock gate with test enable for the block
// testbench runs of the port trace compare: the enable is latched while the
// clock is low, and the gated clock is the clock and the latch
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
