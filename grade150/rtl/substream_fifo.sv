module substream_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic        rd_ready,
  input  logic        rd_req,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  localparam int DEPTH = 256;

  logic [7:0]  wr_addr;
  logic [7:0]  rd_addr;
  logic [8:0]  word_count;
  logic        count_above_one;
  logic        count_is_one;
  logic        readable;
  logic        read_enable;
  logic        read_issued;
  logic [31:0] dout_lo;
  logic [31:0] dout_hi;

  // macros, written straight from the write register upstream
  // Port B reads at the read pointer in every cycle that the FIFO holds a
  // word, so its enable and address come from registers alone. rd_req comes
  // too late in the cycle for the macro pins and only decides whether the
  // word is taken.
  sram_2p_256x32 u_sram_lo (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[31:0]),
    .rd_en   (read_enable),
    .rd_addr (rd_addr),
    .rd_data (dout_lo)
  );

  sram_2p_256x32 u_sram_hi (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[63:32]),
    .rd_en   (read_enable),
    .rd_addr (rd_addr),
    .rd_data (dout_hi)
  );

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
    end else if (flush) begin
      wr_addr <= '0;
    end else if (wr_en) begin
      wr_addr <= wr_addr + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
    end else if (flush) begin
      rd_addr <= '0;
    end else if (rd_req) begin
      rd_addr <= rd_addr + 8'd1;
    end
  end

  // words written and not yet read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (flush) begin
      word_count <= '0;
    end else if (wr_en && !rd_req) begin
      word_count <= word_count + 9'd1;
    end else if (!wr_en && rd_req) begin
      word_count <= word_count - 9'd1;
    end
  end

  assign count_above_one = word_count > 9'd1;
  assign count_is_one = word_count == 9'd1;

  // next cycle's word count is nonzero
  // rd_req arrives late from the window, so it enters only the last gate.
  // rd_ready goes to the window and read_enable to the macros, two copies
  // so that each can be placed beside its loads.
  assign readable = !flush && (wr_en || count_above_one || (count_is_one && !rd_req));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      rd_ready <= readable;
      read_enable <= readable;
    end
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= rd_req && !flush;
      rd_valid <= read_issued && !flush;
    end
  end

  // the macro output has 5.25 ns clock to output at the slow corner, so the
  // channel register takes B_DOUT every cycle with nothing in front of it
  always_ff @(posedge clk) begin
    rd_data <= {dout_hi, dout_lo};
  end

`ifndef SYNTHESIS
  // The macro has no bypass for a read of the address that port A writes at
  // the same edge. read_enable is high only while the count is nonzero, so
  // the read pointer then names a written word and the write pointer lies
  // word_count words ahead of it, and the two never meet below DEPTH words.
  read_only_when_ready: assert property (@(posedge clk) disable iff (!rst_n || flush) !rd_req || rd_ready);
  write_below_depth: assert property (@(posedge clk) disable iff (!rst_n || flush) !wr_en || word_count < DEPTH[8:0]);
  read_apart_from_write: assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && wr_en && rd_addr == wr_addr));
  enable_matches_count: assert property (@(posedge clk) disable iff (!rst_n) read_enable == (word_count != 9'd0));
`endif

endmodule
