source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/backend.tcl

# one corner a session, since a view written with several corners loaded takes
# the slow corner's delays
set corner $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
read_db $::env(STAGE_INPUT)

# parasitics
# the kit's extraction rules are nominal, and the views take them at every
# corner; sign-off scales the capacitance by 1.12 and 0.88 at the slow and
# fast corners, so these views are a little optimistic at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_output/vdcm_edec_$corner.spef
read_spef $stage_output/vdcm_edec_$corner.spef

# timing model
# the constraints without the ports' driving cells, which the model would
# otherwise count into every arc
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name vdcm_edec_$corner $stage_output/vdcm_edec_$corner.lib

# netlist, once
if {$corner eq "slow"} {
    write_verilog $stage_output/vdcm_edec.v
}
