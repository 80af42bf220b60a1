--- a/design.json
+++ b/design.json
@@ -1,21 +1,22 @@
 {
   "top": "vdcm_edec",
   "files": [
-    "build/eco/read_on_demand/src/rtl/clock_gate.sv",
-    "build/eco/read_on_demand/src/rtl/sync_2ff.sv",
-    "build/eco/read_on_demand/src/rtl/reset_sync.sv",
-    "build/eco/read_on_demand/src/rtl/sram_2p_256x32.sv",
-    "build/eco/read_on_demand/src/rtl/link_fifo.sv",
-    "build/eco/read_on_demand/src/rtl/ssm_demux.sv",
-    "build/eco/read_on_demand/src/rtl/substream_fifo.sv",
-    "build/eco/read_on_demand/src/rtl/bit_window.sv",
-    "build/eco/read_on_demand/src/rtl/header_lane.sv",
-    "build/eco/read_on_demand/src/rtl/component_lane.sv",
-    "build/eco/read_on_demand/src/rtl/block_sequencer.sv",
-    "build/eco/read_on_demand/src/rtl/error_request.sv",
-    "build/eco/read_on_demand/src/rtl/output_stage.sv",
-    "build/eco/read_on_demand/src/rtl/reg_port.sv",
-    "build/eco/read_on_demand/src/rtl/vdcm_edec.sv"
+    "build/eco/config_reset/src/rtl/clock_gate.sv",
+    "build/eco/config_reset/src/rtl/sync_2ff.sv",
+    "build/eco/config_reset/src/rtl/sync_2ff_clear.sv",
+    "build/eco/config_reset/src/rtl/reset_sync.sv",
+    "build/eco/config_reset/src/rtl/sram_2p_256x32.sv",
+    "build/eco/config_reset/src/rtl/link_fifo.sv",
+    "build/eco/config_reset/src/rtl/ssm_demux.sv",
+    "build/eco/config_reset/src/rtl/substream_fifo.sv",
+    "build/eco/config_reset/src/rtl/bit_window.sv",
+    "build/eco/config_reset/src/rtl/header_lane.sv",
+    "build/eco/config_reset/src/rtl/component_lane.sv",
+    "build/eco/config_reset/src/rtl/block_sequencer.sv",
+    "build/eco/config_reset/src/rtl/error_request.sv",
+    "build/eco/config_reset/src/rtl/output_stage.sv",
+    "build/eco/config_reset/src/rtl/reg_port.sv",
+    "build/eco/config_reset/src/rtl/vdcm_edec.sv"
   ],
   "inc": [],
   "clocks": [
@@ -87,7 +88,7 @@
   "flow": {
     "config": "flow/flow.mk",
     "sdc": [
-      "grade150/constraints/vdcm_edec_func.sdc"
+      "build/eco/config_reset/src/constraints/vdcm_edec_func.sdc"
     ]
   },
   "goal": {
