# crossings
# every crossing is bounded by one period of the clock that captures it and has no hold check
set core_period [get_property [get_clocks clk_core] period]
set link_period [get_property [get_clocks clk_link] period]
set cfg_period [get_property [get_clocks clk_cfg] period]

# link FIFO pointers
# a Gray pointer changes one bit per write or read, so a bound under the period at which it
# changes also keeps the skew between its bits under one step. the write pointer changes at
# the link clock and is captured at the faster core clock. the read pointer changes at the
# core clock and is captured at the slower link clock, so it takes the shorter core period
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_link_fifo.wr_gray*] -to [get_pins u_link_fifo.u_sync_wr_gray.sync_q1*/D]
set_false_path -hold -from [get_cells u_link_fifo.wr_gray*] -to [get_pins u_link_fifo.u_sync_wr_gray.sync_q1*/D]
set_max_delay [expr {min($core_period, $link_period)}] -ignore_clock_latency -from [get_cells u_link_fifo.rd_gray*] -to [get_pins u_link_fifo.u_sync_rd_gray.sync_q1*/D]
set_false_path -hold -from [get_cells u_link_fifo.rd_gray*] -to [get_pins u_link_fifo.u_sync_rd_gray.sync_q1*/D]

# single-bit handshakes and status enter through the first stage of a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_pins {u_sync_start_req.sync_q1*/D u_sync_pic_ack.sync_q1*/D}]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_pins {u_sync_start_req.sync_q1*/D u_sync_pic_ack.sync_q1*/D}]
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_regs.u_sync_pic_req.sync_q1*/D u_regs.u_sync_start_ack.sync_q1*/D u_regs.u_sync_busy.sync_q1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_regs.u_sync_pic_req.sync_q1*/D u_regs.u_sync_start_ack.sync_q1*/D u_regs.u_sync_busy.sync_q1*/D}]

# the stream error handshake runs about 1 mm between the east region and the south band
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_regs.u_sync_err_req.sync_q1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_regs.u_sync_err_req.sync_q1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_pins u_error.u_sync_err_ack.sync_q1*/D]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_pins u_error.u_sync_err_ack.sync_q1*/D]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_link_fifo.u_sync_started.sync_q1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_link_fifo.u_sync_started.sync_q1*/D]

# link FIFO entries are read only after the write pointer has crossed, at least two core cycles after the write
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_link_fifo.g_entry*.word*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_link_fifo.g_entry*.word*] -to [get_clocks clk_core]

# the committed set is held still from the core's request until its acknowledge has crossed back
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_regs.cm_*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_regs.cm_*] -to [get_clocks clk_core]

# the config reset also clears the core side of both handshakes. their inputs are low when it is
# released, so the synchronizers cannot go metastable and only a bound is kept
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_rst_cfg.sync_q2*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_rst_cfg.sync_q2*] -to [get_clocks clk_core]
