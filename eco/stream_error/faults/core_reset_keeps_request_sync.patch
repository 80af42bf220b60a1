deliberate test bug: core reset keeps request sync
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -288,7 +288,7 @@
   logic err_req_sync;
   logic stream_error;
 
-  assign request_reset_n = rst_n & core_reset_n;
+  assign request_reset_n = rst_n;
 
   sync_2ff u_sync_err_req (
     .clk   (clk),
