deliberate test bug: held is not cleared by a flush, so the first word written after the flush is not read and is taken from the B_DOUT of the flushed word
--- a/rtl/substream_fifo.sv
+++ b/rtl/substream_fifo.sv
@@ -109,7 +109,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       held <= 1'b0;
-    end else if (flush || rd_req) begin
+    end else if (rd_req) begin
       held <= 1'b0;
     end else if (read_enable && rd_ready) begin
       held <= 1'b1;
