# supply pins of release 1.0
# the chip's TopMetal2 grid lands on the block's TopMetal1 straps, so the
# grade's straps must be release 1.0's exactly. the regular straps match by
# construction. release 1.0 also has straps that the grid script drew for its
# own column gap and strap ends that cover a via at a rail, which the grade's
# floorplan does not reproduce. these are drawn here from the pin table: a
# strap that differs only in its ends is reshaped, and a missing strap is drawn
# and takes the vias of the nearest strap of its net, at every rail and Metal5
# strap that it covers.
set pin_table [file dirname [info script]]/supply_pins.tsv
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set wanted {}
set file [open $pin_table]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign [split $line \t] net_name use layer_name x1 y1 x2 y2
    lappend wanted [list $net_name $layer_name $x1 $y1 $x2 $y2]
}
close $file
set pin_layers [lsort -unique [lmap shape $wanted {lindex $shape 1}]]

# straps, vias and the small landing patches of via stacks, by net
set patch_limit [expr {2 * [$tech getDbUnitsPerMicron]}]
array set straps {}
array set vias {}
array set patches {}
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    set vias($net_name) {}
    set patches($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lappend vias($net_name) $sbox
            } elseif {[[$sbox getTechLayer] getName] in $pin_layers} {
                lappend straps($net_name) $sbox
            } elseif {[$sbox getDX] <= $patch_limit && [$sbox getDY] <= $patch_limit} {
                lappend patches($net_name) $sbox
            }
        }
    }
}

proc sbox_rect {sbox} {
    return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

# via stacks and landings keyed by place
proc via_layers {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [list $via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# rails by height, with their net and x extent
array set rails {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set flipped [expr {[$row getOrient] eq "MX"}]
    lappend rails([$box yMin]) [list [expr {$flipped ? "VDD" : "VSS"}] [$box xMin] [$box xMax]]
    lappend rails([$box yMax]) [list [expr {$flipped ? "VSS" : "VDD"}] [$box xMin] [$box xMax]]
}
proc rail_under {net_name y x1 x2} {
    if {![info exists ::rails($y)]} {
        return 0
    }
    foreach span $::rails($y) {
        lassign $span rail_net low high
        if {$rail_net eq $net_name && $low <= $x1 && $high >= $x2} {
            return 1
        }
    }
    return 0
}
proc metal5_under {net_name rect} {
    lassign $rect x1 y1 x2 y2
    foreach sbox $::straps_metal5($net_name) {
        if {[$sbox xMin] <= $x1 && [$sbox xMax] >= $x2 && [$sbox yMin] <= $y1 && [$sbox yMax] >= $y2} {
            return 1
        }
    }
    return 0
}
array set straps_metal5 {}
foreach net_name {VDD VSS} {
    set straps_metal5($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5"} {
                lappend straps_metal5($net_name) $sbox
            }
        }
    }
}

# reshape or draw each strap of the table
set reshaped 0
set drawn 0
set cloned 0
set matched {}
foreach shape $wanted {
    lassign $shape net_name layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set exact {}
    set same_column {}
    foreach sbox $straps($net_name) {
        if {[[$sbox getTechLayer] getName] ne $layer_name} {
            continue
        }
        lassign [sbox_rect $sbox] a b c d
        if {$a == $x1 && $b == $y1 && $c == $x2 && $d == $y2} {
            set exact $sbox
            break
        }
        if {$a == $x1 && $c == $x2 && $b < $y2 && $d > $y1 && [lsearch -exact $matched $sbox] < 0} {
            set same_column $sbox
        }
    }
    if {$exact ne ""} {
        lappend matched $exact
        continue
    }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    if {$same_column ne ""} {
        set index [lsearch -exact $straps($net_name) $same_column]
        odb::dbSBox_destroy $same_column
        set sbox [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE]
        lset straps($net_name) $index $sbox
        lappend matched $sbox
        incr reshaped
        continue
    }
    lappend matched [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE]
    incr drawn

    # the vias of the nearest strap of the net, moved across, where the rail or
    # Metal5 strap below runs on under the new strap
    set center [expr {($x1 + $x2) / 2}]
    set nearest ""
    foreach sbox $straps($net_name) {
        if {[[$sbox getTechLayer] getName] ne $layer_name || [$sbox getDX] != $x2 - $x1} {
            continue
        }
        set distance [expr {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $center)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
        }
    }
    if {$nearest eq ""} {
        error "supply pins: no strap of $net_name on $layer_name to take vias from"
    }
    set shift [expr {$center - [lindex $nearest 1]}]
    array unset stack_base
    array set stack_base {}
    array unset stack_top
    array set stack_top {}
    set stack_vias {}
    foreach sbox $vias($net_name) {
        if {([$sbox xMin] + [$sbox xMax]) / 2 != [lindex $nearest 1]} {
            continue
        }
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        lassign [via_layers $sbox] via bottom top
        lappend stack_vias [list $sbox $via $bottom $y]
        if {![info exists stack_base($y)] || $bottom eq "Metal1"} {
            set stack_base($y) $bottom
        }
        if {$top eq $layer_name} {
            set stack_top($y) [expr {[$sbox yMin] >= $y1 && [$sbox yMax] <= $y2}]
        }
    }
    # a stack is taken whole, and only where its landing lies inside the strap
    foreach y [array names stack_base] {
        if {![info exists stack_top($y)] || !$stack_top($y)} {
            unset stack_base($y)
        }
    }
    set stack_vias [lmap item $stack_vias {
        if {![info exists stack_base([lindex $item 3])]} continue
        set item
    }]
    foreach sbox $patches($net_name) {
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {([$sbox xMin] + [$sbox xMax]) / 2 == [lindex $nearest 1] && [info exists stack_base($y)]} {
            lappend stack_vias [list $sbox "" "" $y]
        }
    }
    foreach item $stack_vias {
        lassign $item sbox via bottom y
        set rect [list [expr {[$sbox xMin] + $shift}] [$sbox yMin] [expr {[$sbox xMax] + $shift}] [$sbox yMax]]
        # a stack needs its rail below, and a Metal5 landing its Metal5 strap
        switch -- $stack_base($y) {
            Metal1 {
                set below [rail_under $net_name $y $x1 $x2]
            }
            Metal5 {
                set below [metal5_under $net_name $rect]
            }
            default {
                set below 0
            }
        }
        if {!$below} {
            continue
        }
        if {$via eq ""} {
            odb::dbSBox_create $swire [$sbox getTechLayer] {*}$rect [$sbox getWireShapeType]
        } else {
            odb::dbSBox_create $swire $via $center $y STRIPE
            incr cloned
        }
    }
}

# every strap on the pin layers must be one of the table
foreach net_name {VDD VSS} {
    foreach sbox $straps($net_name) {
        if {[lsearch -exact $matched $sbox] < 0} {
            lassign [sbox_rect $sbox] a b c d
            error "supply pins: $net_name strap at ($a $b $c $d) is not in $pin_table"
        }
    }
}

# pins
# one port per net, with one shape per strap
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $wanted {
        lassign $shape shape_net layer_name x1 y1 x2 y2
        if {$shape_net eq $net_name} {
            odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
        }
    }
    $bpin setPlacementStatus FIRM
}
puts "supply pins: [llength $wanted] shapes from $pin_table, $reshaped straps reshaped, $drawn drawn with $cloned vias"
