--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "vdcm_edec",
   "files": [
-    "build/eco/config_reset/src/rtl/clock_gate.sv",
-    "build/eco/config_reset/src/rtl/sync_2ff.sv",
-    "build/eco/config_reset/src/rtl/sync_2ff_clear.sv",
-    "build/eco/config_reset/src/rtl/reset_sync.sv",
-    "build/eco/config_reset/src/rtl/sram_2p_256x32.sv",
-    "build/eco/config_reset/src/rtl/link_fifo.sv",
-    "build/eco/config_reset/src/rtl/ssm_demux.sv",
-    "build/eco/config_reset/src/rtl/substream_fifo.sv",
-    "build/eco/config_reset/src/rtl/bit_window.sv",
-    "build/eco/config_reset/src/rtl/header_lane.sv",
-    "build/eco/config_reset/src/rtl/component_lane.sv",
-    "build/eco/config_reset/src/rtl/block_sequencer.sv",
-    "build/eco/config_reset/src/rtl/error_request.sv",
-    "build/eco/config_reset/src/rtl/output_stage.sv",
-    "build/eco/config_reset/src/rtl/reg_port.sv",
-    "build/eco/config_reset/src/rtl/vdcm_edec.sv"
+    "build/eco/reset_crossing/src/rtl/clock_gate.sv",
+    "build/eco/reset_crossing/src/rtl/sync_2ff.sv",
+    "build/eco/reset_crossing/src/rtl/sync_2ff_clear.sv",
+    "build/eco/reset_crossing/src/rtl/reset_sync.sv",
+    "build/eco/reset_crossing/src/rtl/sram_2p_256x32.sv",
+    "build/eco/reset_crossing/src/rtl/link_fifo.sv",
+    "build/eco/reset_crossing/src/rtl/ssm_demux.sv",
+    "build/eco/reset_crossing/src/rtl/substream_fifo.sv",
+    "build/eco/reset_crossing/src/rtl/bit_window.sv",
+    "build/eco/reset_crossing/src/rtl/header_lane.sv",
+    "build/eco/reset_crossing/src/rtl/component_lane.sv",
+    "build/eco/reset_crossing/src/rtl/block_sequencer.sv",
+    "build/eco/reset_crossing/src/rtl/error_request.sv",
+    "build/eco/reset_crossing/src/rtl/output_stage.sv",
+    "build/eco/reset_crossing/src/rtl/reg_port.sv",
+    "build/eco/reset_crossing/src/rtl/vdcm_edec.sv"
   ],
   "inc": [],
   "clocks": [
@@ -88,7 +88,7 @@
   "flow": {
     "config": "flow/flow.mk",
     "sdc": [
-      "build/eco/config_reset/src/constraints/vdcm_edec_func.sdc"
+      "build/eco/reset_crossing/src/constraints/vdcm_edec_func.sdc"
     ]
   },
   "goal": {
