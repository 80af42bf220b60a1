# commands of laypnr's own that the flow scripts call through plain procs

# per-net layer range: set_net_routing also covers nets that the global router
# leaves to the detailed router, and nets behind new buffers take it over
proc net_layer_range {nets range} {
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    set_net_routing -layers $range [get_nets $names]
}

# opens and dead ends of the wiring, by metal alone. check_wiring also counts
# loops, where a net's wire meets itself again (the router does not count them
# as violations either); they join no two nets and leave no pin open, so they
# are listed in the log and left out of the count
proc wiring_faults {} {
    set listing $::stage_output/wiring_faults.txt
    set total [tee -quiet -file $listing {check_wiring -verbose}]
    set file [open $listing]
    set loops [llength [regexp -all -inline -line {^Loop } [read $file]]]
    close $file
    puts "wiring loops: $loops"
    return [expr {$total - $loops}]
}
