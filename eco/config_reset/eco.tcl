# release 1.4: the config reset kept from running core logic, an ECO on the
# routed release 1.3 layout. the second stages of the core-side handshake
# synchronizers take the core reset alone, the committed set loses its reset
# and its clock gate opens on a commit alone; then repair that moves no cell,
# incremental routing and refill
set flow_dir [file normalize [file join [file dirname [info script]] ../../flow]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
source $flow_dir/trunk_access.tcl
read_corner_checkpoint

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $stage_output/eco_report.txt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# start state
remove_fillers
global_route -start_incremental
array set start_state {}
array set start_status {}
array set start_dont_touch {}
foreach inst [$block getInsts] {
    set start_state([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    set start_status([$inst getName]) [$inst getPlacementStatus]
    set start_dont_touch([$inst getName]) [$inst isDoNotTouch]
}
array set start_net {}
foreach net [$block getNets] {
    set start_net([$net getName]) [$net isDoNotTouch]
}
note "start: [array size start_state] cells without filler, [array size start_net] nets"

# registers by their source names, without escapes and the synthesis suffix
array set register {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    regsub -all {\\} [$inst getName] {} name
    regsub {\$.*$} $name {} name
    set register($name) $inst
}
proc register_inst {name} {
    if {![info exists ::register($name)]} {
        error "no register $name in the start layout"
    }
    return $::register($name)
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc um {value} {
    return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# signal roots
# repair strings buffers, delay cells and inverter pairs on long nets; a
# net's root is the first net back that another cell drives, and its parity
# counts the inverters on the way
proc polar_root {net} {
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [pin_net $driver A]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set net [pin_net $driver A]
            set parity [expr {1 - $parity}]
        } else {
            break
        }
    }
    return [list $net $parity]
}
proc polar_copies {net} {
    set copies [list [list $net 0]]
    set seen [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        lassign [lindex $copies $index] current parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set next [[$inst findITerm X] getNet]
                set next_parity $parity
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set next [[$inst findITerm Y] getNet]
                set next_parity [expr {1 - $parity}]
            } else {
                continue
            }
            if {$next ne "NULL" && [lsearch -exact $seen $next] < 0} {
                lappend seen $next
                lappend copies [list $next $next_parity]
            }
        }
    }
    return $copies
}
# the register that a reset net comes from in functional mode, with the
# parity of the way; a reset passes the scan mode's bypass multiplexer on its
# functional input
proc reset_source {net} {
    lassign [polar_root $net] root parity
    set driver [net_driver $root]
    if {$driver ne "" && [regexp {^sg13g2_mux2_} [[$driver getMaster] getName]]
        && [[pin_net $driver S] getName] eq "scan_mode"} {
        lassign [polar_root [pin_net $driver A0]] root bypass_parity
        set parity [expr {$parity ^ $bypass_parity}]
        set driver [net_driver $root]
    }
    if {$driver eq ""} {
        return [list "" $parity]
    }
    regsub -all {\\} [$driver getName] {} name
    regsub {\$.*$} $name {} name
    return [list $name $parity]
}

set fanout_limit 8
set new_cells {}
set removed_cells {}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}
proc add_cell {master name place connections} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} {
        error "cell $name exists already"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
    }
    lassign $place x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}
proc remove_cell {inst} {
    lappend ::removed_cells [$inst getName]
    odb::dbInst_destroy $inst
}
# nets whose pins change lose their wires later
set changed_nets {}
proc mark_changed {net} {
    if {$net ne "NULL" && [lsearch -exact $::changed_nets $net] < 0} {
        lappend ::changed_nets $net
    }
}
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    mark_changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark_changed $net
}

# core-side synchronizers
# the three synchronizers share one reset net, the AND of the core and config
# resets. their first stages keep it; their second stages move to a new buffer
# from the AND's core reset input, so that they take the core reset alone
set first_stages {}
set second_stages {}
foreach name {u_sync_start_req u_sync_pic_ack u_error.u_sync_err_ack} {
    lappend first_stages [register_inst $name.sync_q1]
    lappend second_stages [register_inst $name.sync_q2]
}
set sync_reset [pin_net [lindex $first_stages 0] RESET_B]
foreach flop [concat $first_stages $second_stages] {
    if {[pin_net $flop RESET_B] ne $sync_reset} {
        error "[$flop getName] does not share the synchronizers' reset net [$sync_reset getName]"
    }
}
if {[sink_count $sync_reset] != 6} {
    error "the synchronizers' reset net [$sync_reset getName] has [sink_count $sync_reset] loads"
}
set reset_and [net_driver $sync_reset]
if {$reset_and eq "" || ![regexp {^sg13g2_and2_} [[$reset_and getMaster] getName]]} {
    error "the synchronizers' reset net [$sync_reset getName] is not driven by an AND gate"
}
set core_input ""
set cfg_input ""
foreach pin {A B} {
    set net [pin_net $reset_and $pin]
    lassign [reset_source $net] source parity
    if {$source eq "u_rst_core.sync_q2" && $parity == 0} {
        set core_input $net
    } elseif {$source eq "u_rst_cfg.sync_q2" && $parity == 0} {
        set cfg_input $net
    } else {
        error "[$reset_and getName]/$pin comes from '$source' with parity $parity"
    }
}
if {$core_input eq "" || $cfg_input eq ""} {
    error "[$reset_and getName] does not take one core and one config reset"
}
if {[sink_count $core_input] >= $fanout_limit} {
    error "the core reset net [$core_input getName] has no room for a buffer"
}
note "synchronizers: [$reset_and getName] drives [$sync_reset getName] from [$core_input getName] (core reset) and [$cfg_input getName] (config reset)"
set place [inst_center [lindex $second_stages 0]]
set second_reset [new_net eco_sync_core_reset]
add_cell sg13g2_buf_1 eco_sync_core_reset_buffer $place [list A $core_input X $second_reset]
mark_changed $core_input
foreach flop $second_stages {
    reconnect $flop RESET_B $second_reset
}
note "  second stages on eco_sync_core_reset from eco_sync_core_reset_buffer on [$core_input getName]; first stages stay on [$sync_reset getName]"

# committed set
# its registers keep their reset pins, tied high in groups of up to seven
# neighbours
set committed {}
foreach name [lsort [array names register u_regs.cm_*]] {
    set flop $register($name)
    lassign [reset_source [pin_net $flop RESET_B]] source parity
    if {$source ne "u_rst_cfg.sync_q2" || $parity != 0} {
        error "$name is reset from '$source' with parity $parity"
    }
    lappend committed $flop
}
if {[llength $committed] != 41} {
    error "[llength $committed] committed set registers, 41 expected"
}
set group_size 7
set left $committed
set group 0
while {[llength $left]} {
    set seed [lindex $left 0]
    lassign [inst_center $seed] seed_x seed_y
    set ranked {}
    foreach flop $left {
        lassign [inst_center $flop] x y
        lappend ranked [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $flop]
    }
    set members {}
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$group_size - 1}]] {
        lappend members [lindex $entry 1]
    }
    set sum_x 0
    set sum_y 0
    foreach flop $members {
        lassign [inst_center $flop] x y
        incr sum_x $x
        incr sum_y $y
        set left [lsearch -all -inline -not -exact $left $flop]
    }
    set center [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set tie_net [new_net u_regs.eco_committed_high$group]
    add_cell sg13g2_tiehi u_regs.eco_committed_tie$group $center [list L_HI $tie_net]
    foreach flop $members {
        reconnect $flop RESET_B $tie_net
    }
    note [format "committed set: tie %d at (%.1f, %.1f) um to %d registers" $group \
        [um [lindex $center 0]] [um [lindex $center 1]] [llength $members]]
    incr group
}

# committed set registers of reset value 1
# the kit's scan flop resets to 0, so synthesis kept a register whose reset
# value is 1 inverted, with an inverting gate at D and readers of the inverse
# at Q. without a reset the patched RTL's synthesis keeps the true value, and
# so does the layout now: an inverter at D, and one at Q for every reader but
# the scan chain, whose shift order and polarity stay as they are
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}
set inverted 0
foreach flop $committed {
    if {![regexp {_PP1P_$} [$flop getName]]} {
        continue
    }
    set place [inst_center $flop]
    set d_net [pin_net $flop D]
    set d_true [new_net u_regs.eco_committed_d$inverted]
    add_cell sg13g2_inv_1 u_regs.eco_committed_d_inv$inverted $place [list A $d_net Y $d_true]
    reconnect $flop D $d_true
    set q_net [pin_net $flop Q]
    set q_inverse [new_net u_regs.eco_committed_q_n$inverted]
    set q_inverter [add_cell sg13g2_inv_1 u_regs.eco_committed_q_inv$inverted $place [list A $q_net Y $q_inverse]]
    set moved {}
    foreach iterm [$q_net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $q_inverter || [scan_only $iterm]} {
            continue
        }
        lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        reconnect [$iterm getInst] [[$iterm getMTerm] getName] $q_inverse
    }
    mark_changed $q_net
    if {![llength $moved]} {
        error "[$flop getName] has no reader apart from the scan chain"
    }
    note "committed set: [$flop getName] kept true, inverters at D and at Q for [join $moved {, }]"
    incr inverted
}

# committed set clock gate
# the gate's enable is a NAND of the config reset and the inverse of the
# commit write; the gate takes the commit write from the nearest copy of that
# polarity among the NAND's input buffers and inverters instead
set gate [$block findInst u_regs.u_gate_committed.u_cell]
if {$gate eq "NULL"} {
    error "no clock gate u_regs.u_gate_committed.u_cell"
}
set enable_net [pin_net $gate GATE]
set enable_nand [net_driver $enable_net]
if {$enable_nand eq "" || ![regexp {^sg13g2_nand2_} [[$enable_nand getMaster] getName]]} {
    error "the committed gate's enable [$enable_net getName] is not driven by a NAND gate"
}
if {[sink_count $enable_net] != 1} {
    error "the committed gate's enable [$enable_net getName] has [sink_count $enable_net] loads"
}
set write_input ""
foreach pin {A B} {
    set net [pin_net $enable_nand $pin]
    lassign [reset_source $net] source parity
    if {$source eq "u_rst_cfg.sync_q2" && $parity == 0} {
        set reset_input $net
    } else {
        set write_input $net
    }
}
if {$write_input eq ""} {
    error "[$enable_nand getName] has no input apart from the config reset"
}
lassign [polar_root $write_input] write_root write_parity
set write_net ""
set best -1
lassign [inst_center $gate] gate_x gate_y
foreach copy [polar_copies $write_root] {
    lassign $copy candidate candidate_parity
    if {$candidate_parity == $write_parity || [sink_count $candidate] >= $fanout_limit} {
        continue
    }
    lassign [inst_center [net_driver $candidate]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best < 0 || $distance < $best} {
        set write_net $candidate
        set best $distance
    }
}
if {$write_net eq ""} {
    error "no copy of the commit write of the other polarity than [$write_input getName] has room"
}
note "committed gate: enable from [$write_net getName], the inverse of [$write_input getName], in place of [$enable_nand getName]"
mark_changed $write_input
mark_changed $reset_input
mark_changed $enable_net
remove_cell $enable_nand
reconnect $gate GATE $write_net

# cells left without loads
# buffers and inverters of the config reset tree that fed only the removed
# loads go too, back to the tree's first cell that still has loads
set pruned 1
while {$pruned} {
    set pruned 0
    foreach net $changed_nets {
        if {[sink_count $net] || [llength [$net getBTerms]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)_} [[$driver getMaster] getName]]} {
            continue
        }
        set input [pin_net $driver A]
        note "  [$driver getName] ([[$driver getMaster] getName]) drives nothing now and is removed"
        mark_changed $input
        remove_cell $driver
        set pruned 1
    }
}
set live_nets {}
foreach net $changed_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        note "  net [$net getName] is left without pins and is removed"
        odb::dbNet_destroy $net
    } else {
        lappend live_nets $net
    }
}
set changed_nets $live_nets
note "cells removed: [llength $removed_cells] ([join $removed_cells {, }])"

# placement
# start cells are fixed, so legalization moves only the new ones
foreach inst [$block getInsts] {
    if {[info exists start_state([$inst getName])]} {
        $inst setPlacementStatus FIRM
    }
}
pad_wide_cells
detailed_placement -max_displacement {300 100}
note "placed [llength $new_cells] new cells"

# constraints of release 1.4 and repair
# repair may buffer the changed nets and may size only the new cells
read_constraints
foreach inst [$block getInsts] {
    if {[info exists start_state([$inst getName])]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[info exists start_net([$net getName])] && [lsearch -exact $changed_nets $net] < 0} {
        $net setDoNotTouch 1
    }
}
foreach net [clock_trunk_nets] {
    $net setDoNotTouch 1
}
estimate_parasitics -placement
report_corner_timing "before repair, placement parasitics"
set cells_before [llength [$block getInsts]]
repair_design
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
if {[worst_setup_slack] < 0} {
    repair_timing -setup
}
pad_wide_cells
detailed_placement -max_displacement {300 100}
note "repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
check_placement -verbose -report_file_name $stage_output/check_placement.json
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_status($name)]} {
        $inst setPlacementStatus $start_status($name)
        $inst setDoNotTouch $start_dont_touch($name)
    } else {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    $net setDoNotTouch [expr {[info exists start_net($name)] ? $start_net($name) : 0}]
}

# moved or resized start cells would break the frozen placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_state($name)] &&
        $start_state($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        note "start cell changed: $name"
        incr moved
    }
}
set added {}
foreach inst [$block getInsts] {
    if {![info exists start_state([$inst getName])]} {
        lappend added $inst
    }
}
note "cells added: [llength $added], removed: [llength $removed_cells], start cells moved or resized: $moved"
array set added_by_master {}
foreach inst $added {
    incr added_by_master([[$inst getMaster] getName])
}
foreach master [lsort [array names added_by_master]] {
    note [format "  %-22s %3d" $master $added_by_master($master)]
}
if {$moved} {
    error "$moved start cells were moved or resized"
}

# routing
# every net with a new, removed or changed pin loses its wires and is routed
# again; clock trunks keep Metal4 and Metal5
set touched $changed_nets
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
set rerouted {}
foreach net $touched {
    if {[info exists start_net([$net getName])]} {
        lappend rerouted [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets routed: [llength $touched], of which [llength $rerouted] start nets routed again:"
foreach name [lsort $rerouted] {
    note "  $name"
}
global_connect
set trunks [keep_trunk_layers]
global_route -end_incremental

detailed_route -output_drc $stage_output/route_drc.rpt -droute_end_iter 64 -droute_time_limit 1800
set violations [detailed_route_num_drvs]
set low_trunks [trunks_with_low_wires $trunks]
note "trunk nets with wire below Metal4: [llength $low_trunks]"
note "router violations: $violations"
set faults 0
if {[llength [info procs wiring_faults]]} {
    set faults [wiring_faults]
    note "wiring faults: $faults"
}
check_antennas -report_file $stage_output/antenna.rpt
write_checkpoint eco_route
if {$violations > 0} {
    error "the detailed router left $violations violations"
}
if {$faults > 0} {
    error "the wiring has $faults opens or dead ends"
}
if {[llength $low_trunks]} {
    error "[llength $low_trunks] clock trunks have wire below Metal4"
}

# refill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $stage_output/check_placement.json
write_checkpoint $top

# timing on extracted wires, both modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_output/$top.spef
read_spef $stage_output/$top.spef
report_corner_timing "func mode after the ECO"
note [format "func mode on the flow's extraction: setup %.3f ns, hold %.3f ns" [worst_setup_slack] [worst_hold_slack]]
close $report
