deliberate test bug: revision wrong
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -36,7 +36,7 @@
   localparam logic [15:0] ADDR_REVISION       = 16'h001C;
 
   localparam logic [31:0] BLOCK_ID            = 32'h45444543;
-  localparam logic [31:0] REVISION            = 32'h00000101;
+  localparam logic [31:0] REVISION            = 32'h00000100;
   localparam logic [15:0] SLICE_BLOCKS_RESET   = 16'd16;
   localparam logic [15:0] PICTURE_SLICES_RESET = 16'd1;
   localparam logic [8:0]  FILL_TARGET_RESET    = 9'd16;
