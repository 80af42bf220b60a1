deliberate test bug: clear by bit four
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -311,7 +311,7 @@
       stream_error <= 1'b0;
     end else if (err_req_sync && !err_ack) begin
       stream_error <= 1'b1;
-    end else if (write_status && cfg_wdata[5]) begin
+    end else if (write_status && cfg_wdata[4]) begin
       stream_error <= 1'b0;
     end
   end
