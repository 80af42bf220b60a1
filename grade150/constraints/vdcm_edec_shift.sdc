create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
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
# scan_en selects the scan inputs of the flops and holds every clock gate open while the chains shift
set_case_analysis 1 [get_ports scan_en]
# scan_mode takes the resets from the ports, past their synchronizers
set_case_analysis 1 [get_ports scan_mode]
# resets stay inactive for the whole shift, so no flop is cleared under the chains
set_case_analysis 1 [get_ports {rst_core_n rst_link_n rst_cfg_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode rst_core_n rst_link_n rst_cfg_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {link_data* link_valid}]
set_load 0.010 [get_ports link_ready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports out_ready]
set_load 0.010 [get_ports {out_data* out_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_load 0.020 [get_ports {cfg_rdata* cfg_ack}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in*]
set_load 0.010 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set link_clock [at_mean_arrival clk_link]
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# scan ports
# chains 0 to 5 are clocked by clk_core, chain 6 by clk_link and chain 7 by clk_cfg.
# the tester drives and strobes them on the south edge beside the register port at the
# same 25 MHz, so they take the register port's 18 ns budget each way
set_input_delay {*}$core_clock -max 18.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_clock -max 18.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$link_clock -max 18.0 [get_ports {scan_in[6]}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$link_clock -max 18.0 [get_ports {scan_out[6]}]
set_output_delay {*}$link_clock -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$cfg_clock -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]

# functional ports
# they only follow the shifting flops here; the functional budgets keep them timed
set_input_delay {*}$link_clock -max 4.2 [get_ports {link_data* link_valid}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {link_data* link_valid}]
set_output_delay {*}$link_clock -max 4.2 [get_ports link_ready]
set_output_delay {*}$link_clock -min 0.0 [get_ports link_ready]
set_input_delay {*}$core_clock -max 3.9 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 3.9 [get_ports {out_data* out_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {out_data* out_valid}]
set_input_delay {*}$cfg_clock -max 18.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_clock -max 18.0 [get_ports {cfg_rdata* cfg_ack}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {cfg_rdata* cfg_ack}]

source [file join [file dirname [info script]] vdcm_edec_crossings.sdc]
