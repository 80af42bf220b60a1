set_thread_count 4

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set top [$block getName]
set die [$block getDieArea]
set abstract $::env(STAGE_OUTPUT)/$top.lef

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect_line {box} {
    return "        RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

proc set_lines {shapes} {
    set lines {}
    foreach rect [odb::getRectangles $shapes] {
        if {[$rect dx] == 0 || [$rect dy] == 0} {
            continue
        }
        lappend lines [rect_line [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    return $lines
}

# keep-out
# the northeast corner carries an obstruction on every routing layer, and
# every one of them must be the same rectangle
set keep_out {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $found] != 1} {
        error "[$layer getName] has [llength $found] obstructions at the northeast corner, not 1"
    }
    if {$keep_out eq ""} {
        set keep_out [lindex $found 0]
    } elseif {[lindex $found 0] ne $keep_out} {
        error "keep-out on [$layer getName] is [lindex $found 0], not $keep_out"
    }
}
set outline [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    [odb::newSetFromRect {*}$keep_out]]

# reserved Metal5 tracks
# the floorplan blocks each one at the width of a minimum wire across the die
set metal5 [$tech findLayer Metal5]
set reserved_y {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal5 && [$box getDY] == [$metal5 getWidth] \
            && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend reserved_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set reserved_y [lsort -integer $reserved_y]
if {[llength $reserved_y] < 2} {
    error "found [llength $reserved_y] reserved Metal5 tracks"
}
set reserved_pitch [expr {[lindex $reserved_y 1] - [lindex $reserved_y 0]}]
foreach low [lrange $reserved_y 0 end-1] high [lrange $reserved_y 1 end] {
    if {$high - $low != $reserved_pitch} {
        error "reserved Metal5 tracks at [um $low] and [um $high] break the pitch of [um $reserved_pitch]"
    }
}

# the block's own wires on the tracks beside a reserved one stand at minimum
# spacing from a minimum wire on it, so the Metal5 obstruction is declared at
# the minimum width and the slot is a minimum wire and minimum spacing wide
set rule_width [$metal5 getWidth]
set band_length [expr {[$die xMax] - [$die xMin]}]
set clearance [expr {$rule_width / 2 + [$metal5 findV55Spacing $rule_width $band_length]}]
set slots [odb::newSetFromRect 0 0 0 0]
foreach y $reserved_y {
    set slots [odb::orSet $slots [odb::newSetFromRect [$die xMin] [expr {$y - $clearance}] \
        [$die xMax] [expr {$y + $clearance}]]]
}

# pins
set pin_shapes [dict create]
set pin_text {}
set names {}
foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
}
foreach name [lsort -dictionary $names] {
    set bterm [$block findBTerm $name]
    lappend pin_text "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;"
    lappend pin_text "@antenna $name"
    foreach bpin [$bterm getBPins] {
        lappend pin_text "    PORT"
        set port_layer ""
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict lappend pin_shapes $layer $rect
            if {$layer ne $port_layer} {
                lappend pin_text "      LAYER $layer ;"
                set port_layer $layer
            }
            lappend pin_text [rect_line $rect]
        }
        lappend pin_text "    END"
    }
    lappend pin_text "  END $name"
}

# antenna figures of the pins
# the partial areas of the block's own wiring are not held in the database,
# so they are taken from an abstract that the tool writes to a scratch file
set scratch $::env(STAGE_OUTPUT)/$top.antenna.lef
write_abstract_lef $scratch
set antenna [dict create]
set current ""
set handle [open $scratch]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> current]} {
        dict set antenna $current {}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $current} {
        set current ""
    } elseif {$current ne "" && [regexp {^\s*ANTENNA} $line]} {
        dict lappend antenna $current "    [string trim $line]"
    }
}
close $handle
file delete $scratch

# obstructions
# Metal1 to Metal4 and their vias cover the outline less the keep-out. a pin
# layer leaves its spacing free around each pin so that the chip can reach it
# from the edge.
set obstruction_text {}
lappend obstruction_text "    LAYER OVERLAP ;" {*}[set_lines $outline]
set routed 0
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} {
        set routed 1
    }
    if {!$routed || ($type ne "ROUTING" && $type ne "CUT")} {
        continue
    }
    if {$layer eq $metal5} {
        break
    }
    set region $outline
    if {[dict exists $pin_shapes [$layer getName]]} {
        set spacing_free [$layer getSpacing]
        foreach rect [dict get $pin_shapes [$layer getName]] {
            set region [odb::subtractSet $region [odb::newSetFromRect \
                [expr {[lindex $rect 0] - $spacing_free}] [expr {[lindex $rect 1] - $spacing_free}] \
                [expr {[lindex $rect 2] + $spacing_free}] [expr {[lindex $rect 3] + $spacing_free}]]]
        }
    }
    lappend obstruction_text "    LAYER [$layer getName] ;" {*}[set_lines $region]
}

# Metal5 is covered but for a slot around each reserved track
lappend obstruction_text "    LAYER Metal5 DESIGNRULEWIDTH [um $rule_width] ;" \
    {*}[set_lines [odb::subtractSet $outline $slots]]

# above Metal5 only the supply shapes that no pin already shows
set upper_layers {}
set above 0
foreach layer [$tech getLayers] {
    if {$layer eq $metal5} {
        set above 1
    } elseif {$above && [$layer getType] eq "ROUTING"} {
        lappend upper_layers $layer
    }
}
foreach layer $upper_layers {
    set drawn [odb::newSetFromRect 0 0 0 0]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
                foreach box $boxes {
                    if {[$box getTechLayer] eq $layer} {
                        set drawn [odb::orSet $drawn [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                    }
                }
            }
        }
    }
    if {[dict exists $pin_shapes [$layer getName]]} {
        foreach rect [dict get $pin_shapes [$layer getName]] {
            set drawn [odb::subtractSet $drawn [odb::newSetFromRect {*}$rect]]
        }
    }
    set lines [set_lines $drawn]
    if {[llength $lines] > 0} {
        lappend obstruction_text "    LAYER [$layer getName] ;" {*}$lines
    }
}

# abstract
set handle [open $abstract w]
puts $handle "VERSION 5.8 ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle ""
puts $handle "MACRO $top"
puts $handle "  CLASS BLOCK ;"
puts $handle "  FOREIGN $top 0 0 ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach line $pin_text {
    if {[regexp {^@antenna (\S+)$} $line -> name]} {
        if {[dict exists $antenna $name]} {
            foreach antenna_line [dict get $antenna $name] {
                puts $handle $antenna_line
            }
        }
    } else {
        puts $handle $line
    }
}
puts $handle "  OBS"
foreach line $obstruction_text {
    puts $handle $line
}
puts $handle "  END"
puts $handle "END $top"
puts $handle ""
puts $handle "END LIBRARY"
close $handle

puts [format "abstract: keep-out (%s %s) (%s %s) um" {*}[lmap value $keep_out {um $value}]]
puts [format "abstract: %d reserved Metal5 tracks from y %s um at %s um, slot %s um each side" \
    [llength $reserved_y] [um [lindex $reserved_y 0]] [um $reserved_pitch] [um $clearance]]
puts "abstract: wrote $abstract"
