module ssm_demux (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        lf_valid,
  input  logic [63:0] lf_data,
  output logic        lf_pop,
  input  logic        slice_start,
  input  logic [8:0]  fill_target,
  output logic        init_done,
  input  logic        slice_end,
  input  logic        report_valid,
  input  logic        report_last,
  input  logic [23:0] report_bits,
  output logic        room,
  output logic [3:0]  wr_en,
  output logic [63:0] wr_data,
  output logic        idle
);

  localparam int QUEUE_DEPTH = 256;
  localparam int ROW_ENTRIES = 4;
  localparam int ROWS = QUEUE_DEPTH / ROW_ENTRIES;
  localparam int SPACE_LIMIT = QUEUE_DEPTH - 4;

  logic                     report_valid_q;
  logic                     report_last_q;
  logic [23:0]              report_bits_q;
  logic                     group_requests;
  logic [5:0]               count [4];
  logic [6:0]               difference [4];
  logic [3:0]               request;
  logic [8:0]               rounds_left;
  logic                     round_push;
  logic                     init_done_q;
  logic [2:0]               push_count;
  logic [1:0]               push_slot [4];
  logic [7:0]               tail;
  logic [7:0]               head;
  logic [8:0]               occupancy;
  logic [8:0]               occupancy_next;
  logic [4:0]               space_q;
  logic [9:0]               at_most;
  logic                     take;
  logic [5:0]               tail_row;
  logic [1:0]               tail_lane;
  logic [5:0]               next_row;
  logic                     wraps;
  logic [1:0]               lane_slot [ROW_ENTRIES];
  logic [ROW_ENTRIES-1:0]   lane_in_tail_row;
  logic [ROW_ENTRIES-1:0]   lane_in_next_row;
  logic [2*QUEUE_DEPTH-1:0] queue_flat;
  logic [1:0]               head_entry;
  logic [8:0]               discard_left;
  logic                     discarding;
  logic                     deliver;
  logic                     data_clk;

  // consumption reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid_q <= 1'b0;
      report_last_q <= 1'b0;
      report_bits_q <= '0;
    end else begin
      report_valid_q <= report_valid;
      report_last_q <= report_last;
      report_bits_q <= report_bits;
    end
  end

  assign group_requests = report_valid_q && !report_last_q;

  // balance counts
  // count[s] holds c[s] - 64T. After the initial requests it stays within
  // 0 to 63, so the request is the borrow of a 6-bit subtract and the wrap
  // adds the requested word's 64 bits.
  for (genvar s = 0; s < 4; s++) begin : g_count
    assign difference[s] = {1'b0, count[s]} - {1'b0, report_bits_q[6*s +: 6]};
    assign request[s] = group_requests && difference[s][6];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[s] <= '0;
      end else if (slice_start || slice_end) begin
        count[s] <= '0;
      end else if (group_requests) begin
        count[s] <= difference[s][5:0];
      end
    end
  end

  // initial requests, one round of 0, 1, 2, 3 per cycle while it fits
  assign round_push = rounds_left != 9'd0 && space_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounds_left <= '0;
    end else if (slice_start) begin
      rounds_left <= fill_target;
    end else if (slice_end) begin
      rounds_left <= '0;
    end else if (round_push) begin
      rounds_left <= rounds_left - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
    end else if (slice_start) begin
      init_done_q <= 1'b0;
    end else if (round_push && rounds_left == 9'd1) begin
      init_done_q <= 1'b1;
    end
  end

  assign init_done = init_done_q && !slice_start;

  // requests of this cycle in queue order, substream 0 first
  always_comb begin
    push_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      push_slot[k] = k[1:0];
    end
    if (round_push) begin
      push_count = 3'd4;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (request[s]) begin
          push_slot[push_count[1:0]] = s[1:0];
          push_count = push_count + 3'd1;
        end
      end
    end
  end

  // queue pointers
  assign lf_pop = occupancy != 9'd0;
  assign take = lf_valid && lf_pop;
  assign occupancy_next = occupancy + {6'd0, push_count} - {8'd0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      occupancy <= '0;
    end else begin
      tail <= tail + {5'd0, push_count};
      head <= head + {7'd0, take};
      occupancy <= occupancy_next;
    end
  end

  // space_q[k]: after k more pushes the queue still has four free entries.
  // The compares use the registered occupancy and the change of this cycle
  // selects one, to keep the occupancy adder off the path.
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      at_most[i] = occupancy <= 9'(SPACE_LIMIT - 8 + i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_q <= '1;
    end else begin
      for (int k = 0; k < 5; k++) begin
        space_q[k] <= at_most[4'(8 - k) + {3'd0, take} - {1'b0, push_count}];
      end
    end
  end

  assign room = space_q[push_count];

  // queue entries
  // a push of up to four entries covers the tail row and at most the row
  // after it, and entry j of either row takes slot (j - tail) mod 4, so
  // the lane values and lane enables are shared by every row
  assign tail_row = tail[7:2];
  assign tail_lane = tail[1:0];
  assign next_row = tail_row + 6'd1;
  assign wraps = {1'b0, tail_lane} + push_count > 3'd4;

  always_comb begin
    for (int j = 0; j < ROW_ENTRIES; j++) begin
      lane_slot[j] = push_slot[2'(j) - tail_lane];
      lane_in_tail_row[j] = 2'(j) >= tail_lane && {1'b0, 2'(j) - tail_lane} < push_count;
      lane_in_next_row[j] = 3'(j + ROW_ENTRIES) - {1'b0, tail_lane} < push_count;
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                     row_clk;
    logic                     is_tail_row;
    logic                     is_next_row;
    logic                     row_write;
    logic [2*ROW_ENTRIES-1:0] row_q;

    assign is_tail_row = tail_row == 6'(row);
    assign is_next_row = next_row == 6'(row);
    assign row_write = (is_tail_row && push_count != 3'd0) || (is_next_row && wraps);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int j = 0; j < ROW_ENTRIES; j++) begin
        if ((is_tail_row && lane_in_tail_row[j]) || (is_next_row && lane_in_next_row[j])) begin
          row_q[2*j +: 2] <= lane_slot[j];
        end
      end
    end

    assign queue_flat[2*ROW_ENTRIES*row +: 2*ROW_ENTRIES] = row_q;
  end

  assign head_entry = queue_flat[2*head +: 2];

  // slice end: the words of every request still queued are dropped
  assign discarding = discard_left != 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_left <= '0;
    end else if (slice_end) begin
      discard_left <= occupancy_next;
    end else if (take && discarding) begin
      discard_left <= discard_left - 9'd1;
    end
  end

  // write register toward the substream FIFOs
  assign deliver = take && !discarding && !slice_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else if (deliver) begin
      wr_en <= 4'b0001 << head_entry;
    end else begin
      wr_en <= '0;
    end
  end

  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= lf_data;
  end

  assign idle = occupancy == 9'd0 && wr_en == 4'd0 && !report_valid_q && rounds_left == 9'd0;

  assert property (@(posedge clk) disable iff (!rst_n) {1'b0, occupancy} + {7'd0, push_count} <= 10'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !(round_push && request != 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n) discard_left <= occupancy);
  assert property (@(posedge clk) disable iff (!rst_n) !report_valid || init_done_q);
  assert property (@(posedge clk) disable iff (!rst_n) !slice_start || (fill_target >= 9'd12 && fill_target <= 9'd64));

endmodule
