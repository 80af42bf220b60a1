deliberate test bug: read_enable ignores this cycle's take and held's set is not qualified by a waiting word, so the last take of a word reads the empty address, marks it held, and the next word to arrive is taken from that stale B_DOUT
--- a/rtl/substream_fifo.sv
+++ b/rtl/substream_fifo.sv
@@ -18,6 +18,7 @@
   logic        count_above_one;
   logic        count_is_one;
   logic        readable;
+  logic        readable_before_take;
   logic        read_enable;
   logic        held;
   logic        read_issued;
@@ -92,6 +93,7 @@
   // readable sees this cycle's take and flush, so rd_ready is high exactly
   // while the word count is nonzero.
   assign readable = !flush && (wr_en || count_above_one || (count_is_one && !rd_req));
+  assign readable_before_take = !flush && (wr_en || word_count != 9'd0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -111,7 +113,7 @@
       held <= 1'b0;
     end else if (flush || rd_req) begin
       held <= 1'b0;
-    end else if (read_enable && rd_ready) begin
+    end else if (read_enable) begin
       held <= 1'b1;
     end
   end
@@ -124,7 +126,7 @@
     if (!rst_n) begin
       read_enable <= 1'b0;
     end else begin
-      read_enable <= readable && (rd_req || !(read_enable || held));
+      read_enable <= readable_before_take && (rd_req || !(read_enable || held));
     end
   end
 
