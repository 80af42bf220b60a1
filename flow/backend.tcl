# corners, constraints and reports shared by the stages from the clock tree on
# the slow corner times setup and the fast corner hold, as sign-off does
set fast_liberty [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# tool hooks
# commands that only the place-and-route tool has stay in its hook file
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc read_corner_checkpoint {} {
    define_corners slow fast
    foreach lib $::slow_liberty {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_liberty {
        read_liberty -corner fast $lib
    }
    read_db $::env(STAGE_INPUT)
}

# constraints with the clocks propagated, and the platform's wire values
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(DESIGN_SDC)
    source $::platform_dir/setRC.tcl
}

proc report_corner_timing {title} {
    foreach corner {slow fast} {
        set scene [sta::find_corner $corner]
        puts [format "%s, %s corner: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $title $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    report_checks -path_delay max -scenes slow -group_path_count 1 -format end
    report_checks -path_delay min -scenes fast -group_path_count 1 -format end
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
}

proc worst_setup_slack {} {
    return [expr {[sta::worst_slack_scene [sta::find_corner slow] max] * 1e9}]
}

proc worst_hold_slack {} {
    set slow [sta::worst_slack_scene [sta::find_corner slow] min]
    set fast [sta::worst_slack_scene [sta::find_corner fast] min]
    return [expr {min($slow, $fast) * 1e9}]
}

# clock trunks
# every clock net from the ports down through buffers, inverters and clock
# gates that drives tree cells only. a net that reaches a register or SRAM
# clock pin is a leaf net.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set trunks {}
    set queue {}
    foreach port {clk_core clk_link clk_cfg} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen $queue
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {_(buf|inv)_|lgcp} [[$inst getMaster] getName]]} {
                incr sinks
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && [lsearch -exact $seen $next] < 0} {
                    lappend seen $next
                    lappend queue $next
                }
            }
        }
        if {!$sinks} {
            lappend trunks $net
        }
    }
    return $trunks
}

# manufacturability rule: clock trunks on Metal4 and Metal5
# the global router keeps every clock net above the leaf level to the clock
# layer range. a trunk net that lies inside one routing cell gets no guide,
# so where the tool has a per-net layer range it is given to each trunk too.
set signal_layers Metal1-Metal5
set trunk_layers Metal4-Metal5
proc keep_trunk_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::trunk_layers
    set trunks [clock_trunk_nets]
    if {[llength [info procs net_layer_range]]} {
        net_layer_range $trunks $::trunk_layers
    }
    puts "clock trunks held to Metal4 and Metal5: [llength $trunks] nets"
    return $trunks
}
