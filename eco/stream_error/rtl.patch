diff -ruN a/rtl/error_request.sv b/rtl/error_request.sv
--- a/rtl/error_request.sv
+++ b/rtl/error_request.sv
@@ -0,0 +1,65 @@
+module error_request (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       ack_rst_n,
+
+  input  logic [1:0] group_index,
+  input  logic [1:0] hdr_mode,
+
+  output logic       err_req,
+  input  logic       err_ack
+);
+
+  localparam logic [1:0] MODE_RESERVED = 2'd3;
+
+  // reserved header
+  // group_index leaves 0 only at the advance that parses a block header, so
+  // the header's mode code is in hdr_mode in the cycle after that advance
+  logic header_step;
+  logic reserved;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_step <= 1'b0;
+    end else begin
+      header_step <= group_index == 2'd0;
+    end
+  end
+
+  assign reserved = header_step & (group_index == 2'd1) & (hdr_mode == MODE_RESERVED);
+
+  // The acknowledge synchronizer is also cleared by a config reset, which
+  // clears the acknowledge itself, so that the request waiting for it is
+  // raised again and delivered after that reset.
+  logic err_ack_sync;
+
+  sync_2ff u_sync_err_ack (
+    .clk   (clk),
+    .rst_n (ack_rst_n),
+    .d     (err_ack),
+    .q     (err_ack_sync)
+  );
+
+  // request and pending event
+  // a header parsed while a handshake is in flight waits in err_pending and
+  // raises the request again once the acknowledge has fallen
+  logic err_pending;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      err_req     <= 1'b0;
+      err_pending <= 1'b0;
+    end else if (!err_req && !err_ack_sync) begin
+      err_req     <= reserved | err_pending;
+      err_pending <= 1'b0;
+    end else begin
+      if (err_req && err_ack_sync) begin
+        err_req <= 1'b0;
+      end
+      if (reserved) begin
+        err_pending <= 1'b1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -20,7 +20,10 @@
 
   input  logic        busy,
   input  logic        link_in_reset,
-  input  logic        core_in_reset
+  input  logic        core_in_reset,
+
+  input  logic        err_req,
+  output logic        err_ack
 );
 
   localparam logic [15:0] ADDR_ID             = 16'h0000;
@@ -30,8 +33,10 @@
   localparam logic [15:0] ADDR_COMMIT         = 16'h0010;
   localparam logic [15:0] ADDR_START          = 16'h0014;
   localparam logic [15:0] ADDR_STATUS         = 16'h0018;
+  localparam logic [15:0] ADDR_REVISION       = 16'h001C;
 
   localparam logic [31:0] BLOCK_ID            = 32'h45444543;
+  localparam logic [31:0] REVISION            = 32'h00000101;
   localparam logic [15:0] SLICE_BLOCKS_RESET   = 16'd16;
   localparam logic [15:0] PICTURE_SLICES_RESET = 16'd1;
   localparam logic [8:0]  FILL_TARGET_RESET    = 9'd16;
@@ -274,11 +279,48 @@
     end
   end
 
+  // stream error handshake
+  // A core or link reset clears the request synchronizer and the acknowledge
+  // with the request itself, so that no handshake restarts against a stale
+  // acknowledge. The flag is set from the second stage and err_ack one edge
+  // later, so that no logic reads the first stage.
+  logic request_reset_n;
+  logic err_req_sync;
+  logic stream_error;
+
+  assign request_reset_n = rst_n & core_reset_n;
+
+  sync_2ff u_sync_err_req (
+    .clk   (clk),
+    .rst_n (request_reset_n),
+    .d     (err_req),
+    .q     (err_req_sync)
+  );
+
+  always_ff @(posedge clk or negedge request_reset_n) begin
+    if (!request_reset_n) begin
+      err_ack <= 1'b0;
+    end else begin
+      err_ack <= err_req_sync;
+    end
+  end
+
+  // stream error flag, write 1 to clear; a set at the clearing edge wins
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stream_error <= 1'b0;
+    end else if (err_req_sync && !err_ack) begin
+      stream_error <= 1'b1;
+    end else if (write_status && cfg_wdata[5]) begin
+      stream_error <= 1'b0;
+    end
+  end
+
   // read data
   logic [31:0] read_value;
   logic [31:0] status;
 
-  assign status = {27'd0, link_reset_flag, busy_sync, 2'd0, committed};
+  assign status = {26'd0, stream_error, link_reset_flag, busy_sync, 2'd0, committed};
 
   always_comb begin
     case (cfg_addr)
@@ -287,6 +329,7 @@
       ADDR_PICTURE_SLICES: read_value = {16'd0, picture_slices};
       ADDR_FILL_TARGET:    read_value = {23'd0, fill_target};
       ADDR_STATUS:         read_value = status;
+      ADDR_REVISION:       read_value = REVISION;
       default:             read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/vdcm_edec.sv b/rtl/vdcm_edec.sv
--- a/rtl/vdcm_edec.sv
+++ b/rtl/vdcm_edec.sv
@@ -405,6 +405,20 @@
     .out_ready     (out_ready)
   );
 
+  // stream error request
+  logic err_req;
+  logic err_ack;
+
+  error_request u_error (
+    .clk         (clk_core),
+    .rst_n       (core_rst_n),
+    .ack_rst_n   (cross_core_rst_n),
+    .group_index (group_index),
+    .hdr_mode    (hdr_mode),
+    .err_req     (err_req),
+    .err_ack     (err_ack)
+  );
+
   // register file
   logic link_in_reset;
   logic core_in_reset;
@@ -431,7 +445,9 @@
     .cm_fill_target    (cm_fill_target),
     .busy              (busy),
     .link_in_reset     (link_in_reset),
-    .core_in_reset     (core_in_reset)
+    .core_in_reset     (core_in_reset),
+    .err_req           (err_req),
+    .err_ack           (err_ack)
   );
 
 `ifndef SYNTHESIS
