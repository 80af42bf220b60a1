source [file dirname [info script]]/setup.tcl
read_checkpoint

set block [ord::get_db_block]

# clock domains
# a flop's domain is the clock port found by tracing its CLK pin back through
# buffers, inverters and clock gates
set domain_of_port {clk_core core clk_link link clk_cfg cfg}
proc trace_domain {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[dict exists $::domain_of_port [$bterm getName]]} {
                return [dict get $::domain_of_port [$bterm getName]]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {_(buf|inv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
array set domain {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set flop_domain [trace_domain [$inst findITerm CLK]]
    if {$flop_domain eq ""} {
        error "clock of [$inst getName] traces to no clock port"
    }
    set domain($inst) $flop_domain
    lappend flops $inst
}

# synchronizer first stages
# a flop whose D comes straight from a flop of another domain, or from a tie
# cell, is the first stage of a synchronizer and may not end a chain
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        if {[info exists ::domain($driver)] && $::domain($driver) ne $::domain($inst)} {
            return 1
        }
    }
    return 0
}

# chains
# six core chains, one link and one config chain. each domain's flops are
# ordered in a serpentine over bands 40 um high and cut into equal chains.
set chains_of_domain {core {0 1 2 3 4 5} link {6} cfg {7}}
set band [expr {40 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
proc serpentine {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set band_a [expr {$ay / $::band}]
    set band_b [expr {$by / $::band}]
    if {$band_a != $band_b} {
        return [expr {$band_a - $band_b}]
    }
    if {$band_a % 2} {
        return [expr {$bx - $ax}]
    }
    return [expr {$ax - $bx}]
}

proc connect_scan_input {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# the constant that drove a scan output comes through a buffer from a tie net
# that SRAM inputs share. only the cells and nets that nothing reads any more go.
proc remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver $iterm
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} {
        error "[$inst getName] drove a scan output and has no other load"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_unread $input
    }
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

dict for {flop_domain chain_list} $chains_of_domain {
    set members {}
    foreach inst $flops {
        if {$domain($inst) eq $flop_domain} {
            lappend members $inst
        }
    }
    set members [lsort -command serpentine $members]
    set count [llength $chain_list]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    foreach chain $chain_list {
        set first [expr {($chain - [lindex $chain_list 0]) * $size}]
        set links [lrange $members $first [expr {$first + $size - 1}]]
        if {[llength $links] == 0} {
            error "scan chain $chain of the $flop_domain domain is empty"
        }

        # move a first stage off the end of the chain
        set last [expr {[llength $links] - 1}]
        for {set index $last} {$index >= 0 && [first_stage [lindex $links $index]]} {incr index -1} {}
        if {$index < 0} {
            error "scan chain $chain holds only synchronizer first stages"
        }
        if {$index != $last} {
            set tail [lindex $links $index]
            set links [linsert [lreplace $links $index $index] end $tail]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
        }
        set previous [$scan_in getNet]
        foreach inst $links {
            connect_scan_input [$inst findITerm SCD] $previous
            set previous [output_net $inst]
        }

        # scan_out takes the last Q
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$old ne "NULL"} {
            remove_unread $old
        }
        puts [format "scan chain %d: %s domain, %d flops, ends at %s" $chain $flop_domain [llength $links] \
            [[lindex $links end] getName]]
    }
}

write_checkpoint scan_stitch
