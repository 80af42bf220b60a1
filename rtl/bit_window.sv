module bit_window #(
  parameter int WINDOW_BITS = 128,
  parameter bit HEADER_LANE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic rd_ready,
  output logic rd_req,
  input  logic rd_valid,
  input  logic [63:0] rd_data,

  output logic window_ready,
  output logic [(HEADER_LANE ? 29 : 61)-1:0] window_bits,
  input  logic [(HEADER_LANE ? 9 : 15)-1:0] window_shift
);

  localparam int PEEK_BITS = HEADER_LANE ? 29 : 61;
  localparam int SHIFT_COUNT = HEADER_LANE ? 9 : 15;
  localparam int LEAD_BITS = 13;
  localparam int QUEUE_HALVES = 7;
  localparam int FILL_WIDTH = $clog2(WINDOW_BITS + 1);

  // shift set, in the order of the lane's one-hot select
  function automatic int shift_size(input int index);
    if (HEADER_LANE) begin
      case (index)
        0: return 0;
        1: return 3;
        2: return 5;
        3: return 9;
        4: return 12;
        5: return 14;
        6: return 24;
        7: return 27;
        default: return 29;
      endcase
    end
    else if (index == 0) begin
      return 0;
    end
    else if (index == 1) begin
      return 1;
    end
    else if (index == SHIFT_COUNT - 1) begin
      return 61;
    end
    else begin
      return 5 * index - 8;
    end
  endfunction

  logic [WINDOW_BITS-1:0] window;
  logic [FILL_WIDTH-1:0] fill;
  logic [31:0] queue [QUEUE_HALVES];
  logic [2:0] queue_count;
  logic [1:0] in_flight;
  logic [1:0] flush_delay;

  // halves taken this cycle
  logic [1:0] merge_count;
  logic [63:0] merge_data;
  logic [FILL_WIDTH-1:0] merged_fill;

  always_comb begin
    merge_count = 2'd0;
    if (fill <= FILL_WIDTH'(WINDOW_BITS - 64) && queue_count >= 3'd2) begin
      merge_count = 2'd2;
    end
    else if (fill <= FILL_WIDTH'(WINDOW_BITS - 32) && queue_count >= 3'd1) begin
      merge_count = 2'd1;
    end
  end

  assign merge_data[63:32] = merge_count != 2'd0 ? queue[0] : 32'd0;
  assign merge_data[31:0] = merge_count == 2'd2 ? queue[1] : 32'd0;
  assign merged_fill = fill + FILL_WIDTH'({merge_count, 5'd0});

  assign window_ready = merged_fill >= FILL_WIDTH'(PEEK_BITS);

  // merge below the held bits
  // The halves are placed by the registered fill, before this cycle's shift
  // is known, so the merge runs beside the prefix detection.
  logic [WINDOW_BITS+63:0] merge_wide;
  logic [WINDOW_BITS-LEAD_BITS-1:0] merged;

  assign merge_wide = {merge_data, {WINDOW_BITS{1'b0}}} >> fill;

  always_comb begin
    for (int i = 0; i < WINDOW_BITS - LEAD_BITS; i++) begin
      if (fill > FILL_WIDTH'(WINDOW_BITS - 1 - i)) begin
        merged[i] = window[i];
      end
      else begin
        merged[i] = merge_wide[64 + i];
      end
    end
  end

  // leading bits for the prefix detector
  // After a long group only a few bits of the next prefix can be held, so the
  // leading bits take the rest straight from the merging halves through a
  // short mux on the fill instead of through the full merge shifter.
  logic [LEAD_BITS-1:0] lead;

  always_comb begin
    for (int j = 0; j < LEAD_BITS; j++) begin
      lead[LEAD_BITS-1-j] = window[WINDOW_BITS-1-j];
      for (int f = 0; f <= j; f++) begin
        if (fill == FILL_WIDTH'(f)) begin
          lead[LEAD_BITS-1-j] = merge_data[63-j+f];
        end
      end
    end
  end

  logic [WINDOW_BITS-1:0] current;

  assign current = {lead, merged};
  assign window_bits = current[WINDOW_BITS-1 -: PEEK_BITS];

  // one-hot shift
  logic [WINDOW_BITS-1:0] shifted;
  logic [FILL_WIDTH-1:0] shift_amount;

  always_comb begin
    shifted = '0;
    shift_amount = '0;
    for (int s = 0; s < SHIFT_COUNT; s++) begin
      shifted = shifted | ({WINDOW_BITS{window_shift[s]}} & (current << shift_size(s)));
      shift_amount = shift_amount | ({FILL_WIDTH{window_shift[s]}} & FILL_WIDTH'(shift_size(s)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end
    else begin
      window <= shifted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end
    else if (flush) begin
      fill <= '0;
    end
    else begin
      fill <= merged_fill - shift_amount;
    end
  end

  // prefetch queue
  // Read data that arrives in the two cycles after a flush belongs to reads
  // issued before it and is dropped, whether or not the FIFO cancels them.
  logic arrive;
  logic [2:0] queue_base;

  assign arrive = rd_valid && !flush && flush_delay == 2'd0;
  assign queue_base = queue_count - 3'(merge_count);

  // read request
  // A lone half left of a word is not counted as a held word, so a read goes
  // out while at most five halves are held or in flight after this cycle's
  // merge, and the queue takes seven halves. Counting the lone half as a word
  // loses a read after each single-half merge and stalls 61-bit groups at a
  // 96-bit window.
  assign rd_req = rd_ready && !flush && (4'(queue_base) + 4'({in_flight, 1'b0}) <= 4'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      in_flight <= '0;
      flush_delay <= '0;
    end
    else begin
      flush_delay <= {flush_delay[0], flush};
      if (flush) begin
        queue_count <= '0;
        in_flight <= '0;
      end
      else begin
        queue_count <= queue_base + (arrive ? 3'd2 : 3'd0);
        in_flight <= in_flight + 2'(rd_req) - 2'(arrive);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < QUEUE_HALVES; j++) begin
        queue[j] <= '0;
      end
    end
    else begin
      for (int j = 0; j < QUEUE_HALVES; j++) begin
        if (arrive && queue_base == 3'(j)) begin
          queue[j] <= rd_data[63:32];
        end
        else if (arrive && queue_base + 3'd1 == 3'(j)) begin
          queue[j] <= rd_data[31:0];
        end
        else if (merge_count == 2'd2 && j + 2 < QUEUE_HALVES) begin
          queue[j] <= queue[j+2];
        end
        else if (merge_count == 2'd1 && j + 1 < QUEUE_HALVES) begin
          queue[j] <= queue[j+1];
        end
      end
    end
  end

`ifndef SYNTHESIS
  shift_within_fill: assert property (@(posedge clk) disable iff (!rst_n || flush) shift_amount <= merged_fill);
  queue_within_size: assert property (@(posedge clk) disable iff (!rst_n) arrive |-> queue_base <= 3'(QUEUE_HALVES - 2));
`endif

endmodule
