source [file dirname [info script]]/setup.tcl
read_checkpoint

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal5 slots
# a Metal5 strap must keep off every reserved track, so it fills the four
# tracks between two of them: 1.40 um wide, 0.35 um clear of each reserved
# wire's centre line plus spacing. VDD and VSS take neighbouring slots.
set metal5 [$tech findLayer Metal5]
set track_y [[$block findTrackGrid $metal5] getGridY]
set first_track [expr {[lindex $track_y 0] / double($dbu)}]
set track_pitch [expr {([lindex $track_y 1] - [lindex $track_y 0]) / double($dbu)}]
set slot [expr {5 * $track_pitch}]
set strap_width 1.40
set strap_spacing [expr {$slot - $strap_width}]
set slot_edge [expr {($slot - $strap_width) / 2}]
proc slot_offset {origin} {
    # pdngen measures the offset to the centre of the first strap
    set phase [expr {fmod($origin - $::first_track, $::slot)}]
    return [expr {fmod($::slot - $phase + $::slot_edge, $::slot) + $::strap_width / 2}]
}

# core grid
# TopMetal1 straps carry the supply north and south and are the block's pins.
# the Metal1 rails reach them through stacks, which the DR-10 step below thins
# to the rails that are clear of reserved tracks.
define_pdn_grid -name core -starts_with GROUND -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 80.0 -spacing 34.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grids
# each SRAM takes Metal5 straps every 25.2 um (twelve slots) across its
# Metal4 VDD!, VDDARRAY! and VSS! pins. the periphery band of VDD! is 47 um
# high, so every band of every row, R0 or MX, is crossed at least once.
set macro_pitch [expr {12 * $slot}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set grid sram_[regsub -all {[^A-Za-z0-9]} $name _]
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    define_pdn_grid -name $grid -macro -instances $name -starts_with POWER -halo {0 0 0 0} \
        -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -spacing $strap_spacing \
        -pitch $macro_pitch -offset [slot_offset $bottom]
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# pdngen drops every rail stack while the reserved-track obstructions are in
# place, so they are lifted for it and put back after. the DR-10 step below
# then removes the stacks that really reach a reserved track.
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal5} {
        lappend reserved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
pdngen
foreach box $reserved_boxes {
    odb::dbObstruction_create $block $metal5 {*}$box
}

# a grade whose floorplan differs from release 1.0's can name a script that
# draws release 1.0's supply pins, before the rails are thinned below
if {[info exists ::env(SUPPLY_PIN_SCRIPT)] && $::env(SUPPLY_PIN_SCRIPT) ne ""} {
    source $::env(SUPPLY_PIN_SCRIPT)
}

# DR-10: rails and reserved tracks
# a rail stack lands on Metal5 with a pad 0.62 um high (TopVia1 cut 0.42 plus
# 0.10 enclosure). a rail whose pad would come within spacing of a reserved
# wire loses its stacks and is stitched on Metal2 to a rail of the same net
# two rows away that keeps them.
set landing_half [expr {round(0.31 * $dbu)}]
set keep_clear [expr {$landing_half + round(0.21 * $dbu) + [$metal5 getWidth] / 2}]
set reserved_y {}
foreach box $reserved_boxes {
    lappend reserved_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}
proc rail_is_clear {y} {
    foreach track $::reserved_y {
        if {abs($track - $y) < $::keep_clear} {
            return 0
        }
    }
    return 1
}

# rails by net, with the x extent of each row
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
array set rail_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set flipped [expr {[$row getOrient] eq "MX"}]
    set bottom_net [expr {$flipped ? "VDD" : "VSS"}]
    set top_net [expr {$flipped ? "VSS" : "VDD"}]
    lappend rail_spans([$box yMin]) [list $bottom_net [$box xMin] [$box xMax]]
    lappend rail_spans([$box yMax]) [list $top_net [$box xMin] [$box xMax]]
}
proc rail_net_at {y x} {
    if {![info exists ::rail_spans($y)]} {
        return ""
    }
    foreach span $::rail_spans($y) {
        lassign $span net low high
        if {$x >= $low && $x <= $high} {
            return $net
        }
    }
    return ""
}

# remove stacks on blocked rails
set metal1 [$tech findLayer Metal1]
set patch_limit [expr {2 * $dbu}]
set removed 0
array set stacks {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            # a stack is its vias plus small landing patches on Metal2 to Metal5
            if {![$sbox isVia]} {
                set layer [$sbox getTechLayer]
                if {$layer eq $metal1 || [$sbox getDX] > $patch_limit || [$sbox getDY] > $patch_limit} {
                    continue
                }
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {[rail_net_at $y $x] ne $net_name} {
                continue
            }
            if {[rail_is_clear $y]} {
                set stacks($net_name,$y,$x) 1
            } else {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "DR-10: removed $removed vias and patches of stacks on rails at reserved tracks"

# Metal2 stitches
# each stitch runs four Metal2 tracks west of the stack at a TopMetal1 strap,
# from the blocked rail to the clear rail two rows up or down.
# a stitch ends at the two rail centres, where Via1 pads of its own width
# close it. an end that reached past a channel's first rail would lie in the
# row slot that the SRAM below fills in part, and the legality check counts
# any Metal2 there as a blockage over the SRAM.
set metal2 [$tech findLayer Metal2]
set via1 [$tech findVia Via1_YX]
set metal2_pitch [expr {round(0.48 * $dbu)}]
set stitch_half [expr {round(0.145 * $dbu)}]
set stitches 0
set long_stitches 0
array set connected {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set strap_x {}
    foreach key [array names stacks $net_name,*] {
        lappend strap_x [lindex [split $key ,] 2]
    }
    set strap_x [lsort -integer -unique $strap_x]
    foreach y [lsort -integer [array names rail_spans]] {
        if {[rail_is_clear $y]} {
            continue
        }
        foreach x $strap_x {
            if {[rail_net_at $y $x] ne $net_name} {
                continue
            }
            # at the edge of a row region the rail two rows away may be
            # missing or blocked too, and the stitch then spans four rows
            set target ""
            foreach rows {2 -2 4 -4} {
                set other [expr {$y + $rows * $row_height_dbu}]
                if {[info exists stacks($net_name,$other,$x)]} {
                    set target $other
                    break
                }
            }
            if {$target eq ""} {
                continue
            }
            if {abs($target - $y) > 2 * $row_height_dbu} {
                incr long_stitches
            }
            set connected($y,$x) 1
            set stitch_x [expr {(($x / $metal2_pitch) - 4) * $metal2_pitch}]
            set low [expr {min($y, $target)}]
            set high [expr {max($y, $target)}]
            odb::dbSBox_create $swire $metal2 [expr {$stitch_x - $stitch_half}] $low \
                [expr {$stitch_x + $stitch_half}] $high STRIPE
            odb::dbSBox_create $swire $via1 $stitch_x $y STRIPE
            odb::dbSBox_create $swire $via1 $stitch_x $target STRIPE
            incr stitches
        }
    }
}
puts "DR-10: $stitches Metal2 stitches, $long_stitches of them over four rows"

# every rail must reach the grid
# a rail is a row's edge from one end to the other. it counts as fed if it
# keeps a stack or takes a stitch at one strap at least.
foreach key [array names stacks] {
    lassign [split $key ,] net_name y x
    set connected($y,$x) 1
}
set floating 0
foreach y [array names rail_spans] {
    foreach span $rail_spans($y) {
        lassign $span net_name low high
        set fed 0
        foreach key [array names connected $y,*] {
            set x [lindex [split $key ,] 1]
            if {$x >= $low && $x <= $high} {
                set fed 1
                break
            }
        }
        if {!$fed} {
            incr floating
            puts "DR-10: $net_name rail at y [expr {$y / double($dbu)}] from x [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] reaches no strap"
        }
    }
}
if {$floating > 0} {
    error "DR-10: $floating rails reach no strap"
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

write_checkpoint pdn
