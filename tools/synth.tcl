lassign $argv out_dir window_bits
set_thread_count 8

# libraries, slow corner
# the first Liberty sets the units, so the SRAM view comes last
# SYNTH_SRAM names the grade's macro
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram [expr {[info exists ::env(SYNTH_SRAM)] ? $::env(SYNTH_SRAM) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# wires from the technology instead of the wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# barred cells
# scan flops are swapped in after the floorplan and delay cells come with hold repair
set_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
# the library bars sg13g2_slgcp_1, which the clock_gate wrapper instantiates
unset_dont_use sg13g2_slgcp_1

# registers
# registers keep their source names and polarity so that the RTL check pairs them.
# constant and duplicate registers stay, which costs a few percent of cells
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
# SYNTH_DESIGN_FILE and SYNTH_SDC name a patched copy's design file and constraints
set design_file [expr {[info exists ::env(SYNTH_DESIGN_FILE)] ? $::env(SYNTH_DESIGN_FILE) : "design.json"}]
set json [open $design_file]
set design [read $json]
close $json
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set sources [regexp -all -inline {[^",\s]+} $file_list]
if {$window_bits ne ""} {
    read_rtl -top $top -parameter WINDOW_BITS=$window_bits {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

# constraints
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/vdcm_edec_func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# synthesis aims 5% past the late derate of the layout, because wires and
# repair after placement take a share of the period that the estimate misses
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 -digits 3 > $out_dir/paths.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_memories > $out_dir/memories.rpt

write_netlist $out_dir/vdcm_edec.v
write_register_record $out_dir/registers.tsv
