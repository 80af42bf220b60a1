module header_lane (
  input  logic clk,
  input  logic rst_n,
  // unused, every block header is parsed afresh at step 0
  input  logic flush,

  input  logic [1:0] group_index,
  output logic ready,
  input  logic advance,
  output logic [5:0] step_bits,
  output logic [1:0] hdr_mode,
  output logic hdr_flat,
  output logic [1:0] hdr_flat_type,
  output logic [8:0] hdr_vector,
  output logic [23:0] hdr_palette,

  input  logic window_ready,
  input  logic [28:0] window_bits,
  output logic [8:0] window_shift
);

  localparam logic [1:0] MODE_PREDICTION = 2'd1;
  localparam logic [1:0] MODE_PALETTE = 2'd2;

  assign ready = window_ready;

  // block fields, parsed at step 0
  logic first;
  logic [1:0] mode;
  logic flat;
  logic [1:0] flat_type;

  assign first = group_index == 2'd0;
  assign mode = first ? window_bits[28:27] : hdr_mode;
  assign flat = first ? window_bits[26] : hdr_flat;
  assign flat_type = first ? (window_bits[26] ? window_bits[25:24] : 2'd0) : hdr_flat_type;

  // mode fields of this step
  logic prediction;
  logic palette;
  logic [8:0] vector;
  logic [23:0] entry;

  assign prediction = mode == MODE_PREDICTION;
  assign palette = mode == MODE_PALETTE;

  always_comb begin
    if (!first) begin
      vector = window_bits[28:20];
      entry = window_bits[28:5];
    end
    else if (!flat) begin
      vector = window_bits[25:17];
      entry = window_bits[25:2];
    end
    else begin
      vector = window_bits[23:15];
      entry = window_bits[23:0];
    end
  end

  // shift select, in the order of the header shift set (0 3 5 9 12 14 24 27 29)
  logic plain;
  logic no_flat;

  assign plain = !prediction && !palette;
  assign no_flat = first && !flat;

  assign window_shift[0] = !advance || (!first && plain);
  assign window_shift[1] = advance && no_flat && plain;
  assign window_shift[2] = advance && first && flat && plain;
  assign window_shift[3] = advance && !first && prediction;
  assign window_shift[4] = advance && no_flat && prediction;
  assign window_shift[5] = advance && first && flat && prediction;
  assign window_shift[6] = advance && !first && palette;
  assign window_shift[7] = advance && no_flat && palette;
  assign window_shift[8] = advance && first && flat && palette;

  always_comb begin
    step_bits = '0;
    if (first) begin
      step_bits = flat ? 6'd5 : 6'd3;
    end
    if (prediction) begin
      step_bits = step_bits + 6'd9;
    end
    else if (palette) begin
      step_bits = step_bits + 6'd24;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_mode <= '0;
      hdr_flat <= 1'b0;
      hdr_flat_type <= '0;
      hdr_vector <= '0;
      hdr_palette <= '0;
    end
    else if (advance) begin
      hdr_mode <= mode;
      hdr_flat <= flat;
      hdr_flat_type <= flat_type;
      hdr_vector <= prediction ? vector : 9'd0;
      hdr_palette <= palette ? entry : 24'd0;
    end
  end

endmodule
