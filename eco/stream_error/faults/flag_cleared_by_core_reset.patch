deliberate test bug: flag cleared by core reset
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -306,8 +306,8 @@
   end
 
   // stream error flag, write 1 to clear; a set at the clearing edge wins
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge request_reset_n) begin
+    if (!request_reset_n) begin
       stream_error <= 1'b0;
     end else if (err_req_sync && !err_ack) begin
       stream_error <= 1'b1;
