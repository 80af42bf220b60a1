module link_fifo (
  input  logic        clk_link,
  input  logic        wr_rst_n,
  input  logic        link_valid,
  input  logic [63:0] link_data,
  output logic        link_ready,
  input  logic        clk_core,
  input  logic        rd_rst_n,
  output logic        lf_valid,
  output logic [63:0] lf_data,
  input  logic        lf_pop,
  input  logic        core_started,
  input  logic        test_enable
);

  localparam int DEPTH = 8;

  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray_next;
  logic [3:0]  rd_gray_synced;
  logic        started_synced;
  logic        push;
  logic        full_next;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray_next;
  logic [3:0]  wr_gray_synced;
  logic        pop;
  logic        empty_next;
  logic [63:0] entry [DEPTH];

  // write side, link clock
  assign push = link_valid && link_ready;
  assign wr_bin_next = wr_bin + {3'd0, push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  assign full_next = wr_gray_next == {~rd_gray_synced[3:2], rd_gray_synced[1:0]};

  always_ff @(posedge clk_link or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      link_ready <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      link_ready <= !full_next && started_synced;
    end
  end

  // Words are taken only once the core has taken a start command, so that
  // after a reset no word sent before the receiver's restart waits here.
  sync_2ff u_sync_started (
    .clk   (clk_link),
    .rst_n (wr_rst_n),
    .d     (core_started),
    .q     (started_synced)
  );

  sync_2ff #(.WIDTH(4)) u_sync_rd_gray (
    .clk   (clk_link),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // entries, one clock gate each
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk_link),
      .enable      (push && wr_bin[2:0] == index),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= link_data;
    end

    assign entry[index] = word;
  end

  // read side, core clock
  assign pop = lf_pop && lf_valid;
  assign rd_bin_next = rd_bin + {3'd0, pop};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
  assign empty_next = rd_gray_next == wr_gray_synced;

  always_ff @(posedge clk_core or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      lf_valid <= 1'b0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      lf_valid <= !empty_next;
    end
  end

  sync_2ff #(.WIDTH(4)) u_sync_wr_gray (
    .clk   (clk_core),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  // an entry is read only after its pointer has crossed, so it is stable
  assign lf_data = entry[rd_bin[2:0]];

  assert property (@(posedge clk_link) disable iff (!wr_rst_n) !push || wr_gray != {~rd_gray_synced[3:2], rd_gray_synced[1:0]});

  assert property (@(posedge clk_core) disable iff (!rd_rst_n) !pop || rd_gray != wr_gray_synced);

endmodule
