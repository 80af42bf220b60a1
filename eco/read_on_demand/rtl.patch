--- a/rtl/substream_fifo.sv
+++ b/rtl/substream_fifo.sv
@@ -19,15 +19,17 @@
   logic        count_is_one;
   logic        readable;
   logic        read_enable;
+  logic        held;
   logic        read_issued;
   logic [31:0] dout_lo;
   logic [31:0] dout_hi;
 
   // macros, written straight from the write register upstream
-  // Port B reads at the read pointer in every cycle that the FIFO holds a
-  // word, so its enable and address come from registers alone. rd_req comes
-  // too late in the cycle for the macro pins and only decides whether the
-  // word is taken.
+  // Port B reads the word at the read pointer once: in the cycle after it
+  // comes to the read pointer, or after it arrives in an empty FIFO. The
+  // macro's B_DOUT keeps the last word read while port B is not enabled, so
+  // a word that waits is not read again. The enable and address come from
+  // registers alone; rd_req comes too late in the cycle for the macro pins.
   sram_2p_256x32 u_sram_lo (
     .clk     (clk),
     .wr_en   (wr_en),
@@ -87,17 +89,42 @@
 
   // next cycle's word count is nonzero
   // rd_req arrives late from the window, so it enters only the last gate.
-  // rd_ready goes to the window and read_enable to the macros, two copies
-  // so that each can be placed beside its loads.
+  // readable sees this cycle's take and flush, so rd_ready is high exactly
+  // while the word count is nonzero.
   assign readable = !flush && (wr_en || count_above_one || (count_is_one && !rd_req));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rd_ready <= 1'b0;
-      read_enable <= 1'b0;
     end else begin
       rd_ready <= readable;
-      read_enable <= readable;
+    end
+  end
+
+  // B_DOUT holds the word at the read pointer
+  // set when port B read and the window did not take the word, kept while
+  // neither happens, cleared by a take, a flush or reset. The set is also
+  // qualified by rd_ready, the registered nonzero word count, so that a read
+  // of an empty FIFO could never mark a word as held.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held <= 1'b0;
+    end else if (flush || rd_req) begin
+      held <= 1'b0;
+    end else if (read_enable && rd_ready) begin
+      held <= 1'b1;
+    end
+  end
+
+  // port B read enable, a register of its own beside rd_ready
+  // high in the next cycle when the FIFO then holds a word that B_DOUT does
+  // not hold: after a take, which moves the read pointer, or while neither a
+  // read is under way nor a word is held
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_enable <= 1'b0;
+    end else begin
+      read_enable <= readable && (rd_req || !(read_enable || held));
     end
   end
 
@@ -126,7 +153,30 @@
   read_only_when_ready: assert property (@(posedge clk) disable iff (!rst_n || flush) !rd_req || rd_ready);
   write_below_depth: assert property (@(posedge clk) disable iff (!rst_n || flush) !wr_en || word_count < DEPTH[8:0]);
   read_apart_from_write: assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && wr_en && rd_addr == wr_addr));
-  enable_matches_count: assert property (@(posedge clk) disable iff (!rst_n) read_enable == (word_count != 9'd0));
+  enable_within_count: assert property (@(posedge clk) disable iff (!rst_n) !read_enable || word_count != 9'd0);
+  ready_matches_count: assert property (@(posedge clk) disable iff (!rst_n) rd_ready == (word_count != 9'd0));
+
+  // held only over a waiting word
+  held_over_word: assert property (@(posedge clk) disable iff (!rst_n) !held || word_count != 9'd0);
+
+  // a word that the window may take is read or on B_DOUT, so that it reaches
+  // rd_data two cycles after the take
+  ready_has_data: assert property (@(posedge clk) disable iff (!rst_n) !rd_ready || read_enable || held);
+
+  // at most one port B read of an address between two takes
+  // counted apart from the read rule's own registers: reads since the read
+  // pointer last moved or the FIFO was flushed
+  logic [1:0] reads_of_address;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reads_of_address <= 2'd0;
+    end else if (flush || rd_req) begin
+      reads_of_address <= 2'd0;
+    end else if (read_enable && reads_of_address != 2'd3) begin
+      reads_of_address <= reads_of_address + 2'd1;
+    end
+  end
+  one_read_between_takes: assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && reads_of_address != 2'd0));
 `endif
 
 endmodule
