module block_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_req,
  output logic        start_ack,
  output logic        busy,

  output logic        pic_req,
  input  logic        pic_ack,
  input  logic [15:0] cm_slice_blocks,
  input  logic [15:0] cm_picture_slices,
  input  logic [8:0]  cm_fill_target,

  output logic        slice_start,
  output logic [8:0]  fill_target,
  input  logic        init_done,
  input  logic        demux_idle,
  output logic        flush,
  output logic        slice_end,

  input  logic [3:0]  lanes_ready,
  input  logic        room,
  input  logic        out_room,
  output logic        advance,
  output logic [1:0]  group_index,
  output logic        report_last
);

  typedef enum logic [2:0] {
    IDLE,
    PICTURE_WAIT,
    PICTURE_COPY,
    SLICE_WAIT,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [15:0] slice_blocks;
  logic [15:0] blocks_left;
  logic [15:0] slices_left;
  logic [1:0]  idle_count;
  logic        last_group;
  logic        drained;

  // group time
  assign advance     = (state == RUN) & (&lanes_ready) & room & out_room & init_done;
  assign last_group  = (group_index == 2'd3) & (blocks_left == 16'd1);
  assign report_last = advance & last_group;

  // The demux may still show idle in the cycle after slice_end and its last
  // word can still sit in a FIFO write register, so flush waits for three
  // idle cycles in a row.
  assign drained = demux_idle & (idle_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      start_ack    <= 1'b0;
      busy         <= 1'b0;
      pic_req      <= 1'b0;
      slice_start  <= 1'b0;
      slice_end    <= 1'b0;
      flush        <= 1'b0;
      fill_target  <= 9'd0;
      slice_blocks <= 16'd0;
      blocks_left  <= 16'd0;
      slices_left  <= 16'd0;
      group_index  <= 2'd0;
      idle_count   <= 2'd0;
    end else begin
      slice_start <= 1'b0;
      slice_end   <= 1'b0;
      flush       <= 1'b0;

      if (start_ack && !start_req) begin
        start_ack <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_req && !start_ack) begin
            start_ack <= 1'b1;
            busy      <= 1'b1;
            state     <= PICTURE_WAIT;
          end
        end

        // the previous acknowledge must have fallen before a new request
        PICTURE_WAIT: begin
          if (!pic_ack) begin
            pic_req <= 1'b1;
            state   <= PICTURE_COPY;
          end
        end

        PICTURE_COPY: begin
          if (pic_ack) begin
            pic_req      <= 1'b0;
            slice_blocks <= cm_slice_blocks;
            slices_left  <= cm_picture_slices;
            fill_target  <= cm_fill_target;
            state        <= SLICE_WAIT;
          end
        end

        SLICE_WAIT: begin
          if (demux_idle) begin
            slice_start <= 1'b1;
            blocks_left <= slice_blocks;
            group_index <= 2'd0;
            state       <= RUN;
          end
        end

        RUN: begin
          if (advance) begin
            group_index <= group_index + 2'd1;
            if (group_index == 2'd3) begin
              blocks_left <= blocks_left - 16'd1;
            end
            if (last_group) begin
              slice_end  <= 1'b1;
              idle_count <= 2'd0;
              state      <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (!demux_idle) begin
            idle_count <= 2'd0;
          end else if (!drained) begin
            idle_count <= idle_count + 2'd1;
          end else begin
            flush      <= 1'b1;
            idle_count <= 2'd0;
            if (slices_left == 16'd1) begin
              state <= PICTURE_WAIT;
            end else begin
              slices_left <= slices_left - 16'd1;
              state       <= SLICE_WAIT;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
