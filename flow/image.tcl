# runs in openroad, which reads the layout only as DEF
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -width 1600 $::env(IMAGE_PNG)
