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

# opens, dead ends and rings of the wiring, by metal alone
proc wiring_faults {} {
    return [check_wiring]
}
