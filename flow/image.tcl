# runs in openroad, which reads the layout only as DEF
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)]} {
    set sram_master $::env(SRAM_MASTER)
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(IMAGE_DEF)

# view
# set_display_controls needs the GUI, so the controls go to save_image itself.
# cells show as placement density, which stays readable at any width, and
# Metal2 and Metal3 carry the pins and the keep-out's obstructions.
set view {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
        set shown [expr {[$layer getName] in {Metal2 Metal3}}]
        lappend view -display_option [list "Layers/[$layer getName]" $shown]
    }
}
lappend view -display_option [list "Misc/Instances/Names" false]
lappend view -display_option [list "Heat Maps/Placement Density" true]

# picture area
# the die with a margin for the pins. given only a width, save_image sizes
# the scene itself and rounds the picture a pixel short.
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set margin 40.0
set area [list -$margin -$margin \
    [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
save_image -area $area -width $width {*}$view $::env(IMAGE_PNG)
