# release 1.5: the core and link resets reach the register file at a clk_cfg
# edge, and the core answers a start request in every state, an ECO on the
# routed release 1.4 layout; then repair that moves no cell, incremental
# routing and refill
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

# start acknowledge
# the acknowledge takes the second stage of the start request synchronizer
# at D, in place of the sequencer's idle-state logic
set start_ack [register_inst u_sequencer.start_ack]
set start_sync [register_inst u_sync_start_req.sync_q2]
set request_net [pin_net $start_sync Q]
set old_d [pin_net $start_ack D]
set ack_net ""
set best -1
lassign [inst_center $start_ack] ack_x ack_y
foreach copy [polar_copies $request_net] {
    lassign $copy candidate parity
    if {$parity != 0 || [sink_count $candidate] >= $fanout_limit || [llength [$candidate getBTerms]]} {
        continue
    }
    lassign [inst_center [net_driver $candidate]] x y
    set distance [expr {abs($x - $ack_x) + abs($y - $ack_y)}]
    if {$best < 0 || $distance < $best} {
        set ack_net $candidate
        set best $distance
    }
}
if {$ack_net eq ""} {
    error "no copy of [$request_net getName] has room for the start acknowledge"
}
reconnect $start_ack D $ack_net
note "start acknowledge: [$start_ack getName]/D from [$ack_net getName] in place of [$old_d getName]"

# register file synchronizers
# the BUSY and core-up synchronizers share the AND of the two port resets;
# the BUSY second stage loses the reset, tied high, and core-up keeps it
set core_reset ""
foreach name {u_regs.u_sync_busy u_regs.u_sync_core_reset} {
    foreach stage {sync_q1 sync_q2} {
        set net [pin_net [register_inst $name.$stage] RESET_B]
        if {$core_reset eq ""} {
            set core_reset $net
        } elseif {$net ne $core_reset} {
            error "$name.$stage is not reset from [$core_reset getName]"
        }
    }
}
set port_and [net_driver $core_reset]
if {$port_and eq "" || ![regexp {^sg13g2_and2_} [[$port_and getMaster] getName]]} {
    error "the core-up reset net [$core_reset getName] is not driven by an AND gate"
}
set ports {}
foreach pin {A B} {
    lassign [polar_root [pin_net $port_and $pin]] root parity
    set port [lindex [$root getBTerms] 0]
    if {$port eq "" || $parity != 0} {
        error "[$port_and getName]/$pin does not come from a port"
    }
    lappend ports [$port getName]
}
if {[lsort $ports] ne {rst_core_n rst_link_n}} {
    error "[$port_and getName] takes [join $ports {, }], not rst_core_n and rst_link_n"
}
note "register file: [$core_reset getName] is the AND of rst_core_n and rst_link_n from [$port_and getName]"
set flop [register_inst u_regs.u_sync_busy.sync_q2]
set tie_net [new_net u_regs.eco_busy_high]
add_cell sg13g2_tiehi u_regs.eco_busy_tie [inst_center $flop] [list L_HI $tie_net]
reconnect $flop RESET_B $tie_net
note "  u_regs.u_sync_busy.sync_q2 reset tied high by u_regs.eco_busy_tie"

# stream error acknowledge
# the acknowledge moves from the AND of the config reset and the port resets
# to the config reset alone, taken from the nearest copy of the AND's config
# reset input; the request synchronizer keeps the AND
set request_first [register_inst u_regs.u_sync_err_req.sync_q1]
set request_second [register_inst u_regs.u_sync_err_req.sync_q2]
set acknowledge [register_inst u_regs.err_ack]
set request_reset [pin_net $request_first RESET_B]
foreach flop [list $request_second $acknowledge] {
    if {[pin_net $flop RESET_B] ne $request_reset} {
        error "[$flop getName] does not share the request reset net [$request_reset getName]"
    }
}
if {[sink_count $request_reset] != 3} {
    error "the request reset net [$request_reset getName] has [sink_count $request_reset] loads"
}
set request_and [net_driver $request_reset]
if {$request_and eq "" || ![regexp {^sg13g2_and2_} [[$request_and getMaster] getName]]} {
    error "the request reset net [$request_reset getName] is not driven by an AND gate"
}
set cfg_input ""
set port_input ""
foreach pin {A B} {
    set net [pin_net $request_and $pin]
    lassign [reset_source $net] source parity
    if {$source eq "u_rst_cfg.sync_q2" && $parity == 0} {
        set cfg_input $net
    } elseif {$net eq $core_reset} {
        set port_input $net
    } else {
        error "[$request_and getName]/$pin comes from '$source' with parity $parity"
    }
}
if {$cfg_input eq "" || $port_input eq ""} {
    error "[$request_and getName] does not take the config reset and [$core_reset getName]"
}
lassign [polar_root $cfg_input] cfg_root cfg_parity
set cfg_net ""
set best -1
lassign [inst_center $acknowledge] ack_x ack_y
foreach copy [polar_copies $cfg_root] {
    lassign $copy candidate parity
    if {$parity != $cfg_parity || [sink_count $candidate] + 1 > $fanout_limit} {
        continue
    }
    lassign [inst_center [net_driver $candidate]] x y
    set distance [expr {abs($x - $ack_x) + abs($y - $ack_y)}]
    if {$best < 0 || $distance < $best} {
        set cfg_net $candidate
        set best $distance
    }
}
if {$cfg_net eq ""} {
    error "no copy of the config reset [$cfg_input getName] has room for a load"
}
reconnect $acknowledge RESET_B $cfg_net
note "stream error: [$acknowledge getName] on [$cfg_net getName] (config reset); [$request_first getName] and [$request_second getName] stay on [$request_reset getName]"

# cells left without loads
# the idle-state logic of the old acknowledge, back to the first cell that
# still has loads
set pruned 1
while {$pruned} {
    set pruned 0
    foreach net $changed_nets {
        if {[sink_count $net] || [llength [$net getBTerms]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [$driver findITerm SCD] ne "NULL" || [$driver isDoNotTouch]
            || ![regexp {^sg13g2_(buf|dlygate|inv|nand|nor|and|or|xor|xnor|a2|o2|mux)} [[$driver getMaster] getName]]} {
            continue
        }
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
            }
        }
        if {$outputs != 1} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                mark_changed [$iterm getNet]
            }
        }
        note "  [$driver getName] ([[$driver getMaster] getName]) drives nothing now and is removed"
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

# constraints of release 1.5 and repair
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
