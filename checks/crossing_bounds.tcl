# every max-delay bound must be one period of the clock that captures its
# endpoint, or, for a Gray pointer into a synchronizer, the shorter of the
# launching and capturing periods, so that the skew between its bits stays
# under one step. the timer reports each bounded path with its max_delay value
# and its start and end clocks; the check reads them and exits 1 on any other
# value, and 2 when it finds no bounded path.
# BOUNDS_NETLIST, BOUNDS_SDC and SRAM_MASTER name the inputs, BOUNDS_REPORT the
# path report it writes
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/$::env(SRAM_MASTER)_slow_1p08V_125C.lib
read_verilog $::env(BOUNDS_NETLIST)
link_design vdcm_edec
read_sdc $::env(BOUNDS_SDC)

set periods [dict create]
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}

set report $::env(BOUNDS_REPORT)
report_checks -path_group {{path delay}} -group_path_count 100000 -endpoint_path_count 1 \
    -format full -digits 3 > $report

# endpoint, its clock, and the bound, in report order. an internal endpoint
# (a pin that case analysis cuts off from the rest of its path) has no
# capturing clock, so it is listed and left out of the judgement
set file [open $report]
set endpoint ""
set launch ""
set clock ""
set internal 0
set reading ""
set paths 0
set unjudged 0
set faults 0
while {[gets $file line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
        set launch ""
        set reading start
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
        set reading end
        set endpoint $name
        set clock ""
        set internal [string match "*internal path endpoint*" $line]
    } elseif {[regexp {clocked by (\S+)\)} $line -> name]} {
        if {$reading eq "start" && $launch eq ""} {
            set launch $name
        } elseif {$reading eq "end" && $endpoint ne "" && $clock eq ""} {
            set clock $name
        }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+max_delay$} $line -> bound]} {
        incr paths
        if {$internal} {
            puts "crossing bound: $endpoint is an internal endpoint, bounded at $bound ns, not judged"
            incr unjudged
        } elseif {$clock eq "" || ![dict exists $periods $clock]} {
            puts "crossing bound: $endpoint has a bound of $bound ns and no capturing clock"
            incr faults
        } else {
            set expected [dict get $periods $clock]
            if {[string match "*_gray*" $endpoint] && [dict exists $periods $launch]} {
                set expected [expr {min($expected, [dict get $periods $launch])}]
            }
            if {abs($bound - $expected) > 0.0015} {
                puts [format "crossing bound: %s is bounded at %s ns, not at %.3f ns (clocks %s to %s)" \
                    $endpoint $bound $expected $launch $clock]
                incr faults
            }
        }
        set endpoint ""
    }
}
close $file

puts "crossing bounds: $paths bounded endpoints, $unjudged not judged, $faults faults"
if {$paths == 0} {
    exit 2
}
if {$faults > 0} {
    exit 1
}
