create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name clk_link -period 8.333 [get_ports clk_link]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_link clk_cfg}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en and scan_mode are tied low by the chip in functional use, so shift paths,
# the clock gate test enables and the reset synchronizer bypass are not timed in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {link_data* link_valid}]
set_load 0.010 [get_ports link_ready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports out_ready]
set_load 0.010 [get_ports {out_data* out_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_load 0.020 [get_ports {cfg_rdata* cfg_ack}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in*]
set_load 0.010 [get_ports scan_out*]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_link_n rst_cfg_n}]

source /opt/signoff/sdc.tcl

# link input on clk_link
set link_clock [at_mean_arrival clk_link]
set_input_delay {*}$link_clock -max 4.2 [get_ports {link_data* link_valid}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {link_data* link_valid}]
set_output_delay {*}$link_clock -max 4.2 [get_ports link_ready]
set_output_delay {*}$link_clock -min 0.0 [get_ports link_ready]

# output on clk_core
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 3.9 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 3.9 [get_ports {out_data* out_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {out_data* out_valid}]

# register port on clk_cfg
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -max 18.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_clock -max 18.0 [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {cfg_rdata* cfg_ack}]

# scan ports
# chains 0 to 5 are clocked by clk_core, chain 6 by clk_link and chain 7 by clk_cfg.
# nothing reads them in this mode, so each pair gets a nominal 1 ns against its own clock
set_input_delay {*}$core_clock -max 1.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_clock -max 1.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$link_clock -max 1.0 [get_ports {scan_in[6]}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$link_clock -max 1.0 [get_ports {scan_out[6]}]
set_output_delay {*}$link_clock -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$cfg_clock -max 1.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max 1.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
# each reset is asserted asynchronously and released through a synchronizer in its own domain,
# so the paths from the ports keep a bound of one period of the clock that captures them and no
# removal check
set reset_ports [get_ports {rst_core_n rst_link_n rst_cfg_n}]
foreach clock {clk_core clk_link clk_cfg} {
    set_max_delay [get_property [get_clocks $clock] period] -ignore_clock_latency -from $reset_ports -to [get_clocks $clock]
}
set_false_path -hold -from $reset_ports

source [file join [file dirname [info script]] vdcm_edec_crossings.sdc]
