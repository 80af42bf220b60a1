--- a/design.json
+++ b/design.json
@@ -1,20 +1,21 @@
 {
   "top": "vdcm_edec",
   "files": [
-    "rtl/clock_gate.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_2p_512x32.sv",
-    "rtl/link_fifo.sv",
-    "rtl/ssm_demux.sv",
-    "rtl/substream_fifo.sv",
-    "rtl/bit_window.sv",
-    "rtl/header_lane.sv",
-    "rtl/component_lane.sv",
-    "rtl/block_sequencer.sv",
-    "rtl/output_stage.sv",
-    "rtl/reg_port.sv",
-    "rtl/vdcm_edec.sv"
+    "build/eco/stream_error/src/rtl/clock_gate.sv",
+    "build/eco/stream_error/src/rtl/sync_2ff.sv",
+    "build/eco/stream_error/src/rtl/reset_sync.sv",
+    "build/eco/stream_error/src/rtl/sram_2p_512x32.sv",
+    "build/eco/stream_error/src/rtl/link_fifo.sv",
+    "build/eco/stream_error/src/rtl/ssm_demux.sv",
+    "build/eco/stream_error/src/rtl/substream_fifo.sv",
+    "build/eco/stream_error/src/rtl/bit_window.sv",
+    "build/eco/stream_error/src/rtl/header_lane.sv",
+    "build/eco/stream_error/src/rtl/component_lane.sv",
+    "build/eco/stream_error/src/rtl/block_sequencer.sv",
+    "build/eco/stream_error/src/rtl/error_request.sv",
+    "build/eco/stream_error/src/rtl/output_stage.sv",
+    "build/eco/stream_error/src/rtl/reg_port.sv",
+    "build/eco/stream_error/src/rtl/vdcm_edec.sv"
   ],
   "inc": [],
   "clocks": [
@@ -29,9 +30,9 @@
   ],
   "bench": {
     "top": "vdcm_edec_tb",
-    "files": ["tb/vdcm_edec_tb.sv"],
+    "files": ["build/eco/stream_error/src/tb/vdcm_edec_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["tests/cases", "build/eco/stream_error/cases"],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=stalls", "+test=dense", "+test=biggroups", "+test=skipped",
                  "+test=headers", "+test=resets", "+test=registers", "+test=fill",
@@ -41,7 +42,7 @@
   "model": "model/edec_model.py",
   "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
   "platform": "ihp-sg13g2",
-  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/vdcm_edec_func.sdc"]},
+  "flow": {"config": "flow/flow.mk", "sdc": ["build/eco/stream_error/src/constraints/vdcm_edec_func.sdc"]},
   "goal": {"figure": "bench_cycles_per_block", "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
