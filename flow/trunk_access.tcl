# via stacks on the clock trunk pins
# a trunk pin on Metal1 gets a stack of Via1, Via2 and Via3 on a Metal2 track
# and a Metal3 track inside the pin, with landings of the layers' least area, so
# the router meets the pin on Metal4. Metal3 blockages beside each landing keep
# the router from taking the landing sideways to another Metal4 track, which it
# did on 96 of 1,095 pins; they are removed after the route.

proc rect_gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
    set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
    if {$dx == 0 && $dy == 0 && $bx1 < $ax2 && $ax1 < $bx2 && $by1 < $ay2 && $ay1 < $by2} {
        return -1
    }
    return [expr {hypot($dx, $dy)}]
}

proc rect_inside {inner outer} {
    lassign $inner ix1 iy1 ix2 iy2
    lassign $outer ox1 oy1 ox2 oy2
    return [expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}

proc rect_around {x y box} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# a master's box placed with its instance
proc placed_box {inst box} {
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
    }
    return [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
}

# shape of a via on one layer, around its origin
proc via_box {via layer} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "via [$via getName] has no shape on $layer"
}

# stack shapes and supply shapes by layer, in bins of 5 um
proc bin_keys {layer rect margin} {
    lassign $rect x1 y1 x2 y2
    set keys {}
    for {set i [expr {($x1 - $margin) / 5000}]} {$i <= ($x2 + $margin) / 5000} {incr i} {
        for {set j [expr {($y1 - $margin) / 5000}]} {$j <= ($y2 + $margin) / 5000} {incr j} {
            lappend keys $layer,$i,$j
        }
    }
    return $keys
}

proc shape_add {layer rect spacing} {
    foreach key [bin_keys $layer $rect 0] {
        dict lappend ::stack_shapes $key [list $rect $spacing]
    }
}

proc shape_clear {layer rect spacing} {
    foreach key [bin_keys $layer $rect 1000] {
        if {![dict exists $::stack_shapes $key]} {
            continue
        }
        foreach other [dict get $::stack_shapes $key] {
            lassign $other other_rect other_spacing
            set gap [rect_gap $rect $other_rect]
            if {$gap >= 0 && $gap < max($spacing, $other_spacing)} {
                return 0
            }
        }
    }
    return 1
}

# spacing of a net on a layer, wider under the tree's non-default rule
proc net_spacing {net layer} {
    set spacing [$layer getSpacing]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
        }
    }
    return $spacing
}

proc supply_shapes {block} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$sbox getTechLayer]]
                }
                foreach layer $layers {
                    if {[$layer getName] in {Metal2 Metal3 Metal4}} {
                        shape_add [$layer getName] $rect [$layer getSpacing]
                    }
                }
            }
        }
    }
}

# Metal1 shapes of an instance: its pin on the net, and everything else
proc metal1_shapes {iterm metal1} {
    set inst [$iterm getInst]
    set pin {}
    set others {}
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $metal1} {
                    continue
                }
                if {[$mterm getName] eq [[$iterm getMTerm] getName]} {
                    lappend pin [placed_box $inst $box]
                } else {
                    lappend others [placed_box $inst $box]
                }
            }
        }
    }
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq $metal1} {
            lappend others [placed_box $inst $box]
        }
    }
    return [list $pin $others]
}

proc inside_any {rect shapes} {
    foreach shape $shapes {
        if {[rect_inside $rect $shape]} {
            return 1
        }
    }
    return 0
}

# with join set, a net of two pins also gets a Metal4 path between the two
# Metal4 landings, so that its whole route is drawn
proc trunk_pin_stacks {trunks {join 0}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set ::stack_shapes [dict create]
    set ::stack_points {}
    supply_shapes $block

    foreach name {Metal1 Metal2 Metal3 Metal4} {
        set layer($name) [$tech findLayer $name]
    }
    set x_grid [[$block findTrackGrid $layer(Metal2)] getGridX]
    set y_grid [[$block findTrackGrid $layer(Metal3)] getGridY]
    set x_origin [lindex $x_grid 0]
    set x_pitch [expr {[lindex $x_grid 1] - $x_origin}]
    set y_origin [lindex $y_grid 0]
    set y_pitch [expr {[lindex $y_grid 1] - $y_origin}]
    set metal1_spacing [$layer(Metal1) getSpacing]

    # the _s vias land on Metal2 and Metal4 with the least area. Metal3 takes
    # the plain Via2 and a patch as long as the _s landing, centred or moved to
    # the side that is free.
    set via1_choices [list [$tech findVia Via1_XY_s] [$tech findVia Via1_YY_s]]
    set via2 [$tech findVia Via2_YX]
    set via3 [$tech findVia Via3_XY_s]
    set cut [via_box [lindex $via1_choices 0] Via1]
    set metal2_landing [via_box [lindex $via1_choices 0] Metal2]
    set metal4_landing [via_box $via3 Metal4]
    lassign [via_box [$tech findVia Via2_YX_s] Metal3] x1 y1 x2 y2
    set metal3_length [expr {$x2 - $x1}]
    set metal3_width [expr {$y2 - $y1}]
    set metal3_pad [lindex [via_box $via2 Metal3] 2]
    set half_width [expr {$metal3_width / 2}]
    set landings [list \
        [expr {-$metal3_length / 2}] [expr {$metal3_length / 2}] \
        [expr {-$metal3_pad}] [expr {$metal3_length - $metal3_pad}] \
        [expr {$metal3_pad - $metal3_length}] $metal3_pad]

    set stacks 0
    set missed {}
    foreach net $trunks {
        set spacing2 [net_spacing $net $layer(Metal2)]
        set spacing3 [net_spacing $net $layer(Metal3)]
        set spacing4 [net_spacing $net $layer(Metal4)]
        set points {}
        foreach iterm [$net getITerms] {
            lassign [metal1_shapes $iterm $layer(Metal1)] pin others
            if {![llength $pin]} {
                continue
            }
            set cell [[$iterm getInst] getBBox]
            set inner [list [expr {[$cell xMin] + $metal1_spacing / 2}] [expr {[$cell yMin] + $metal1_spacing / 2}] \
                [expr {[$cell xMax] - $metal1_spacing / 2}] [expr {[$cell yMax] - $metal1_spacing / 2}]]
            set best {}
            foreach shape $pin {
                lassign $shape x1 y1 x2 y2
                set center_x [expr {($x1 + $x2) / 2.0}]
                set center_y [expr {($y1 + $y2) / 2.0}]
                for {set x [expr {$x_origin + (($x1 - $x_origin) / $x_pitch) * $x_pitch}]} {$x <= $x2} {incr x $x_pitch} {
                    for {set y [expr {$y_origin + (($y1 - $y_origin) / $y_pitch) * $y_pitch}]} {$y <= $y2} {incr y $y_pitch} {
                        if {![inside_any [rect_around $x $y $cut] $pin]} {
                            continue
                        }
                        set metal2 [rect_around $x $y $metal2_landing]
                        set metal4 [rect_around $x $y $metal4_landing]
                        if {![shape_clear Metal2 $metal2 $spacing2] || ![shape_clear Metal4 $metal4 $spacing4]} {
                            continue
                        }
                        set landing {}
                        foreach {low high} $landings {
                            set metal3 [list [expr {$x + $low}] [expr {$y - $half_width}] [expr {$x + $high}] [expr {$y + $half_width}]]
                            if {[shape_clear Metal3 $metal3 $spacing3]} {
                                set landing [list $low $high $metal3]
                                break
                            }
                        }
                        if {![llength $landing]} {
                            continue
                        }
                        foreach via1 $via1_choices {
                            # a Metal1 pad out of its pin keeps its spacing to the cell's other shapes
                            set pad [rect_around $x $y [via_box $via1 Metal1]]
                            set inside [inside_any $pad $pin]
                            if {!$inside} {
                                if {![rect_inside $pad $inner]} {
                                    continue
                                }
                                set clear 1
                                foreach other $others {
                                    set gap [rect_gap $pad $other]
                                    if {$gap >= 0 && $gap < $metal1_spacing} {
                                        set clear 0
                                        break
                                    }
                                }
                                if {!$clear} {
                                    continue
                                }
                            }
                            set score [expr {($inside ? 0 : 1e6) + hypot($x - $center_x, $y - $center_y)}]
                            if {![llength $best] || $score < [lindex $best 0]} {
                                set best [list $score $x $y $via1 $metal2 $metal4 $landing]
                            }
                        }
                    }
                }
            }
            if {![llength $best]} {
                lappend missed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                continue
            }
            lassign $best score x y via1 metal2 metal4 landing
            lassign $landing low high metal3
            shape_add Metal2 $metal2 $spacing2
            shape_add Metal3 $metal3 $spacing3
            shape_add Metal4 $metal4 $spacing4
            lappend points [list $x $y $via1 $low $high]
            lappend ::stack_points [list $x $y $low $high $spacing3 $spacing2 $spacing4]
        }
        if {![llength $points]} {
            continue
        }

        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach point $points {
            lassign $point x y via1 low high
            $encoder newPath $layer(Metal1) ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via1
            $encoder addTechVia $via2
            $encoder addRect $low -$half_width $high $half_width
            $encoder addTechVia $via3
            incr stacks
        }
        if {$join && [llength $points] == 2} {
            lassign [lindex $points 0] x_a y_a
            lassign [lindex $points 1] x_b y_b
            $encoder newPath $layer(Metal4) ROUTED
            $encoder addPoint $x_a $y_a
            if {$y_a != $y_b} {
                $encoder addPoint $x_a $y_b
            }
            if {$x_a != $x_b} {
                $encoder addPoint $x_b $y_b
            }
        }
        $encoder end
    }
    puts "trunk pin stacks: $stacks, pins without one: [llength $missed] $missed"

    # blockages beside each Metal3 landing
    set ::stack_blockages {}
    set depth $metal3_width
    foreach point $::stack_points {
        lassign $point x y low high spacing
        set east [list [expr {$x + $high + $spacing}] [expr {$y - $half_width}] \
            [expr {$x + $high + $spacing + $depth}] [expr {$y + $half_width}]]
        set west [list [expr {$x + $low - $spacing - $depth}] [expr {$y - $half_width}] \
            [expr {$x + $low - $spacing}] [expr {$y + $half_width}]]
        foreach rect [list $east $west] {
            if {[shape_clear Metal3 $rect [$layer(Metal3) getSpacing]]} {
                lassign $rect x1 y1 x2 y2
                lappend ::stack_blockages [odb::dbObstruction_create $block $layer(Metal3) $x1 $y1 $x2 $y2]
            }
        }
    }
}

# blockages beside the Metal2 and Metal4 landings of every stack
# under the tree's non-default spacing a neighbour on the next track is too
# close to a landing. where one was routed there, the router took the stack
# apart and reached the pin off the track grid below Metal4. the blockages
# stand at the non-default spacing, because the router holds a landing that
# far from a blockage too.
proc stack_side_blockages {points layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set landing [via_box [$tech findVia Via1_XY_s] Metal2]
    set ::stack_shapes [dict create]
    supply_shapes $block
    foreach name $layers {
        set layer($name) [$tech findLayer $name]
        foreach point $points {
            lassign $point x y
            shape_add $name [rect_around $x $y $landing] [$layer($name) getSpacing]
        }
    }
    foreach point $points {
        lassign $point x y low high spacing3 spacing2 spacing4
        foreach name $layers {
            set spacing [expr {$name eq "Metal2" ? $spacing2 : $spacing4}]
            if {$spacing <= [$layer($name) getSpacing]} {
                continue
            }
            set depth [$layer($name) getWidth]
            lassign [rect_around $x $y $landing] x1 y1 x2 y2
            set east [list [expr {$x2 + $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing + $depth}] [expr {$y2 + $spacing}]]
            set west [list [expr {$x1 - $spacing - $depth}] [expr {$y1 - $spacing}] [expr {$x1 - $spacing}] [expr {$y2 + $spacing}]]
            foreach rect [list $east $west] {
                if {[shape_clear $name $rect [$layer($name) getSpacing]]} {
                    lassign $rect bx1 by1 bx2 by2
                    lappend ::stack_blockages [odb::dbObstruction_create $block $layer($name) $bx1 $by1 $bx2 $by2]
                }
            }
        }
    }
}

proc remove_stack_blockages {} {
    foreach obstruction $::stack_blockages {
        odb::dbObstruction_destroy $obstruction
    }
    set ::stack_blockages {}
}

# trunk nets with a wire, not a via or patch, below Metal4
proc trunks_with_low_wires {trunks} {
    set found {}
    set shape [odb::dbShape]
    foreach net $trunks {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia] && ![$iterator isPatch] && [[$shape getTechLayer] getName] in {Metal1 Metal2 Metal3}} {
                lappend found $net
                break
            }
        }
    }
    return $found
}
