# runs in openroad, which reads the layout only as DEF
# the extraction takes its via resistances from the technology LEF. the routed
# database holds a tenth of them, and its own extraction gave 2% more
# capacitance than the sign-off run's, so the views are extracted here
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)]} {
    set sram_master $::env(SRAM_MASTER)
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(VIEW_DEF)

# parasitics
# the kit's extraction rules are nominal. the capacitance is scaled by 1.12 at
# the slow corner and 0.88 at the fast one, the spread of the kit's maximum and
# minimum rule sets, as sign-off does. resistance stays nominal
set corner $::env(VIEW_CORNER)
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $::env(STAGE_OUTPUT)/vdcm_edec_$corner.spef
