deliberate test bug: cfg reset clears req
diff -ruN a/rtl/vdcm_edec.sv b/rtl/vdcm_edec.sv
--- a/rtl/vdcm_edec.sv
+++ b/rtl/vdcm_edec.sv
@@ -411,7 +411,7 @@
 
   error_request u_error (
     .clk         (clk_core),
-    .rst_n       (core_rst_n),
+    .rst_n       (cross_core_rst_n),
     .ack_rst_n   (cross_core_rst_n),
     .group_index (group_index),
     .hdr_mode    (hdr_mode),
