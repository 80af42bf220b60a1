module output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         advance,
  input  logic [1:0]   group_index,

  input  logic         lane1_skip,
  input  logic [3:0]   lane1_width,
  input  logic [47:0]  lane1_fields,
  input  logic         lane2_skip,
  input  logic [3:0]   lane2_width,
  input  logic [47:0]  lane2_fields,
  input  logic         lane3_skip,
  input  logic [3:0]   lane3_width,
  input  logic [47:0]  lane3_fields,

  input  logic [1:0]   hdr_mode,
  input  logic         hdr_flat,
  input  logic [1:0]   hdr_flat_type,
  input  logic [8:0]   hdr_vector,
  input  logic [23:0]  hdr_palette,

  output logic         out_room,
  output logic         out_valid,
  output logic [159:0] out_data,
  input  logic         out_ready
);

  localparam logic [1:0] MODE_PREDICTION = 2'd1;
  localparam logic [1:0] MODE_PALETTE    = 2'd2;
  localparam int         SKID_DEPTH      = 3;

  // group registers valid (edge 3)
  logic       group_valid;
  logic [1:0] group_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid  <= 1'b0;
      group_number <= 2'd0;
    end else begin
      group_valid <= advance;
      if (advance) begin
        group_number <= group_index;
      end
    end
  end

  // sample formatting
  logic         signed_mode;
  logic         palette_mode;
  logic         lane_skip   [3];
  logic [3:0]   lane_width  [3];
  logic [47:0]  lane_fields [3];
  logic [47:0]  component_field [3];
  logic [143:0] component_word;
  logic [15:0]  side_field;
  logic [159:0] format_word;

  assign signed_mode  = (hdr_mode != MODE_PALETTE);
  assign palette_mode = (hdr_mode == MODE_PALETTE);

  assign lane_skip   = '{lane1_skip, lane2_skip, lane3_skip};
  assign lane_width  = '{lane1_width, lane2_width, lane3_width};
  assign lane_fields = '{lane1_fields, lane2_fields, lane3_fields};

  always_comb begin
    logic [11:0] raw;
    logic        sign;

    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 4; i++) begin
        raw  = lane_fields[c][12*i +: 12];
        sign = 1'b0;
        for (int b = 0; b < 12; b++) begin
          if (lane_width[c] == 4'(b + 1)) begin
            sign = raw[b];
          end
        end

        for (int b = 0; b < 12; b++) begin
          if (lane_skip[c]) begin
            component_field[c][12*i + b] = 1'b0;
          end else if (b < 32'(lane_width[c])) begin
            component_field[c][12*i + b] = raw[b];
          end else begin
            component_field[c][12*i + b] = signed_mode & sign;
          end
        end
      end

      // palette entry byte over the top of sample 3
      if (palette_mode) begin
        component_field[c][47:40] = hdr_palette[23 - 8*c -: 8];
      end
    end
  end

  assign component_word = {component_field[2], component_field[1], component_field[0]};

  assign side_field[1:0]  = group_number;
  assign side_field[3:2]  = hdr_mode;
  assign side_field[4]    = hdr_flat;
  assign side_field[6:5]  = hdr_flat ? hdr_flat_type : 2'd0;
  assign side_field[15:7] = (hdr_mode == MODE_PREDICTION) ? hdr_vector : 9'd0;

  assign format_word = {side_field, component_word};

  // formatting register (edge 4)
  logic         format_valid;
  logic         format_clk;
  logic [159:0] format_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= group_valid;
    end
  end

  clock_gate u_gate_format (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge format_clk) begin
    format_data <= format_word;
  end

  // output register and skid buffer (edge 5)
  logic         take;
  logic         out_free;
  logic         skid_push;
  logic         skid_pop;
  logic         out_load;
  logic [1:0]   skid_count;
  logic [1:0]   skid_head;
  logic [1:0]   skid_tail;
  logic [159:0] skid_data [SKID_DEPTH];
  logic [159:0] skid_front;
  logic [SKID_DEPTH-1:0] skid_write;
  logic [SKID_DEPTH-1:0] skid_clk;
  logic         out_clk;

  assign take      = out_valid & out_ready;
  assign out_free  = ~out_valid | out_ready;
  assign skid_pop  = out_free & (skid_count != 2'd0);
  assign skid_push = format_valid & ~(out_free & (skid_count == 2'd0));
  assign out_load  = out_free & ((skid_count != 2'd0) | format_valid);

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    assign skid_write[e] = skid_push & (skid_tail == e);

    clock_gate u_gate_skid (
      .clk         (clk),
      .enable      (skid_write[e]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[e])
    );

    logic [159:0] entry;

    always_ff @(posedge skid_clk[e]) begin
      entry <= format_data;
    end

    assign skid_data[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head  <= 2'd0;
      skid_tail  <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_head + 2'd1;
      end
      if (skid_push && !skid_pop) begin
        skid_count <= skid_count + 2'd1;
      end else if (skid_pop && !skid_push) begin
        skid_count <= skid_count - 2'd1;
      end
    end
  end

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_comb begin
    case (skid_head)
      2'd1:    skid_front = skid_data[1];
      2'd2:    skid_front = skid_data[2];
      default: skid_front = skid_data[0];
    endcase
  end

  always_ff @(posedge out_clk) begin
    if (skid_count != 2'd0) begin
      out_data <= skid_front;
    end else begin
      out_data <= format_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= (skid_count != 2'd0) | format_valid;
    end
  end

  // Words in the group register, the formatting register, the skid buffer
  // and the output register, counted as they are taken and sent. Room is
  // kept for one more beside the three that cannot be stopped, so out_room
  // is a single register bit and never waits on out_ready.
  logic [2:0] words_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_held <= 3'd0;
    end else if (advance && !take) begin
      words_held <= words_held + 3'd1;
    end else if (take && !advance) begin
      words_held <= words_held - 3'd1;
    end
  end

  assign out_room = ~words_held[2];

`ifndef SYNTHESIS
  // bookkeeping checks
  assert property (@(posedge clk) disable iff (!rst_n)
    words_held == 3'(out_valid) + 3'(skid_count) + 3'(group_valid) + 3'(format_valid));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(skid_push && !skid_pop && skid_count == 2'(SKID_DEPTH)));
`endif

endmodule
