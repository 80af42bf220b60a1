# deliberate test fault: a clock buffer of the clk_core tree, the one that drives
# the longest wire into less than half of the domain's sinks, is swapped to
# sg13g2_buf_1, and its two nets are routed again as an ECO would route them
set_thread_count 4
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# nets of the tree from the clock port down through buffers, inverters and clock gates
set root [[$block findBTerm clk_core] getNet]
set order [list $root]
set children($root) {}
set sinks($root) 0
for {set index 0} {$index < [llength $order]} {incr index} {
    set net [lindex $order $index]
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
            continue
        }
        set inst [$load getInst]
        if {![regexp {_(buf|inv)_|lgcp} [[$inst getMaster] getName]]} {
            incr sinks($net)
            continue
        }
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![info exists sinks($next)]} {
                set sinks($next) 0
                set children($next) {}
                lappend children($net) $next
                lappend order $next
            }
        }
    }
}

# sinks under each net
foreach net [lreverse $order] {
    foreach child $children($net) {
        incr sinks($net) $sinks($child)
    }
}

set chosen ""
set longest 0
foreach net $order {
    set wire [$net getWire]
    if {$sinks($net) * 2 >= $sinks($root) || $wire eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [regexp {_buf_} [[[$iterm getInst] getMaster] getName]]
            && [$wire getLength] > $longest} {
            set longest [$wire getLength]
            set chosen [$iterm getInst]
        }
    }
}
if {$chosen eq ""} {
    puts "no buffer in the clk_core tree"
    exit 1
}
puts [format "%s: %s to sg13g2_buf_1, %.1f um of wire, %d of %d sinks" [$chosen getName] \
    [[$chosen getMaster] getName] [expr {$longest / 1000.0}] $sinks([[$chosen findITerm X] getNet]) $sinks($root)]

# swap and route again
global_route -start_incremental
$chosen swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
foreach iterm [$chosen getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 64
write_db $::env(FAULT_DB)
