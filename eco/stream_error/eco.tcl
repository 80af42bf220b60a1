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

# places
# the core side stands beside the header lane's mode register, the config
# side beside the register file's read data, which holds the status read mux
set core_place [inst_center [register_inst {u_header.hdr_mode[0]}]]
set cfg_place [inst_center [register_inst {u_regs.cfg_rdata[5]}]]
note "core side at $core_place, config side at $cfg_place (database units)"

# core clock leaf
# every clk_core leaf beside the header lane has the fanout limit's 8 flops,
# so the new flops get a leaf buffer of their own. it hangs on a branch net of
# the same depth as the mode register's own branch, the nearest with room, so
# that its flops see the clock when their neighbours do.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set own_branch [pin_net [net_driver [pin_net [register_inst {u_header.hdr_mode[0]}] CLK]] A]
set branch_depth [llength [lindex [clock_path $own_branch] 1]]
set branch ""
set branch_distance -1
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        continue
    }
    lassign [clock_path $net] root path
    if {$root ne "clk_core" || [llength $path] != $branch_depth || [sink_count $net] >= $fanout_limit} {
        continue
    }
    set distance [net_distance $net $core_place]
    if {$branch eq "" || $distance < $branch_distance} {
        set branch $net
        set branch_distance $distance
    }
}
if {$branch eq ""} {
    error "no clk_core branch at depth $branch_depth has room for a leaf buffer"
}
note [format "core leaf buffer on branch %s (%d loads, depth %d, %.1f um away)" [$branch getName] [sink_count $branch] \
    $branch_depth [expr {$branch_distance / double([$block getDbUnitsPerMicron])}]]
set core_leaf [new_net clknet_leaf_error_clk_core]
$core_leaf setSigType CLOCK
add_cell sg13g2_buf_4 clkbuf_leaf_error_clk_core $core_place [list A $branch X $core_leaf]

# config clock leaves
# the clk_cfg leaves beside the read data have room, so each new flop takes
# the nearest ungated one
proc cfg_leaf {point} {
    set best ""
    set best_distance -1
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_* [$net getName]] || [sink_count $net] >= $::fanout_limit} {
            continue
        }
        lassign [clock_path $net] root path
        if {$root ne "clk_cfg"} {
            continue
        }
        set distance [net_distance $net $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no ungated clk_cfg leaf has room"
    }
    return $best
}

# nets that the new logic reads
note "signals taken by the new cells:"
set group_index0 [copy_of [pin_net [register_inst {u_sequencer.group_index[0]}] Q] $core_place]
set group_index1 [copy_of [pin_net [register_inst {u_sequencer.group_index[1]}] Q] $core_place]
set hdr_mode0 [copy_of [pin_net [register_inst {u_header.hdr_mode[0]}] Q] $core_place]
set hdr_mode1 [copy_of [pin_net [register_inst {u_header.hdr_mode[1]}] Q] $core_place]
set core_reset [copy_of [pin_net [register_inst {u_header.hdr_mode[0]}] RESET_B] $core_place]
set cross_reset [copy_of [pin_net [register_inst u_sync_start_req.sync_q1] RESET_B] $core_place]
set cfg_reset [copy_of [pin_net [register_inst {u_regs.cfg_rdata[5]}] RESET_B] $cfg_place]
set raw_core_reset [copy_of [pin_net [register_inst u_regs.u_sync_core_reset.sync_q1] RESET_B] $cfg_place]
set cfg_ack [copy_of [pin_net [register_inst u_regs.cfg_ack] Q] $cfg_place]
set cfg_req [copy_of [port_net cfg_req] $cfg_place]
set cfg_write [copy_of [port_net cfg_write] $cfg_place]
set wdata5 [copy_of [port_net {cfg_wdata[5]}] $cfg_place]
for {set bit 0} {$bit < 16} {incr bit} {
    set addr($bit) [copy_of [port_net "cfg_addr\[$bit\]"] $cfg_place]
}

# core side
# header_step marks the cycle after group 0 was taken, when hdr_mode holds the
# header's mode code; the request is raised from that, or from a pending event
# once the acknowledge has fallen
set header_step_next [new_net u_error.header_step_next]
set header_step [new_net u_error.header_step]
set reserved_term [new_net u_error.reserved_term]
set reserved [new_net u_error.reserved]
set err_req [new_net u_error.err_req]
set err_req_next [new_net u_error.err_req_next]
set err_request_or [new_net u_error.request_or]
set err_pending [new_net u_error.err_pending]
set err_pending_next [new_net u_error.err_pending_next]
set pending_idle [new_net u_error.pending_idle]
set pending_none [new_net u_error.pending_none]
set ack_sync1 [new_net u_error.u_sync_err_ack.sync_q1]
set ack_sync2 [new_net u_error.u_sync_err_ack.sync_q2]
set err_ack [new_net u_regs.err_ack]

add_cell sg13g2_nor2_1 u_error.header_step_gate $core_place [list A $group_index1 B $group_index0 Y $header_step_next]
add_cell sg13g2_and4_1 u_error.reserved_and $core_place [list A $header_step B $group_index0 C $hdr_mode1 D $hdr_mode0 X $reserved_term]
add_cell sg13g2_nor2b_1 u_error.reserved_gate $core_place [list A $group_index1 B_N $reserved_term Y $reserved]
add_cell sg13g2_or3_1 u_error.request_gate $core_place [list A $err_req B $reserved C $err_pending X $err_request_or]
add_cell sg13g2_nor2b_1 u_error.request_ack_gate $core_place [list A $ack_sync2 B_N $err_request_or Y $err_req_next]
add_cell sg13g2_nor2_1 u_error.pending_idle_gate $core_place [list A $err_req B $ack_sync2 Y $pending_idle]
add_cell sg13g2_nor2_1 u_error.pending_none_gate $core_place [list A $err_pending B $reserved Y $pending_none]
add_cell sg13g2_nor2_1 u_error.pending_gate $core_place [list A $pending_idle B $pending_none Y $err_pending_next]

set core_flops {}
lappend core_flops [add_cell sg13g2_sdfrbpq_1 {u_error.header_step$_DFF_PP0_} $core_place \
    [list CLK $core_leaf D $header_step_next RESET_B $core_reset Q $header_step]]
lappend core_flops [add_cell sg13g2_sdfrbpq_1 {u_error.err_pending$_DFFE_PP0P_} $core_place \
    [list CLK $core_leaf D $err_pending_next RESET_B $core_reset Q $err_pending]]
lappend core_flops [add_cell sg13g2_sdfrbpq_1 {u_error.err_req$_DFFE_PP0P_} $core_place \
    [list CLK $core_leaf D $err_req_next RESET_B $core_reset Q $err_req]]
lappend core_flops [add_cell sg13g2_sdfrbpq_1 {u_error.u_sync_err_ack.sync_q1$_DFF_PN0_} $core_place \
    [list CLK $core_leaf D $err_ack RESET_B $cross_reset Q $ack_sync1]]
lappend core_flops [add_cell sg13g2_sdfrbpq_1 {u_error.u_sync_err_ack.sync_q2$_DFF_PN0_} $core_place \
    [list CLK $core_leaf D $ack_sync1 RESET_B $cross_reset Q $ack_sync2]]

# config side
# the flag is set from the second synchronizer stage while err_ack, the third
# flop, is still low; a clear at the same edge loses to the set
set request_reset [new_net u_regs.request_reset_n]
set req_sync1 [new_net u_regs.u_sync_err_req.sync_q1]
set req_sync2 [new_net u_regs.u_sync_err_req.sync_q2]
set stream_error [new_net u_regs.stream_error]
set stream_error_next [new_net u_regs.stream_error_next]
set error_set [new_net u_regs.stream_error_set]
set error_hold [new_net u_regs.stream_error_hold]
set high_zero_a [new_net u_regs.eco_addr_15_12_zero]
set high_zero_b [new_net u_regs.eco_addr_11_8_zero]
set high_zero_c [new_net u_regs.eco_addr_7_5_zero]
set low_zero [new_net u_regs.eco_addr_1_0_zero]
set high_match [new_net u_regs.eco_addr_zero]
set status_block [new_net u_regs.eco_addr_status_block]
set access_open [new_net u_regs.eco_access]
set block_access [new_net u_regs.eco_block_access]
set block_read [new_net u_regs.eco_block_read]
set block_write [new_net u_regs.eco_block_write]
set revision_read [new_net u_regs.revision_read]
set status_read [new_net u_regs.eco_status_read]
set error_read [new_net u_regs.stream_error_read]
set status_write [new_net u_regs.eco_status_write]
set error_clear [new_net u_regs.stream_error_clear]

add_cell sg13g2_and2_1 u_regs.request_reset_gate $cfg_place [list A $cfg_reset B $raw_core_reset X $request_reset]

add_cell sg13g2_nor4_1 u_regs.eco_addr_15_12_gate $cfg_place [list A $addr(15) B $addr(14) C $addr(13) D $addr(12) Y $high_zero_a]
add_cell sg13g2_nor4_1 u_regs.eco_addr_11_8_gate $cfg_place [list A $addr(11) B $addr(10) C $addr(9) D $addr(8) Y $high_zero_b]
add_cell sg13g2_nor3_1 u_regs.eco_addr_7_5_gate $cfg_place [list A $addr(7) B $addr(6) C $addr(5) Y $high_zero_c]
add_cell sg13g2_nor2_1 u_regs.eco_addr_1_0_gate $cfg_place [list A $addr(1) B $addr(0) Y $low_zero]
add_cell sg13g2_and4_1 u_regs.eco_addr_zero_gate $cfg_place [list A $high_zero_a B $high_zero_b C $high_zero_c D $low_zero X $high_match]
add_cell sg13g2_and3_1 u_regs.eco_addr_block_gate $cfg_place [list A $high_match B $addr(4) C $addr(3) X $status_block]
add_cell sg13g2_nor2b_1 u_regs.eco_access_gate $cfg_place [list A $cfg_ack B_N $cfg_req Y $access_open]
add_cell sg13g2_and2_1 u_regs.eco_block_access_gate $cfg_place [list A $status_block B $access_open X $block_access]
add_cell sg13g2_nor2b_1 u_regs.eco_block_read_gate $cfg_place [list A $cfg_write B_N $block_access Y $block_read]
add_cell sg13g2_and2_1 u_regs.eco_block_write_gate $cfg_place [list A $block_access B $cfg_write X $block_write]
add_cell sg13g2_and2_1 u_regs.revision_read_gate $cfg_place [list A $block_read B $addr(2) X $revision_read]
add_cell sg13g2_nor2b_1 u_regs.eco_status_read_gate $cfg_place [list A $addr(2) B_N $block_read Y $status_read]
add_cell sg13g2_and2_1 u_regs.stream_error_read_gate $cfg_place [list A $status_read B $stream_error X $error_read]
add_cell sg13g2_nor2b_1 u_regs.eco_status_write_gate $cfg_place [list A $addr(2) B_N $block_write Y $status_write]
add_cell sg13g2_and2_1 u_regs.stream_error_clear_gate $cfg_place [list A $status_write B $wdata5 X $error_clear]
add_cell sg13g2_nor2b_1 u_regs.stream_error_set_gate $cfg_place [list A $err_ack B_N $req_sync2 Y $error_set]
add_cell sg13g2_nor2b_1 u_regs.stream_error_hold_gate $cfg_place [list A $error_clear B_N $stream_error Y $error_hold]
add_cell sg13g2_or2_1 u_regs.stream_error_gate $cfg_place [list A $error_set B $error_hold X $stream_error_next]

set cfg_flops {}
foreach {name d reset q} [list \
    {u_regs.u_sync_err_req.sync_q1$_DFF_PN0_} $err_req $request_reset $req_sync1 \
    {u_regs.u_sync_err_req.sync_q2$_DFF_PN0_} $req_sync1 $request_reset $req_sync2 \
    {u_regs.err_ack$_DFF_PN0_} $req_sync2 $request_reset $err_ack \
    {u_regs.stream_error$_DFFE_PP0P_} $stream_error_next $cfg_reset $stream_error] {
    set leaf [cfg_leaf $cfg_place]
    lappend cfg_flops [add_cell sg13g2_sdfrbpq_1 $name $cfg_place [list CLK $leaf D $d RESET_B $reset Q $q]]
}

# read data
# REVISION reads 0x00000101 and STATUS bit 5 the flag; at these addresses the
# old read data is 0 in those bits, so each new term is ORed into the D input
foreach {bit term} [list 0 $revision_read 8 $revision_read 5 $error_read] {
    set flop [register_inst "u_regs.cfg_rdata\[$bit\]"]
    set old_d [pin_net $flop D]
    set new_d [new_net "u_regs.eco_read_data_$bit"]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $new_d
    add_cell sg13g2_or2_1 "u_regs.eco_read_data_${bit}_gate" $cfg_place [list A $old_d B $term X $new_d]
}

# clock drivers
# the check of each new flop's clock: the leaf and every cell up to the port
foreach flop [concat $core_flops $cfg_flops] {
    set leaf [pin_net $flop CLK]
    set port [expr {[lsearch -exact $core_flops $flop] >= 0 ? "clk_core" : "clk_cfg"}]
    set path [ungated_leaf $leaf $port]
    note "clock of [$flop getName]: $port, leaf [$leaf getName], driven by [join $path { <- }]"
}

# scan
# each side's flops join the chain just ahead of a flop beside them, in the
# order of the synchronizer stages, so that a first stage feeds only its
# second and no chain end moves
proc insert_in_chain {before flops} {
    set scan_input [$before findITerm SCD]
    set chain_net [$scan_input getNet]
    set driver ""
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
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
    note "scan: [llength $flops] flops ahead of [$before getName], after net [$chain_net getName]"
}
insert_in_chain [register_inst {u_header.hdr_mode[0]}] $core_flops
insert_in_chain [register_inst {u_regs.cfg_rdata[5]}] $cfg_flops

# placement
# the new cells go to the free sites nearest their side; start cells are
# fixed, so legalization moves none of them
foreach inst [$block getInsts] {
    if {[info exists start_state([$inst getName])]} {
        $inst setPlacementStatus FIRM
    }
}
pad_wide_cells
detailed_placement -max_displacement {300 100}
note "placed [llength $new_cells] new cells"

# constraints of release 1.1 and repair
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
$core_leaf setDoNotTouch 1
foreach flop [concat $core_flops $cfg_flops] {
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
