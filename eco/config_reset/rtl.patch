--- a/rtl/error_request.sv
+++ b/rtl/error_request.sv
@@ -1,7 +1,7 @@
 module error_request (
   input  logic       clk,
   input  logic       rst_n,
-  input  logic       ack_rst_n,
+  input  logic       ack_clear_n,
 
   input  logic [1:0] group_index,
   input  logic [1:0] hdr_mode,
@@ -28,16 +28,17 @@
 
   assign reserved = header_step & (group_index == 2'd1) & (hdr_mode == MODE_RESERVED);
 
-  // The acknowledge synchronizer is also cleared by a config reset, which
-  // clears the acknowledge itself, so that the request waiting for it is
-  // raised again and delivered after that reset.
+  // A config reset clears err_ack and empties the first stage of its
+  // synchronizer, so that the request waiting for it is raised again and
+  // delivered after that reset.
   logic err_ack_sync;
 
-  sync_2ff u_sync_err_ack (
-    .clk   (clk),
-    .rst_n (ack_rst_n),
-    .d     (err_ack),
-    .q     (err_ack_sync)
+  sync_2ff_clear u_sync_err_ack (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .clear_n (ack_clear_n),
+    .d       (err_ack),
+    .q       (err_ack_sync)
   );
 
   // request and pending event
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -156,7 +156,7 @@
   logic [15:0] picture_slices;
   logic [8:0]  fill_target;
 
-  // Both gates are open during reset, so that a simulator that sees no
+  // The gate is open during reset, so that a simulator that sees no
   // reset edge at time 0 still loads the reset values through a clock edge.
   assign working_enable = write_slice_blocks | write_picture_slices | write_fill_target | ~rst_n;
 
@@ -231,7 +231,7 @@
     end
   end
 
-  assign committed_enable = write_commit | ~rst_n;
+  assign committed_enable = write_commit;
 
   clock_gate u_gate_committed (
     .clk         (clk),
@@ -240,12 +240,11 @@
     .gated_clk   (committed_clk)
   );
 
-  always_ff @(posedge committed_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      cm_slice_blocks   <= SLICE_BLOCKS_RESET;
-      cm_picture_slices <= PICTURE_SLICES_RESET;
-      cm_fill_target    <= FILL_TARGET_RESET;
-    end else if (write_commit) begin
+  // The committed set has no reset. The core may be copying it when a
+  // config reset begins, and it is never taken before a COMMIT has written
+  // it, since the reset clears committed.
+  always_ff @(posedge committed_clk) begin
+    if (write_commit) begin
       cm_slice_blocks   <= slice_blocks_clamped;
       cm_picture_slices <= picture_slices_clamped;
       cm_fill_target    <= fill_target_clamped;
--- a/rtl/sync_2ff_clear.sv
+++ b/rtl/sync_2ff_clear.sv
@@ -0,0 +1,37 @@
+module sync_2ff_clear #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             clear_n,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic             first_rst_n;
+  logic [WIDTH-1:0] sync_q1;
+  logic [WIDTH-1:0] sync_q2;
+
+  // clear_n empties the first stage alone, so the output follows it at a
+  // clock edge and every reader of q sees the change at the same edge
+  assign first_rst_n = rst_n & clear_n;
+
+  always_ff @(posedge clk or negedge first_rst_n) begin
+    if (!first_rst_n) begin
+      sync_q1 <= '0;
+    end else begin
+      sync_q1 <= d;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_q2 <= '0;
+    end else begin
+      sync_q2 <= sync_q1;
+    end
+  end
+
+  assign q = sync_q2;
+
+endmodule
--- a/rtl/vdcm_edec.sv
+++ b/rtl/vdcm_edec.sv
@@ -332,25 +332,25 @@
   logic [15:0] cm_slice_blocks;
   logic [15:0] cm_picture_slices;
   logic [8:0]  cm_fill_target;
-  logic        cross_core_rst_n;
 
-  // The config reset also clears the core side of its two crossings, so
-  // the core never copies a committed set that is being reset. Both inputs
-  // are low when that reset is released.
-  assign cross_core_rst_n = core_rst_n & cfg_rst_n;
-
-  sync_2ff u_sync_start_req (
-    .clk   (clk_core),
-    .rst_n (cross_core_rst_n),
-    .d     (start_req),
-    .q     (start_req_core)
+  // A config reset empties only the first stage of these synchronizers, so
+  // the core sees it at a clk_core edge, as the fall of start_req and
+  // pic_ack, and a request answered just before the reset is not taken.
+  // Both inputs are low when that reset is released.
+  sync_2ff_clear u_sync_start_req (
+    .clk     (clk_core),
+    .rst_n   (core_rst_n),
+    .clear_n (cfg_rst_n),
+    .d       (start_req),
+    .q       (start_req_core)
   );
 
-  sync_2ff u_sync_pic_ack (
-    .clk   (clk_core),
-    .rst_n (cross_core_rst_n),
-    .d     (pic_ack),
-    .q     (pic_ack_core)
+  sync_2ff_clear u_sync_pic_ack (
+    .clk     (clk_core),
+    .rst_n   (core_rst_n),
+    .clear_n (cfg_rst_n),
+    .d       (pic_ack),
+    .q       (pic_ack_core)
   );
 
   block_sequencer u_sequencer (
@@ -412,7 +412,7 @@
   error_request u_error (
     .clk         (clk_core),
     .rst_n       (core_rst_n),
-    .ack_rst_n   (cross_core_rst_n),
+    .ack_clear_n (cfg_rst_n),
     .group_index (group_index),
     .hdr_mode    (hdr_mode),
     .err_req     (err_req),
