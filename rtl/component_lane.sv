module component_lane (
  input  logic clk,
  input  logic rst_n,
  // unused, the window empties itself and the group register keeps the
  // slice's last group for the output stage
  input  logic flush,

  output logic ready,
  input  logic advance,
  output logic [5:0] step_bits,
  output logic group_skip,
  output logic [3:0] group_width,
  output logic [47:0] group_fields,

  input  logic window_ready,
  input  logic [60:0] window_bits,
  output logic [14:0] window_shift
);

  assign ready = window_ready;

  // skip flag and prefix
  logic skip;
  logic [11:0] prefix;
  logic [12:0] width_select;

  assign skip = window_bits[60];
  assign prefix = window_bits[59:48];

  always_comb begin
    for (int k = 0; k <= 12; k++) begin
      width_select[k] = 1'b1;
      for (int m = 0; m < k; m++) begin
        width_select[k] = width_select[k] & prefix[11-m];
      end
      if (k < 12) begin
        width_select[k] = width_select[k] & !prefix[11-k];
      end
    end
  end

  // size and shift select
  logic [3:0] width;
  logic [5:0] size;

  always_comb begin
    width = '0;
    size = skip ? 6'd1 : 6'd0;
    for (int k = 0; k <= 12; k++) begin
      width = width | ({4{width_select[k]}} & 4'(k));
      if (k < 12) begin
        size = size | ({6{width_select[k] & !skip}} & 6'(2 + 5 * k));
      end
      else begin
        size = size | ({6{width_select[k] & !skip}} & 6'd61);
      end
    end
  end

  assign step_bits = size;

  assign window_shift[0] = !advance;
  assign window_shift[1] = advance && skip;
  assign window_shift[14:2] = {13{advance && !skip}} & width_select;

  // sample fields
  function automatic int field_end(input int width_index, input int field);
    int header_bits;
    header_bits = width_index < 12 ? width_index + 2 : 13;
    return 61 - header_bits - (field + 1) * width_index;
  endfunction

  logic [47:0] fields;

  always_comb begin
    fields = '0;
    for (int k = 1; k <= 12; k++) begin
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < k; b++) begin
          fields[12*i+b] = fields[12*i+b] | (width_select[k] & window_bits[field_end(k, i) + b]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_skip <= 1'b0;
      group_width <= '0;
      group_fields <= '0;
    end
    else if (advance) begin
      group_skip <= skip;
      group_width <= skip ? 4'd0 : width;
      group_fields <= skip ? 48'd0 : fields;
    end
  end

endmodule
