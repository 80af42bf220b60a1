deliberate test bug: set from first stage
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -309,7 +309,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stream_error <= 1'b0;
-    end else if (err_req_sync && !err_ack) begin
+    end else if (u_sync_err_req.sync_q1 && !err_req_sync) begin
       stream_error <= 1'b1;
     end else if (write_status && cfg_wdata[5]) begin
       stream_error <= 1'b0;
