deliberate test bug: held is not cleared by a take, so it stays set over an empty FIFO and a word that arrives there is never read but taken from the old B_DOUT
--- a/rtl/substream_fifo.sv
+++ b/rtl/substream_fifo.sv
@@ -109,7 +109,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       held <= 1'b0;
-    end else if (flush || rd_req) begin
+    end else if (flush) begin
       held <= 1'b0;
     end else if (read_enable && rd_ready) begin
       held <= 1'b1;
