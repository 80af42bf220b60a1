# clock skew and insertion delay per domain at the slow corner, from a
# database after the clock tree. skew is the spread of the late clock
# arrivals over the domain's register and SRAM clock pins, derates included,
# and insertion delay the latest of them. it exits 1 when a domain is over
# either limit and 2 when a domain has no sinks.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)]} {
    set sram_master $::env(SRAM_MASTER)
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# parasitics
# sign-off's SPEF when given, else an extraction of a routed layout, else
# estimates from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
    set source "SPEF $::env(SKEW_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set spef [file join [file dirname $::env(SKEW_DB)] clock_skew.spef]
    write_spef $spef
    read_spef $spef
    set source "extracted wires"
} else {
    estimate_parasitics -placement
    set source "placement estimates"
}

set skew_limit 0.6
set insertion_limit 2.7
set status 0
puts "clock_skew: slow corner, $source, limits $skew_limit ns skew and $insertion_limit ns insertion"

foreach clock {clk_core clk_link clk_cfg} {
    # sinks: register clock pins and the SRAM clock pins of this clock
    set arrivals {}
    set sram_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals [list $arrival [get_full_name $pin]]
        if {[get_property [get_property $pin instance] ref_name] eq $sram_master} {
            lappend sram_arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        puts "clock_skew: $clock has no sinks"
        set status 2
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set verdict ok
    if {$skew > $skew_limit || $latest > $insertion_limit} {
        set verdict "over the limit"
        set status [expr {max($status, 1)}]
    }
    puts [format "clock_skew: %s %d sinks, skew %.3f ns, insertion %.3f to %.3f ns, %s" \
        $clock [llength $arrivals] $skew $earliest $latest $verdict]
    puts "  earliest $earliest_pin"
    puts "  latest $latest_pin"
    # the SRAM clock pins against the registers that take their read data
    if {[llength $sram_arrivals]} {
        set sram_arrivals [lsort -real $sram_arrivals]
        puts [format "  %d SRAM clock pins at %.3f to %.3f ns" [llength $sram_arrivals] \
            [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
        # the read data registers stand at the SRAM outputs, with no logic between
        set read_arrivals {}
        set registers {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $sram_master} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    set register [$load getInst]
                    if {[$register findITerm CLK] ne "NULL" && [lsearch -exact $registers $register] < 0} {
                        lappend registers $register
                        lappend read_arrivals [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
                    }
                }
            }
        }
        if {[llength $read_arrivals]} {
            set read_arrivals [lsort -real $read_arrivals]
            puts [format "  %d read data registers at %.3f to %.3f ns" [llength $read_arrivals] \
                [lindex $read_arrivals 0] [lindex $read_arrivals end]]
        }
    }
}
exit $status
