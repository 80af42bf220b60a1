deliberate test bug: no pending
diff -ruN a/rtl/error_request.sv b/rtl/error_request.sv
--- a/rtl/error_request.sv
+++ b/rtl/error_request.sv
@@ -57,7 +57,7 @@
         err_req <= 1'b0;
       end
       if (reserved) begin
-        err_pending <= 1'b1;
+        err_pending <= 1'b0;
       end
     end
   end
