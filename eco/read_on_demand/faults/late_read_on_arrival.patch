deliberate test bug: a word that arrives in an empty FIFO is read one cycle late, so a take at the first chance finds the old B_DOUT
--- a/rtl/substream_fifo.sv
+++ b/rtl/substream_fifo.sv
@@ -124,7 +124,7 @@
     if (!rst_n) begin
       read_enable <= 1'b0;
     end else begin
-      read_enable <= readable && (rd_req || !(read_enable || held));
+      read_enable <= readable && (rd_req || (rd_ready && !(read_enable || held)));
     end
   end
 
