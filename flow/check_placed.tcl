source [file dirname [info script]]/setup.tcl
read_checkpoint

# constraints
# every warning of the SDC reader is fatal here: a name that matches nothing
# is a constraint that silently does nothing
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement
set setup_report $stage_output/check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
set report_file [open $setup_report]
set setup_lines [split [string trim [read $report_file]] "\n"]
close $report_file
set unconstrained [llength [lsearch -all -inline -not $setup_lines {}]]
puts "check_setup findings: $unconstrained"
foreach line [lrange $setup_lines 0 20] {
    puts "  $line"
}

# macros
# each SRAM fixed, inside the core, on the manufacturing grid and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults 0
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "macro fault: $name is [$inst getPlacementStatus]"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro fault: $name lies outside the core"
        incr macro_faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "macro fault: $name is off the manufacturing grid"
        incr macro_faults
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            puts "macro fault: $name overlaps $other_name"
            incr macro_faults
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros: [llength $boxes], faults: $macro_faults"

# supplies
# every supply pin of every instance on VDD or VSS, and each net in one piece
set supply_faults 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            puts "supply fault: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            incr supply_faults
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        puts "supply fault: $net: $result"
        incr supply_faults
    }
}
puts "supply faults: $supply_faults"


# netlist of the placed design, for the equivalence check
write_verilog $stage_output/vdcm_edec_placed.v

if {$unconstrained > 0 || $macro_faults > 0 || $supply_faults > 0} {
    puts "FLOW CHECK FAIL"
    exit 1
}
puts "FLOW CHECK PASS"
