source [file dirname [info script]]/../../flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_slow_liberty
read_verilog $::env(DESIGN_NETLIST)
link_design $top

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# measured areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "expected 8 SRAM macros, found [llength $macros]"
}

# outline
# the grade keeps release 1.0's outline, so the chip takes it in the same
# place. it is computed as release 1.0 computed it, from the cell area frozen
# then and the area of the eight 512x32 macros (685.49 x 219.77 um), never
# from the grade's own cells and macros.
set utilization 0.52
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
proc usable_area {height} {
    set width [expr {1.5 * $height}]
    set core [expr {($width - 2 * $::margin_x) * ($height - 2 * $::margin_y)}]
    set keep_out [expr {($width / 5.0 - $::margin_x) * ($height / 4.0 - $::margin_y)}]
    return [expr {$core - $keep_out}]
}
set frozen_cell_area 458738.0
set frozen_macro_area [expr {8 * 685.49 * 219.77}]
set needed [expr {($frozen_cell_area + $frozen_macro_area) / $utilization}]
set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    if {[usable_area $middle] < $needed} {
        set low $middle
    } else {
        set high $middle
    }
}
set core_height [expr {round(($high - 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round((1.5 * $high - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_right $core_top] \
    -site CoreSite

# tracks
# on the cells' grid, so every Metal1 rail sits on a Metal5 track
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# northeast keep-out
set keep_out_x [expr {$margin_x + floor(($die_width * 0.8 - $margin_x) / $site_width) * $site_width}]
set keep_out_y [expr {$margin_y + floor(($die_height * 0.75 - $margin_y) / $row_height) * $row_height}]
create_blockage -region [list $keep_out_x $keep_out_y $core_right $core_top]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} {
        continue
    }
    odb::dbObstruction_create $block $layer \
        [expr {round($keep_out_x * $dbu)}] [expr {round($keep_out_y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# macros
# four rows from substream 0 at the north, as in release 1.0: rows 0 and 1
# face each other across channel A and rows 2 and 3 across channel B, and rows
# 1 and 2 stand back to back. the 256x32 has its pins on its south edge like
# the 512x32, so rows 0 and 2 stay R0 and rows 1 and 3 MX.
# the 330 um of height that the shorter macros free goes to the channels. with
# a tall south band the bit windows of substreams 2 and 3 were placed under row
# 3, and their read data overflowed the column gap on its way down. channel B
# now holds the demultiplexer and both windows beside their read registers, and
# channel A holds window 1 and the read data of row 0 on its way east to the
# header window. the south band keeps the register file, the sequencer, the
# reset synchronizers and the clock entry, and the block ends at the core's
# top edge.
set south_band 170.0
set channel_a 355.0
set channel_b 390.0
set back_gap 20.0
set west_column 85.0
set column_gap 50.0
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# rows go up from the south band, each on the first row edge that leaves
# the full channel or gap below it
proc on_row {y} {
    return [expr {$::margin_y + ceil(($y - $::margin_y) / $::row_height - 1e-6) * $::row_height}]
}
set row_y(3) [on_row [expr {$margin_y + $south_band}]]
set row_y(2) [on_row [expr {$row_y(3) + $macro_height + $channel_b}]]
set row_y(1) [on_row [expr {$row_y(2) + $macro_height + $back_gap}]]
set row_y(0) [on_row [expr {$row_y(1) + $macro_height + $channel_a}]]
set north_band [expr {$core_top - $row_y(0) - $macro_height}]
if {$north_band < 0} {
    error "macro row 0 ends [expr {-$north_band}] um above the core"
}
set row_orient {0 R0 1 MX 2 R0 3 MX}

# strap clearance
# the grid script centres a TopMetal1 strap every 40 um from 20 um inside the
# core, 6 um wide. a strap across the end of a row beside a macro leaves rail
# stacks on reserved tracks and Metal2 stitches at the macro's edge, so every
# macro edge keeps 8 um from a strap's centre. the 256x32 is 702.83 um wide,
# which brings its two edges near a strap together unless each column is
# moved east to the first site where both edges are clear.
set strap_first [expr {$margin_x + 20.0}]
set strap_pitch 40.0
set strap_clearance 8.0
proc clear_of_straps {x} {
    foreach edge [list $x [expr {$x + $::macro_width}]] {
        set phase [expr {fmod($edge - $::strap_first, $::strap_pitch)}]
        if {$phase < $::strap_clearance || $phase > $::strap_pitch - $::strap_clearance} {
            return 0
        }
    }
    return 1
}
proc first_clear_site {x} {
    set x [expr {$::margin_x + ceil(($x - $::margin_x) / $::site_width - 1e-6) * $::site_width}]
    while {![clear_of_straps $x]} {
        set x [expr {$x + $::site_width}]
    }
    return $x
}
set column_x(lo) [first_clear_site [expr {$margin_x + $west_column}]]
set column_x(hi) [first_clear_site [expr {$column_x(lo) + $macro_width + $column_gap}]]
set macro_east [expr {$column_x(hi) + $macro_width}]
if {$macro_east > $keep_out_x} {
    error "macro block ends at $macro_east, past the keep-out at $keep_out_x"
}

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {u_fifo([0-3])[./]u_sram_(lo|hi)[./]u_macro$} $name -> substream half]} {
        error "macro $name is not u_fifoS.u_sram_lo/hi.u_macro"
    }
    set x [expr {round($column_x($half) * $dbu)}]
    set y [expr {round($row_y($substream) * $dbu)}]
    $inst setOrient [dict get $row_orient $substream]
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    }
    $inst setPlacementStatus FIRM
}

# east corridor
# beside the back-to-back rows 1 and 2, the strip between the macro block and
# the east edge carries the header window's and lane 1's buses down to the
# output stage. global routes overflowed there with the cells at full density,
# so cells are held to a third of the area.
create_blockage -region [list $macro_east $row_y(2) $core_right [expr {$row_y(1) + $macro_height}]] -max_density 33

# rows
# none under or beside the macros, nor in the gap between rows 1 and 2
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set gap_low [expr {($row_y(2) + $macro_height) * $dbu}]
set gap_high [expr {$row_y(1) * $dbu}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $gap_high && [$box yMax] > $gap_low \
            && [$box xMax] > $column_x(lo) * $dbu && [$box xMin] < $macro_east * $dbu} {
        odb::dbRow_destroy $row
    }
}

# column gap
# the only way north and south inside the macro block on Metal1 to Metal4,
# so it has no rows beside the macros. rails there would also make the grid
# script draw a TopMetal1 strap of the missing net into the gap, which is not
# one of the block's supply pins.
set gap_west [expr {round(($column_x(lo) + $macro_width) * $dbu)}]
set gap_east [expr {round($column_x(hi) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east} {
        odb::dbRow_destroy $row
    }
}

# no row or rail may reach the keep-out
set rail_half 0.22
set keep_out_low [expr {round(($keep_out_y - $rail_half) * $dbu)}]
set keep_out_west [expr {round($keep_out_x * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $keep_out_low || [$box xMax] <= $keep_out_west} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($keep_out_west - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

# pins
# every pin is drawn exactly as release 1.0 has it, from the committed pin
# table, since the chip takes the grade in the same place
set pin_table [file dirname [info script]]/pins.tsv
set file [open $pin_table]
set placed 0
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign [split $line \t] name direction layer_name x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of $pin_table is not a port of the netlist"
    }
    if {[llength [$bterm getBPins]]} {
        error "pin $name appears twice in $pin_table"
    }
    set layer [$tech findLayer $layer_name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    # the database calls a fixed pin firm, and writes it to DEF as FIXED
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
}
close $file
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin in $pin_table"
    }
}

# reserved Metal5 tracks
# every fifth Metal5 track from the block's first one belongs to the chip
set metal5 [$tech findLayer Metal5]
set grid [$block findTrackGrid $metal5]
set reserved 0
set half_width [expr {[$metal5 getWidth] / 2}]
set tracks [$grid getGridY]
for {set index 0} {$index < [llength $tracks]} {incr index 5} {
    set y [lindex $tracks $index]
    odb::dbObstruction_create $block $metal5 0 [expr {$y - $half_width}] \
        [expr {round($die_width * $dbu)}] [expr {$y + $half_width}]
    incr reserved
}

pad_wide_cells

puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "areas: cells %.0f um2, macros %.0f um2, utilization %.2f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height \
        - ($core_right - $keep_out_x) * ($core_top - $keep_out_y))}]]
puts [format "macro rows at y %.2f %.2f %.2f %.2f um, columns at x %.2f %.2f um, east edge %.2f um, north band %.2f um" \
    $row_y(0) $row_y(1) $row_y(2) $row_y(3) $column_x(lo) $column_x(hi) $macro_east $north_band]
puts "pins: $placed from $pin_table"
puts "reserved Metal5 tracks: $reserved"
write_checkpoint floorplan
