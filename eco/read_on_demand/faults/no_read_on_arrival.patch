deliberate test bug: port B reads only after a take, so a word that arrives in an empty FIFO is never read and is taken from the old B_DOUT
--- a/rtl/substream_fifo.sv
+++ b/rtl/substream_fifo.sv
@@ -124,7 +124,7 @@
     if (!rst_n) begin
       read_enable <= 1'b0;
     end else begin
-      read_enable <= readable && (rd_req || !(read_enable || held));
+      read_enable <= readable && rd_req;
     end
   end
 
