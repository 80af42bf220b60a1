# release 1.3: port B reads on demand, an ECO on the routed release 1.2 layout
# per FIFO a held register and five gates beside read_enable, a leaf buffer
# for held's clock, held stitched into the chain ahead of read_enable; then
# repair that adds cells and moves none, incremental routing and refill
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
# the routed layout's filler cells give up their sites to the new cells; every
# other start cell is fixed where it stands and keeps its size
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

# copies of a signal
# a signal reaches its loads through a tree of buffers and delay cells; a new load takes the
# copy nearest its place among those with room under the fanout limit of 8
set fanout_limit 8
proc signal_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL" && [lsearch -exact $copies $next] < 0} {
                lappend copies $next
            }
        }
    }
    return $copies
}
proc net_distance {net point} {
    lassign $point x y
    set best -1
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}
proc nearest_copy {net point} {
    set best ""
    set best_distance -1
    foreach copy [signal_copies $net] {
        if {[sink_count $copy] >= $::fanout_limit || [llength [$copy getBTerms]]} {
            continue
        }
        set distance [net_distance $copy $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        # every copy is full; the nearest one that is not a port's own net
        # takes the load, and repair splits it
        foreach copy [signal_copies $net] {
            if {[llength [$copy getBTerms]]} {
                continue
            }
            set distance [net_distance $copy $point]
            if {$best eq "" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "signal [$net getName] has no copy that a new cell can load"
    }
    note [format "  %-40s from %-36s at %7.1f um" [$best getName] [$net getName] \
        [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
    return $best
}
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# new cells and nets
set new_cells {}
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

# clock leaves
# a new flop takes a leaf net whose driver traces back to its clock port
# through buffers alone, so that no clock gate stands between them
proc clock_path {net} {
    set path {}
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $path]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        lappend path "[$driver getName] ($master)"
        if {![regexp {^sg13g2_buf_} $master]} {
            return [list "" $path]
        }
        set net [pin_net $driver A]
    }
    error "clock net [$net getName] is deeper than 32 cells"
}
proc ungated_leaf {net port} {
    lassign [clock_path $net] root path
    if {$root ne $port} {
        error "leaf [$net getName] is not driven from $port by buffers alone: [join $path { <- }]"
    }
    return $path
}
proc signal_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
    return $net
}
proc copy_of {net point} {
    return [nearest_copy [signal_root $net] $point]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# copies of a signal in both polarities
# repair also strings inverter pairs on long nets; a copy's parity counts the
# inverters between it and the signal's root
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
# the nearest copy of a signal's own polarity with room under the fanout limit
proc true_copy {net point inverter_name} {
    lassign [polar_root $net] root parity
    set best ""
    set best_distance -1
    foreach copy [polar_copies $root] {
        lassign $copy candidate candidate_parity
        if {$candidate_parity != $parity || [sink_count $candidate] >= $::fanout_limit
            || [llength [$candidate getBTerms]]} {
            continue
        }
        set distance [net_distance $candidate $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        note [format "  %-40s from %-36s at %7.1f um" [$best getName] [$net getName] \
            [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
        return $best
    }
    # every copy of that polarity is full: a new inverter on the nearest
    # copy of the other polarity with room
    foreach copy [polar_copies $root] {
        lassign $copy candidate candidate_parity
        if {$candidate_parity == $parity || [sink_count $candidate] >= $::fanout_limit
            || [llength [$candidate getBTerms]]} {
            continue
        }
        set distance [net_distance $candidate $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "signal [$net getName] has no copy that a new cell can load"
    }
    set copy [new_net $inverter_name.copy]
    add_cell sg13g2_inv_1 $inverter_name $point [list A $best Y $copy]
    note [format "  %-40s from %-36s at %7.1f um, through the new inverter %s" [$best getName] [$net getName] \
        [expr {$best_distance / double([$::block getDbUnitsPerMicron])}] $inverter_name]
    return $copy
}

# driver check
# each FIFO's B_MEN and B_REN pins must come through buffers from the
# read_enable register alone, and that register must drive nothing else but
# those pins and the scan input of the next flop in its chain. had synthesis
# merged read_enable with rd_ready, the new input would also gate rd_ready
set fifos {0 1 2 3}
proc read_pin_loads {flop} {
    set loads {}
    foreach net [signal_copies [pin_net $flop Q]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                continue
            }
            lappend loads [list $inst [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}
foreach fifo $fifos {
    set read_enable [register_inst u_fifo$fifo.read_enable]
    set rd_ready [register_inst u_fifo$fifo.rd_ready]
    if {$read_enable eq $rd_ready} {
        error "u_fifo$fifo: read_enable and rd_ready are one register"
    }
    set macros [list u_fifo$fifo.u_sram_lo.u_macro u_fifo$fifo.u_sram_hi.u_macro]
    foreach macro $macros {
        set inst [$block findInst $macro]
        if {$inst eq "NULL"} {
            error "no macro $macro"
        }
        foreach pin {B_MEN B_REN} {
            set root [signal_root [pin_net $inst $pin]]
            set driver [net_driver $root]
            if {$driver ne $read_enable} {
                error "$macro/$pin is driven from [expr {$driver eq {} ? {no cell} : [$driver getName]}], not from u_fifo$fifo.read_enable through buffers"
            }
        }
    }
    set read_pins 0
    set scan_loads {}
    foreach load [read_pin_loads $read_enable] {
        lassign $load inst pin
        if {[lsearch -exact $macros [$inst getName]] >= 0 && $pin in {B_MEN B_REN}} {
            incr read_pins
        } elseif {$pin eq "SCD"} {
            lappend scan_loads [$inst getName]
        } else {
            error "u_fifo$fifo.read_enable also drives [$inst getName]/$pin, so the stage would need a read_enable register of its own"
        }
    }
    if {$read_pins != 4 || [llength $scan_loads] > 1} {
        error "u_fifo$fifo.read_enable drives $read_pins read pins and [llength $scan_loads] scan inputs"
    }
    if {[pin_net $read_enable D] ne [pin_net $rd_ready D]} {
        error "u_fifo$fifo: read_enable and rd_ready do not share their input"
    }
    note "driver check u_fifo$fifo: [$read_enable getName] drives the 4 read pins through buffers, and the scan input of [join $scan_loads {, }]; rd_ready is [$rd_ready getName]"
}

# new registers and gates per FIFO
# held marks that B_DOUT holds the word at the read pointer. read_enable
# takes readable and (rd_req or not (read_enable or held)), where rd_req
# comes as read_issued's input, rd_req and not flush: the two agree wherever
# readable is high, since readable is low on a flush. held takes not flush and
# not rd_req and (held or read_enable and rd_ready)
set flush_register [register_inst u_sequencer.flush]
set new_flops {}
foreach fifo $fifos {
    set read_enable [register_inst u_fifo$fifo.read_enable]
    set rd_ready [register_inst u_fifo$fifo.rd_ready]
    set read_issued [register_inst u_fifo$fifo.read_issued]
    set place [inst_center $read_enable]
    note "u_fifo$fifo: new cells beside [$read_enable getName] at $place (database units), signals taken:"

    set readable [pin_net $read_enable D]
    set take [true_copy [pin_net $read_issued D] $place u_fifo$fifo.eco_take_inv]
    set flush [true_copy [pin_net $flush_register Q] $place u_fifo$fifo.eco_flush_inv]
    set enable_q [true_copy [pin_net $read_enable Q] $place u_fifo$fifo.eco_read_enable_copy_inv]
    set ready_q [true_copy [pin_net $rd_ready Q] $place u_fifo$fifo.eco_rd_ready_copy_inv]
    set reset [true_copy [pin_net $read_enable RESET_B] $place u_fifo$fifo.eco_reset_inv]

    # clock
    # read_enable's leaf has the fanout limit's 8 flops, so held takes a leaf
    # buffer of its own, of read_enable's leaf buffer's type, on the same
    # branch net
    set own_leaf [pin_net $read_enable CLK]
    set leaf_buffer [net_driver $own_leaf]
    set branch [pin_net $leaf_buffer A]
    if {[sink_count $branch] >= $fanout_limit} {
        error "branch [$branch getName] of u_fifo$fifo.read_enable has no room for a leaf buffer"
    }
    note [format "  leaf buffer on branch %s (%d loads), beside %s on %s" [$branch getName] [sink_count $branch] \
        [$leaf_buffer getName] [$own_leaf getName]]
    set leaf [new_net clknet_leaf_held${fifo}_clk_core]
    $leaf setSigType CLOCK
    add_cell [[$leaf_buffer getMaster] getName] clkbuf_leaf_held${fifo}_clk_core $place [list A $branch X $leaf]

    set held [new_net u_fifo$fifo.held]
    set held_keep [new_net u_fifo$fifo.eco_held_keep_n]
    set held_next [new_net u_fifo$fifo.eco_held_next]
    set no_data [new_net u_fifo$fifo.eco_no_data]
    set enable_n [new_net u_fifo$fifo.eco_read_enable_n]
    set enable_next [new_net u_fifo$fifo.eco_read_enable_next]

    add_cell sg13g2_a21oi_1 u_fifo$fifo.eco_held_keep_gate $place [list A1 $enable_q A2 $ready_q B1 $held Y $held_keep]
    add_cell sg13g2_nor3_1 u_fifo$fifo.eco_held_gate $place [list A $held_keep B $flush C $take Y $held_next]
    add_cell sg13g2_nor2_1 u_fifo$fifo.eco_no_data_gate $place [list A $enable_q B $held Y $no_data]
    add_cell sg13g2_o21ai_1 u_fifo$fifo.eco_read_enable_gate $place [list A1 $take A2 $no_data B1 $readable Y $enable_n]
    add_cell sg13g2_inv_1 u_fifo$fifo.eco_read_enable_inv $place [list A $enable_n Y $enable_next]
    set flop [add_cell sg13g2_sdfrbpq_1 "u_fifo$fifo.held\$_DFFE_PP0P_" $place \
        [list CLK $leaf D $held_next RESET_B $reset Q $held]]
    lappend new_flops $flop

    [$read_enable findITerm D] disconnect
    [$read_enable findITerm D] connect $enable_next
}

# clock drivers
# the check of each new flop's clock: the leaf and every cell up to the port
foreach flop $new_flops {
    set path [ungated_leaf [pin_net $flop CLK] clk_core]
    note "clock of [$flop getName]: clk_core, leaf [[pin_net $flop CLK] getName], driven by [join $path { <- }]"
}

# scan
# each held flop joins its FIFO's chain just ahead of read_enable, so that
# no chain end moves and read_enable's output keeps its loads
proc insert_in_chain {before flops} {
    set scan_input [$before findITerm SCD]
    set chain_net [$scan_input getNet]
    set driver [net_driver $chain_net]
    if {$driver ne "" && [string match *sync_q1* [$driver getName]]} {
        error "the chain ahead of [$before getName] comes from a synchronizer's first stage"
    }
    set enable [signal_root [pin_net $before SCE]]
    set previous $chain_net
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        [$flop findITerm SCE] connect [nearest_copy $enable [inst_center $before]]
        set previous [pin_net $flop Q]
    }
    $scan_input disconnect
    $scan_input connect $previous
}
foreach fifo $fifos flop $new_flops {
    insert_in_chain [register_inst u_fifo$fifo.read_enable] [list $flop]
}

# chain positions
# from a flop back along the scan inputs, through buffers and inverters, to
# the chain's scan_in port, and on along the scan outputs to its scan_out port
proc scan_previous {flop} {
    set net [lindex [polar_root [pin_net $flop SCD]] 0]
    foreach bterm [$net getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm SCD] eq "NULL"} {
        error "the scan input of [$flop getName] comes from [expr {$driver eq {} ? {no cell} : [$driver getName]}]"
    }
    return [list flop $driver]
}
proc scan_next {flop} {
    set found {}
    foreach copy [polar_copies [pin_net $flop Q]] {
        set net [lindex $copy 0]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop [$iterm getInst]]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[$flop getName] has [llength $found] scan successors"
    }
    return [lindex $found 0]
}
proc chain_position {flop} {
    set before 0
    set current $flop
    while 1 {
        lassign [scan_previous $current] kind item
        if {$kind eq "port"} {
            set scan_in $item
            break
        }
        incr before
        set current $item
        if {$before > 100000} {
            error "the chain of [$flop getName] does not end"
        }
    }
    set after 0
    set current $flop
    while 1 {
        lassign [scan_next $current] kind item
        if {$kind eq "port"} {
            set scan_out $item
            break
        }
        incr after
        set current $item
        if {$after > 100000} {
            error "the chain of [$flop getName] does not end"
        }
    }
    return [list $scan_in $scan_out [expr {$before + 1}] [expr {$before + $after + 1}]]
}
foreach flop $new_flops {
    lassign [chain_position $flop] scan_in scan_out position length
    note "scan: [$flop getName] is flop $position of $length on the chain from $scan_in to $scan_out"
}
set new_cells_logic [llength $new_cells]

# placement
# the new cells go to the free sites nearest their FIFO's read_enable; start
# cells are fixed, so legalization moves none of them
foreach inst [$block getInsts] {
    if {[info exists start_state([$inst getName])]} {
        $inst setPlacementStatus FIRM
    }
}
pad_wide_cells
detailed_placement -max_displacement {300 100}
note "placed [llength $new_cells] new cells"

# constraints of release 1.2 and repair
# repair may buffer the new nets and the start nets that gained a load, and
# may size only the new cells
read_constraints
set touched_start_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [info exists start_net([$net getName])] && [$net getSigType] ni {POWER GROUND}} {
            if {[lsearch -exact $touched_start_nets $net] < 0} {
                lappend touched_start_nets $net
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[info exists start_state([$inst getName])]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[info exists start_net([$net getName])] && [lsearch -exact $touched_start_nets $net] < 0} {
        $net setDoNotTouch 1
    }
}
foreach net [clock_trunk_nets] {
    $net setDoNotTouch 1
}
foreach flop $new_flops {
    [pin_net $flop CLK] setDoNotTouch 1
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
note "cells added: [llength $added], start cells moved or resized: $moved"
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
# every net with a new or changed pin loses its wires and is routed again;
# clock trunks keep Metal4 and Metal5
set touched {}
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

# detailed routing
# a touched trunk gets its pin stacks first, as in the routing stage; any
# trunk that the router leaves with wire below Metal4 is routed again from new
# stacks for up to four rounds
set trunk_names {}
foreach net $trunks {
    lappend trunk_names [$net getName]
}
set touched_trunks {}
foreach net $touched {
    if {[lsearch -exact $trunk_names [$net getName]] >= 0} {
        lappend touched_trunks $net
    }
}
note "touched clock trunks: [llength $touched_trunks]"
set ::stack_points {}
set ::stack_blockages {}
if {[llength $touched_trunks]} {
    trunk_pin_stacks $touched_trunks
    stack_side_blockages $::stack_points {Metal4}
}
detailed_route -output_drc $stage_output/route_drc.rpt -droute_end_iter 64 -droute_time_limit 1800
set violations [detailed_route_num_drvs]
remove_stack_blockages
set low_trunks [trunks_with_low_wires $trunks]
note "trunk nets with wire below Metal4: [llength $low_trunks]"
for {set round 1} {$round <= 4 && [llength $low_trunks]} {incr round} {
    foreach net $low_trunks {
        odb::dbWire_destroy [$net getWire]
    }
    trunk_pin_stacks $low_trunks
    stack_side_blockages $::stack_points {Metal2 Metal4}
    detailed_route -first_nets $trunk_names -output_drc $stage_output/route_drc.rpt -droute_end_iter 64 -droute_time_limit 1800
    set violations [detailed_route_num_drvs]
    remove_stack_blockages
    set low_trunks [trunks_with_low_wires $trunks]
    note "trunk nets with wire below Metal4 after round $round: [llength $low_trunks]"
}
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
