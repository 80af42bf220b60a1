module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  output logic        start_req,
  input  logic        start_ack,
  input  logic        pic_req,
  output logic        pic_ack,
  output logic [15:0] cm_slice_blocks,
  output logic [15:0] cm_picture_slices,
  output logic [8:0]  cm_fill_target,

  input  logic        busy,
  input  logic        link_in_reset,
  input  logic        core_in_reset
);

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_SLICE_BLOCKS   = 16'h0004;
  localparam logic [15:0] ADDR_PICTURE_SLICES = 16'h0008;
  localparam logic [15:0] ADDR_FILL_TARGET    = 16'h000C;
  localparam logic [15:0] ADDR_COMMIT         = 16'h0010;
  localparam logic [15:0] ADDR_START          = 16'h0014;
  localparam logic [15:0] ADDR_STATUS         = 16'h0018;

  localparam logic [31:0] BLOCK_ID            = 32'h45444543;
  localparam logic [15:0] SLICE_BLOCKS_RESET   = 16'd16;
  localparam logic [15:0] PICTURE_SLICES_RESET = 16'd1;
  localparam logic [8:0]  FILL_TARGET_RESET    = 9'd16;
  localparam logic [8:0]  FILL_TARGET_MIN      = 9'd12;
  localparam logic [8:0]  FILL_TARGET_MAX      = 9'd64;

  // crossings from the core and link domains
  logic pic_req_sync;
  logic start_ack_sync;
  logic busy_sync;
  logic link_ready_sync;
  logic link_reset_n;
  logic core_up;
  logic core_reset_n;

  sync_2ff u_sync_pic_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pic_req),
    .q     (pic_req_sync)
  );

  sync_2ff u_sync_start_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_ack),
    .q     (start_ack_sync)
  );

  // The core or link reset clears BUSY, and only it clears this synchronizer.
  // A config reset leaves it running, so that a START write carried over a
  // config reset still sees a decoding core as BUSY and is not raised as a
  // request that the core would never take.
  sync_2ff u_sync_busy (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (busy),
    .q     (busy_sync)
  );

  // The link reset clears this synchronizer asynchronously and its release
  // is retimed to clk, so a reset pulse shorter than a clk period still sets
  // LINK_RESET.
  assign link_reset_n = ~link_in_reset;

  sync_2ff u_sync_link_reset (
    .clk   (clk),
    .rst_n (link_reset_n),
    .d     (1'b1),
    .q     (link_ready_sync)
  );

  // A core or link reset clears this synchronizer asynchronously, so that a
  // start request is withdrawn at once and raised again only after both
  // resets have ended.
  assign core_reset_n = ~core_in_reset;

  sync_2ff u_sync_core_reset (
    .clk   (clk),
    .rst_n (core_reset_n),
    .d     (1'b1),
    .q     (core_up)
  );

  // access decode
  // A START write waits until the core has taken the command, and a COMMIT
  // write while the committed set is held for the core's copy. Neither has
  // any effect before its acknowledge. A START that raised start_req ends on
  // the core's acknowledge, which also lowers start_req, so that no core reset
  // after cfg_ack can find the request still up.
  logic access;
  logic start_access;
  logic commit_access;
  logic start_done;
  logic commit_hold;
  logic held;
  logic done;
  logic write_access;
  logic read_access;

  assign access        = cfg_req & ~cfg_ack;
  assign start_access  = access & cfg_write & (cfg_addr == ADDR_START) & cfg_wdata[0];
  assign commit_access = access & cfg_write & (cfg_addr == ADDR_COMMIT) & cfg_wdata[0];
  assign start_done    = core_up & (start_req ? start_ack_sync : busy_sync);
  assign held          = (start_access & ~start_done) | (commit_access & commit_hold);
  assign done          = access & ~held;
  assign write_access  = done & cfg_write;
  assign read_access   = done & ~cfg_write;

  logic write_slice_blocks;
  logic write_picture_slices;
  logic write_fill_target;
  logic write_commit;
  logic write_status;

  assign write_slice_blocks   = write_access & (cfg_addr == ADDR_SLICE_BLOCKS);
  assign write_picture_slices = write_access & (cfg_addr == ADDR_PICTURE_SLICES);
  assign write_fill_target    = write_access & (cfg_addr == ADDR_FILL_TARGET);
  assign write_commit         = write_access & (cfg_addr == ADDR_COMMIT) & cfg_wdata[0];
  assign write_status         = write_access & (cfg_addr == ADDR_STATUS);

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (done) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // working parameters
  logic        working_enable;
  logic        working_clk;
  logic [15:0] slice_blocks;
  logic [15:0] picture_slices;
  logic [8:0]  fill_target;

  // Both gates are open during reset, so that a simulator that sees no
  // reset edge at time 0 still loads the reset values through a clock edge.
  assign working_enable = write_slice_blocks | write_picture_slices | write_fill_target | ~rst_n;

  clock_gate u_gate_working (
    .clk         (clk),
    .enable      (working_enable),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_blocks   <= SLICE_BLOCKS_RESET;
      picture_slices <= PICTURE_SLICES_RESET;
      fill_target    <= FILL_TARGET_RESET;
    end else begin
      if (write_slice_blocks) begin
        slice_blocks <= cfg_wdata[15:0];
      end
      if (write_picture_slices) begin
        picture_slices <= cfg_wdata[15:0];
      end
      if (write_fill_target) begin
        fill_target <= cfg_wdata[8:0];
      end
    end
  end

  // picture start handshake
  logic committed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_ack <= 1'b0;
    end else if (!pic_ack && pic_req_sync && committed) begin
      pic_ack <= 1'b1;
    end else if (pic_ack && !pic_req_sync) begin
      pic_ack <= 1'b0;
    end
  end

  // The set is frozen from the request to the end of the acknowledge. A
  // request seen before anything was committed does not freeze it, because
  // the core waits for that very commit.
  assign commit_hold = pic_ack | (pic_req_sync & committed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 1'b0;
    end else if (write_commit) begin
      committed <= 1'b1;
    end
  end

  // committed set with clamping
  logic        committed_enable;
  logic        committed_clk;
  logic [15:0] slice_blocks_clamped;
  logic [15:0] picture_slices_clamped;
  logic [8:0]  fill_target_clamped;

  assign slice_blocks_clamped   = (slice_blocks == 16'd0) ? 16'd1 : slice_blocks;
  assign picture_slices_clamped = (picture_slices == 16'd0) ? 16'd1 : picture_slices;

  always_comb begin
    if (fill_target < FILL_TARGET_MIN) begin
      fill_target_clamped = FILL_TARGET_MIN;
    end else if (fill_target > FILL_TARGET_MAX) begin
      fill_target_clamped = FILL_TARGET_MAX;
    end else begin
      fill_target_clamped = fill_target;
    end
  end

  assign committed_enable = write_commit | ~rst_n;

  clock_gate u_gate_committed (
    .clk         (clk),
    .enable      (committed_enable),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_slice_blocks   <= SLICE_BLOCKS_RESET;
      cm_picture_slices <= PICTURE_SLICES_RESET;
      cm_fill_target    <= FILL_TARGET_RESET;
    end else if (write_commit) begin
      cm_slice_blocks   <= slice_blocks_clamped;
      cm_picture_slices <= picture_slices_clamped;
      cm_fill_target    <= fill_target_clamped;
    end
  end

  // start command
  // start_req is raised again only after the previous acknowledge has fallen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_req <= 1'b0;
    end else if (!core_up) begin
      start_req <= 1'b0;
    end else if (start_req && start_ack_sync) begin
      start_req <= 1'b0;
    end else if (start_access && !busy_sync && !start_ack_sync) begin
      start_req <= 1'b1;
    end
  end

  // link reset flag, write 1 to clear
  logic link_reset_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset_flag <= 1'b0;
    end else if (!link_ready_sync) begin
      link_reset_flag <= 1'b1;
    end else if (write_status && cfg_wdata[4]) begin
      link_reset_flag <= 1'b0;
    end
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] status;

  assign status = {27'd0, link_reset_flag, busy_sync, 2'd0, committed};

  always_comb begin
    case (cfg_addr)
      ADDR_ID:             read_value = BLOCK_ID;
      ADDR_SLICE_BLOCKS:   read_value = {16'd0, slice_blocks};
      ADDR_PICTURE_SLICES: read_value = {16'd0, picture_slices};
      ADDR_FILL_TARGET:    read_value = {23'd0, fill_target};
      ADDR_STATUS:         read_value = status;
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (read_access) begin
      cfg_rdata <= read_value;
    end else if (!cfg_req) begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
