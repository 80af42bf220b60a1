module vdcm_edec #(
  parameter int WINDOW_BITS = 160
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         rst_cfg_n,

  input  logic [63:0]  link_data,
  input  logic         link_valid,
  output logic         link_ready,

  output logic [159:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched in layout
  assign scan_out = 8'd0;

  // resets
  logic core_reset_in_n;
  logic link_reset_in_n;
  logic core_rst_n;
  logic link_rst_n;
  logic cfg_rst_n;

  // a link reset alone also clears the core, and a core reset the link side
  assign core_reset_in_n = rst_core_n & rst_link_n;
  assign link_reset_in_n = rst_link_n & rst_core_n;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (core_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_link (
    .clk       (clk_link),
    .rst_in_n  (link_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_rst_n)
  );

  reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_n)
  );

  // link FIFO
  logic        lf_valid;
  logic [63:0] lf_data;
  logic        lf_pop;
  logic        busy;

  link_fifo u_link_fifo (
    .clk_link     (clk_link),
    .wr_rst_n     (link_rst_n),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_ready   (link_ready),
    .clk_core     (clk_core),
    .rd_rst_n     (core_rst_n),
    .lf_valid     (lf_valid),
    .lf_data      (lf_data),
    .lf_pop       (lf_pop),
    .core_started (busy),
    .test_enable  (scan_en)
  );

  // demultiplexer
  logic        slice_start;
  logic [8:0]  fill_target;
  logic        init_done;
  logic        slice_end;
  logic        flush;
  logic        advance;
  logic [1:0]  group_index;
  logic        report_last;
  logic [23:0] report_bits;
  logic        room;
  logic        demux_idle;
  logic [3:0]  fifo_wr_en;
  logic [63:0] fifo_wr_data;
  logic [5:0]  step_bits [4];

  assign report_bits = {step_bits[3], step_bits[2], step_bits[1], step_bits[0]};

  ssm_demux u_demux (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .lf_valid     (lf_valid),
    .lf_data      (lf_data),
    .lf_pop       (lf_pop),
    .slice_start  (slice_start),
    .fill_target  (fill_target),
    .init_done    (init_done),
    .slice_end    (slice_end),
    .report_valid (advance),
    .report_last  (report_last),
    .report_bits  (report_bits),
    .room         (room),
    .wr_en        (fifo_wr_en),
    .wr_data      (fifo_wr_data),
    .idle         (demux_idle)
  );

  // substream FIFOs
  logic        fifo_rd_ready [4];
  logic        fifo_rd_req   [4];
  logic        fifo_rd_valid [4];
  logic [63:0] fifo_rd_data  [4];

  substream_fifo u_fifo0 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .flush    (flush),
    .wr_en    (fifo_wr_en[0]),
    .wr_data  (fifo_wr_data),
    .rd_ready (fifo_rd_ready[0]),
    .rd_req   (fifo_rd_req[0]),
    .rd_valid (fifo_rd_valid[0]),
    .rd_data  (fifo_rd_data[0])
  );

  substream_fifo u_fifo1 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .flush    (flush),
    .wr_en    (fifo_wr_en[1]),
    .wr_data  (fifo_wr_data),
    .rd_ready (fifo_rd_ready[1]),
    .rd_req   (fifo_rd_req[1]),
    .rd_valid (fifo_rd_valid[1]),
    .rd_data  (fifo_rd_data[1])
  );

  substream_fifo u_fifo2 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .flush    (flush),
    .wr_en    (fifo_wr_en[2]),
    .wr_data  (fifo_wr_data),
    .rd_ready (fifo_rd_ready[2]),
    .rd_req   (fifo_rd_req[2]),
    .rd_valid (fifo_rd_valid[2]),
    .rd_data  (fifo_rd_data[2])
  );

  substream_fifo u_fifo3 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .flush    (flush),
    .wr_en    (fifo_wr_en[3]),
    .wr_data  (fifo_wr_data),
    .rd_ready (fifo_rd_ready[3]),
    .rd_req   (fifo_rd_req[3]),
    .rd_valid (fifo_rd_valid[3]),
    .rd_data  (fifo_rd_data[3])
  );

  // window to lane connection, one wire per lane-side port
  logic        header_window_ready;
  logic [28:0] header_window_bits;
  logic [8:0]  header_window_shift;
  logic        window_ready [1:3];
  logic [60:0] window_bits  [1:3];
  logic [14:0] window_shift [1:3];

  // bit windows
  bit_window #(
    .WINDOW_BITS (WINDOW_BITS),
    .HEADER_LANE (1'b1)
  ) u_window0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .rd_ready     (fifo_rd_ready[0]),
    .rd_req       (fifo_rd_req[0]),
    .rd_valid     (fifo_rd_valid[0]),
    .rd_data      (fifo_rd_data[0]),
    .window_ready (header_window_ready),
    .window_bits  (header_window_bits),
    .window_shift (header_window_shift)
  );

  bit_window #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_window1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .rd_ready     (fifo_rd_ready[1]),
    .rd_req       (fifo_rd_req[1]),
    .rd_valid     (fifo_rd_valid[1]),
    .rd_data      (fifo_rd_data[1]),
    .window_ready (window_ready[1]),
    .window_bits  (window_bits[1]),
    .window_shift (window_shift[1])
  );

  bit_window #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_window2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .rd_ready     (fifo_rd_ready[2]),
    .rd_req       (fifo_rd_req[2]),
    .rd_valid     (fifo_rd_valid[2]),
    .rd_data      (fifo_rd_data[2]),
    .window_ready (window_ready[2]),
    .window_bits  (window_bits[2]),
    .window_shift (window_shift[2])
  );

  bit_window #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_window3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .rd_ready     (fifo_rd_ready[3]),
    .rd_req       (fifo_rd_req[3]),
    .rd_valid     (fifo_rd_valid[3]),
    .rd_data      (fifo_rd_data[3]),
    .window_ready (window_ready[3]),
    .window_bits  (window_bits[3]),
    .window_shift (window_shift[3])
  );

  // lanes
  logic [3:0]  lanes_ready;
  logic [1:0]  hdr_mode;
  logic        hdr_flat;
  logic [1:0]  hdr_flat_type;
  logic [8:0]  hdr_vector;
  logic [23:0] hdr_palette;
  logic        group_skip   [1:3];
  logic [3:0]  group_width  [1:3];
  logic [47:0] group_fields [1:3];

  header_lane u_header (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .group_index   (group_index),
    .ready         (lanes_ready[0]),
    .advance       (advance),
    .step_bits     (step_bits[0]),
    .hdr_mode      (hdr_mode),
    .hdr_flat      (hdr_flat),
    .hdr_flat_type (hdr_flat_type),
    .hdr_vector    (hdr_vector),
    .hdr_palette   (hdr_palette),
    .window_ready  (header_window_ready),
    .window_bits   (header_window_bits),
    .window_shift  (header_window_shift)
  );

  component_lane u_lane1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .ready        (lanes_ready[1]),
    .advance      (advance),
    .step_bits    (step_bits[1]),
    .group_skip   (group_skip[1]),
    .group_width  (group_width[1]),
    .group_fields (group_fields[1]),
    .window_ready (window_ready[1]),
    .window_bits  (window_bits[1]),
    .window_shift (window_shift[1])
  );

  component_lane u_lane2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .ready        (lanes_ready[2]),
    .advance      (advance),
    .step_bits    (step_bits[2]),
    .group_skip   (group_skip[2]),
    .group_width  (group_width[2]),
    .group_fields (group_fields[2]),
    .window_ready (window_ready[2]),
    .window_bits  (window_bits[2]),
    .window_shift (window_shift[2])
  );

  component_lane u_lane3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .ready        (lanes_ready[3]),
    .advance      (advance),
    .step_bits    (step_bits[3]),
    .group_skip   (group_skip[3]),
    .group_width  (group_width[3]),
    .group_fields (group_fields[3]),
    .window_ready (window_ready[3]),
    .window_bits  (window_bits[3]),
    .window_shift (window_shift[3])
  );

  // sequencer
  logic        start_req;
  logic        start_req_core;
  logic        start_ack;
  logic        pic_req;
  logic        pic_ack;
  logic        pic_ack_core;
  logic        out_room;
  logic [15:0] cm_slice_blocks;
  logic [15:0] cm_picture_slices;
  logic [8:0]  cm_fill_target;
  logic        cross_core_rst_n;

  // The config reset also clears the core side of its two crossings, so
  // the core never copies a committed set that is being reset. Both inputs
  // are low when that reset is released.
  assign cross_core_rst_n = core_rst_n & cfg_rst_n;

  sync_2ff u_sync_start_req (
    .clk   (clk_core),
    .rst_n (cross_core_rst_n),
    .d     (start_req),
    .q     (start_req_core)
  );

  sync_2ff u_sync_pic_ack (
    .clk   (clk_core),
    .rst_n (cross_core_rst_n),
    .d     (pic_ack),
    .q     (pic_ack_core)
  );

  block_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .start_req         (start_req_core),
    .start_ack         (start_ack),
    .busy              (busy),
    .pic_req           (pic_req),
    .pic_ack           (pic_ack_core),
    .cm_slice_blocks   (cm_slice_blocks),
    .cm_picture_slices (cm_picture_slices),
    .cm_fill_target    (cm_fill_target),
    .slice_start       (slice_start),
    .fill_target       (fill_target),
    .init_done         (init_done),
    .demux_idle        (demux_idle),
    .flush             (flush),
    .slice_end         (slice_end),
    .lanes_ready       (lanes_ready),
    .room              (room),
    .out_room          (out_room),
    .advance           (advance),
    .group_index       (group_index),
    .report_last       (report_last)
  );

  // output
  output_stage u_output (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .group_index   (group_index),
    .lane1_skip    (group_skip[1]),
    .lane1_width   (group_width[1]),
    .lane1_fields  (group_fields[1]),
    .lane2_skip    (group_skip[2]),
    .lane2_width   (group_width[2]),
    .lane2_fields  (group_fields[2]),
    .lane3_skip    (group_skip[3]),
    .lane3_width   (group_width[3]),
    .lane3_fields  (group_fields[3]),
    .hdr_mode      (hdr_mode),
    .hdr_flat      (hdr_flat),
    .hdr_flat_type (hdr_flat_type),
    .hdr_vector    (hdr_vector),
    .hdr_palette   (hdr_palette),
    .out_room      (out_room),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready)
  );

  // stream error request
  logic err_req;
  logic err_ack;

  error_request u_error (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .ack_rst_n   (cross_core_rst_n),
    .group_index (group_index),
    .hdr_mode    (hdr_mode),
    .err_req     (err_req),
    .err_ack     (err_ack)
  );

  // register file
  logic link_in_reset;
  logic core_in_reset;

  assign link_in_reset = ~rst_link_n;
  assign core_in_reset = ~(rst_core_n & rst_link_n);

  reg_port u_regs (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .cfg_ack           (cfg_ack),
    .start_req         (start_req),
    .start_ack         (start_ack),
    .pic_req           (pic_req),
    .pic_ack           (pic_ack),
    .cm_slice_blocks   (cm_slice_blocks),
    .cm_picture_slices (cm_picture_slices),
    .cm_fill_target    (cm_fill_target),
    .busy              (busy),
    .link_in_reset     (link_in_reset),
    .core_in_reset     (core_in_reset),
    .err_req           (err_req),
    .err_ack           (err_ack)
  );

`ifndef SYNTHESIS
  // Latency of a word that its lane was waiting for. A read issued while the
  // lane is not ready names the lane's next group time, and that group must
  // reach the output register within 7 cycles of the read, while out_ready
  // stays high. A check is dropped when the group time is held back by
  // another lane, the request queue, the slice start or the slice end,
  // because the bound holds only without stalls. Groups are numbered in
  // order at advance and at each output transfer.
  logic [31:0] groups_taken;
  logic [31:0] groups_sent;
  logic        sent;

  assign sent = out_valid & out_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      groups_taken <= 32'd0;
      groups_sent  <= 32'd0;
    end else begin
      groups_taken <= groups_taken + 32'(advance);
      groups_sent  <= groups_sent + 32'(sent);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_latency
    logic        armed;
    logic        counted;
    logic [3:0]  age;
    logic [31:0] target;
    logic        stalled_elsewhere;
    logic        reached;

    assign stalled_elsewhere = lanes_ready[s] & ~advance & out_room;
    assign reached = (groups_sent >= target) | (out_valid & (groups_sent + 32'd1 == target));

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        armed   <= 1'b0;
        counted <= 1'b0;
        age     <= 4'd0;
        target  <= 32'd0;
      end else if (!armed) begin
        if (fifo_rd_req[s] && !lanes_ready[s]) begin
          armed   <= 1'b1;
          counted <= out_ready;
          age     <= 4'd1;
          target  <= groups_taken + 32'd1;
        end
      end else if (flush || reached || age == 4'd8) begin
        armed <= 1'b0;
      end else begin
        age <= age + 4'd1;
        if (!out_ready || (groups_taken < target && stalled_elsewhere)) begin
          counted <= 1'b0;
        end
      end
    end

    assert property (@(posedge clk_core) disable iff (!core_rst_n)
      armed && counted && age == 4'd8 && !flush |-> reached);
  end

  // SRAM FIFO occupancy
  // The balance count is at most 64 T + 63 bits. It takes a group time's bits
  // one cycle after the window shifts, so it still covers the window view of
  // the cycle before, which holds at least WINDOW_BITS - 31 bits while the
  // FIFO holds two words or more. The prefetch queue and the reads in flight
  // then hold six halves or more, which leaves the FIFO T - 5 words at
  // WINDOW_BITS = 160.
  localparam int LANE_BITS = WINDOW_BITS - 31 + 6 * 32;

  logic [8:0] fifo_words [4];
  int         word_limit;

  assign fifo_words[0] = u_fifo0.word_count;
  assign fifo_words[1] = u_fifo1.word_count;
  assign fifo_words[2] = u_fifo2.word_count;
  assign fifo_words[3] = u_fifo3.word_count;
  assign word_limit = (64 * int'(fill_target) + 63 - LANE_BITS) / 64;

  for (genvar s = 0; s < 4; s++) begin : g_occupancy
    fifo_within_balance: assert property (@(posedge clk_core) disable iff (!core_rst_n)
      fifo_words[s] == 9'd0 || int'(fifo_words[s]) <= word_limit);
  end
`endif

endmodule
