source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/backend.tcl
set_thread_count 4

# one corner a session, since a view written with several corners loaded takes
# the slow corner's delays
set corner $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
read_db $::env(STAGE_INPUT)

# parasitics
# extracted from the DEF in a session of their own, with the capacitance of the
# corner as sign-off takes it
read_spef $stage_output/vdcm_edec_$corner.spef

# timing model
# the corner's hand-off constraints without the ports' driving cells, which the
# model would otherwise count into every arc
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name vdcm_edec_$corner $stage_output/vdcm_edec_$corner.lib

# netlist, once
if {$corner eq "slow"} {
    write_verilog $stage_output/vdcm_edec.v
}
