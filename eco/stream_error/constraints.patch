diff -ruN a/constraints/vdcm_edec_crossings.sdc b/constraints/vdcm_edec_crossings.sdc
--- a/constraints/vdcm_edec_crossings.sdc
+++ b/constraints/vdcm_edec_crossings.sdc
@@ -11,6 +11,12 @@
 set_false_path -hold -from [get_clocks clk_cfg] -to [get_pins {u_sync_start_req.sync_q1*/D u_sync_pic_ack.sync_q1*/D}]
 set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_regs.u_sync_pic_req.sync_q1*/D u_regs.u_sync_start_ack.sync_q1*/D u_regs.u_sync_busy.sync_q1*/D}]
 set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_regs.u_sync_pic_req.sync_q1*/D u_regs.u_sync_start_ack.sync_q1*/D u_regs.u_sync_busy.sync_q1*/D}]
+
+# the stream error handshake runs about 1 mm between the east region and the south band
+set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_regs.u_sync_err_req.sync_q1*/D]
+set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_regs.u_sync_err_req.sync_q1*/D]
+set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_pins u_error.u_sync_err_ack.sync_q1*/D]
+set_false_path -hold -from [get_clocks clk_cfg] -to [get_pins u_error.u_sync_err_ack.sync_q1*/D]
 set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_link_fifo.u_sync_started.sync_q1*/D]
 set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_link_fifo.u_sync_started.sync_q1*/D]
 
