deliberate test bug: ack sync kept by cfg reset
diff -ruN a/rtl/vdcm_edec.sv b/rtl/vdcm_edec.sv
--- a/rtl/vdcm_edec.sv
+++ b/rtl/vdcm_edec.sv
@@ -412,7 +412,7 @@
   error_request u_error (
     .clk         (clk_core),
     .rst_n       (core_rst_n),
-    .ack_rst_n   (cross_core_rst_n),
+    .ack_rst_n   (core_rst_n),
     .group_index (group_index),
     .hdr_mode    (hdr_mode),
     .err_req     (err_req),
