--- a/constraints/vdcm_edec_crossings.sdc
+++ b/constraints/vdcm_edec_crossings.sdc
@@ -32,11 +32,12 @@
 set_max_delay $core_period -ignore_clock_latency -from [get_cells u_link_fifo.g_entry*.word*] -to [get_clocks clk_core]
 set_false_path -hold -from [get_cells u_link_fifo.g_entry*.word*] -to [get_clocks clk_core]
 
-# the committed set is held still from the core's request until its acknowledge has crossed back
+# the committed set is held still from the core's request until its acknowledge has crossed back,
+# and no reset clears it
 set_max_delay $core_period -ignore_clock_latency -from [get_cells u_regs.cm_*] -to [get_clocks clk_core]
 set_false_path -hold -from [get_cells u_regs.cm_*] -to [get_clocks clk_core]
 
-# the config reset also clears the core side of both handshakes. their inputs are low when it is
-# released, so the synchronizers cannot go metastable and only a bound is kept
+# the config reset also empties the first stage of the core's handshake synchronizers. their inputs
+# are low when it is released, so the stages cannot go metastable and only a bound is kept
 set_max_delay $core_period -ignore_clock_latency -from [get_cells u_rst_cfg.sync_q2*] -to [get_clocks clk_core]
 set_false_path -hold -from [get_cells u_rst_cfg.sync_q2*] -to [get_clocks clk_core]
