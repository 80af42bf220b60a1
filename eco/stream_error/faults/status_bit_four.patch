deliberate test bug: status bit four
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -320,7 +320,7 @@
   logic [31:0] read_value;
   logic [31:0] status;
 
-  assign status = {26'd0, stream_error, link_reset_flag, busy_sync, 2'd0, committed};
+  assign status = {26'd0, link_reset_flag | stream_error, link_reset_flag, busy_sync, 2'd0, committed};
 
   always_comb begin
     case (cfg_addr)
