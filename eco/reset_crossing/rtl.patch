--- a/rtl/block_sequencer.sv
+++ b/rtl/block_sequencer.sv
@@ -74,16 +74,16 @@
       slice_end   <= 1'b0;
       flush       <= 1'b0;
 
-      if (start_ack && !start_req) begin
-        start_ack <= 1'b0;
-      end
+      // The acknowledge follows the request in every state, so that a start
+      // request raised while the core decodes is answered as well. A config
+      // reset can raise one after the core has taken its START.
+      start_ack <= start_req;
 
       case (state)
         IDLE: begin
           if (start_req && !start_ack) begin
-            start_ack <= 1'b1;
-            busy      <= 1'b1;
-            state     <= PICTURE_WAIT;
+            busy  <= 1'b1;
+            state <= PICTURE_WAIT;
           end
         end
 
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -66,20 +66,21 @@
     .q     (start_ack_sync)
   );
 
-  // The core or link reset clears BUSY, and only it clears this synchronizer.
-  // A config reset leaves it running, so that a START write carried over a
-  // config reset still sees a decoding core as BUSY and is not raised as a
-  // request that the core would never take.
-  sync_2ff u_sync_busy (
-    .clk   (clk),
-    .rst_n (core_reset_n),
-    .d     (busy),
-    .q     (busy_sync)
+  // A core or link reset empties only the first stage of the BUSY
+  // synchronizer, so BUSY falls for every reader at a clk edge. Its second
+  // stage has no reset, since a config reset must leave BUSY as it is.
+  sync_2ff_clear u_sync_busy (
+    .clk     (clk),
+    .rst_n   (1'b1),
+    .clear_n (core_reset_n),
+    .d       (busy),
+    .q       (busy_sync)
   );
 
   // The link reset clears this synchronizer asynchronously and its release
   // is retimed to clk, so a reset pulse shorter than a clk period still sets
-  // LINK_RESET.
+  // LINK_RESET. Its one reader is the flag, which is set at the edge of the
+  // fall or at the next one.
   assign link_reset_n = ~link_in_reset;
 
   sync_2ff u_sync_link_reset (
@@ -89,9 +90,12 @@
     .q     (link_ready_sync)
   );
 
-  // A core or link reset clears this synchronizer asynchronously, so that a
-  // start request is withdrawn at once and raised again only after both
-  // resets have ended.
+  // A core or link reset clears this synchronizer asynchronously, so that no
+  // START is acknowledged at an edge after the reset has begun. Its readers
+  // are cfg_ack and start_req, and either may see the fall one edge before
+  // the other: the write is then acknowledged as taken before the reset or
+  // waits, and the request is withdrawn or raised for one edge, in which the
+  // core is in reset, and withdrawn at the next.
   assign core_reset_n = ~core_in_reset;
 
   sync_2ff u_sync_core_reset (
@@ -279,10 +283,12 @@
   end
 
   // stream error handshake
-  // A core or link reset clears the request synchronizer and the acknowledge
-  // with the request itself, so that no handshake restarts against a stale
-  // acknowledge. The flag is set from the second stage and err_ack one edge
-  // later, so that no logic reads the first stage.
+  // A core or link reset clears the request synchronizer with the request
+  // itself, but not err_ack, which follows the second stage one edge later.
+  // The flag is set while the second stage is high and err_ack low, so a
+  // reset can end a handshake but never set the flag again for one whose
+  // flag was already set, whichever of the flag and err_ack sees the second
+  // stage fall first. No logic reads the first stage.
   logic request_reset_n;
   logic err_req_sync;
   logic stream_error;
@@ -296,8 +302,8 @@
     .q     (err_req_sync)
   );
 
-  always_ff @(posedge clk or negedge request_reset_n) begin
-    if (!request_reset_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       err_ack <= 1'b0;
     end else begin
       err_ack <= err_req_sync;
