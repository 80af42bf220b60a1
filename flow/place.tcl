source [file dirname [info script]]/setup.tcl
read_checkpoint
read_sdc $::env(DESIGN_SDC)

# wire estimate
# derates, uncertainty and ideal clocks come from the SDC alone
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5

# SRAM read data
# a build that sets KEEP_READ_DATA keeps repair off the read data nets, so
# that every read data pin reaches its register's input alone. on the 150 MHz
# grade timing-driven placement had buffered up to ten of them, and the clock
# tree stage's repair left two.
if {[info exists ::env(KEEP_READ_DATA)] && $::env(KEEP_READ_DATA) ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# port buffers
# every switching port gets a buffer of its own, so that no register drives
# the wire to a pin. clocks and the constant scan controls are left out.
buffer_ports

# global placement
# a build may set its own density through PLACE_DENSITY
set density 0.60
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
    set density $::env(PLACE_DENSITY)
}
pad_wide_cells
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement
write_checkpoint place_global

# electrical repair and legalization
repair_design
pad_wide_cells
detailed_placement
# an illegal placement stops the stage before it writes its checkpoint. the
# report file gives each fault with its box.
check_placement -verbose -report_file_name $stage_output/check_placement.json
estimate_parasitics -placement

# slow-corner timing with ideal clocks
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -format end
report_tns
report_wns
report_design_area

write_checkpoint place
