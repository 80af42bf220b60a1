source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/backend.tcl
read_corner_checkpoint
read_constraints
set block [ord::get_db_block]

# parasitics
# sign-off's SPEF of each corner when both are given, else an extraction
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    read_spef -corner slow [glob $spef_dir/*slow*.spef]
    read_spef -corner fast [glob $spef_dir/*fast*.spef]
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $stage_output/before.spef
    read_spef $stage_output/before.spef
}
report_corner_timing "before the ECO"

# cells and connections before the edits
proc cell_state {inst} {
    set terms {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend terms [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $terms]
}
remove_fillers
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [cell_state $inst]
}

# edits
# a list of edits, when given, runs first; timing repair then mends what is left
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
# repair runs only where an end misses, so a layout that meets timing keeps
# its cells and wires
set hold_margin 0.05
repair_design
if {[worst_setup_slack] < 0} {
    repair_timing -setup
}
if {[worst_hold_slack] < 0} {
    repair_timing -hold -hold_margin $hold_margin
}
pad_wide_cells
detailed_placement
check_placement -verbose -report_file_name $stage_output/check_placement.json

# nets of new, moved, resized or reconnected cells lose their wires, so the
# router connects them afresh; removed cells take their wires along
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [cell_state $inst]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed cells changed, [llength $touched] nets routed again"
keep_trunk_layers
global_route -end_incremental

# routing and fill
detailed_route -output_drc $stage_output/route_drc.rpt -droute_end_iter 64 -droute_time_limit 1800
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
check_antennas -report_file $stage_output/antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $stage_output/check_placement.json
write_checkpoint eco
if {$violations > 0} {
    error "the detailed router left $violations violations"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_output/eco.spef
read_spef $stage_output/eco.spef
report_corner_timing "after the ECO"
