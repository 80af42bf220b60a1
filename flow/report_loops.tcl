source [file dirname [info script]]/setup.tcl
read_checkpoint
read_sdc $::env(DESIGN_SDC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# lane loops
# each window's registers through its lane back into the window, the
# component loops on lanes 1 to 3 and the header loop on lane 0
foreach window {u_window0 u_window1 u_window2 u_window3} {
    set registers [get_cells $window.*]
    puts "loop $window"
    report_checks -path_delay max -from $registers -to $registers -format end
    report_checks -path_delay max -from $registers -to $registers -fields {fanout} -digits 3
}
