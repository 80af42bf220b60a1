source [file dirname [info script]]/setup.tcl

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
# (cells + macros) / (core - keep-out) = 0.52 on a 3:2 die, padding excluded.
# the keep-out is a fifth of the die width by a quarter of its height, so only
# its part inside the core counts against the core.
set utilization 0.52
# the margins are whole sites across and whole rows up, so the core starts on
# the die's site and Metal5 track grids.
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
# the outline was fixed at RTL freeze from the cell area measured then, so a
# later RTL change raises the utilization instead of moving the outline
set frozen_cell_area 458738.0
set needed [expr {($frozen_cell_area + $macro_area) / $utilization}]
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
# signal tracks on the cells' grid (0.48 across, 0.42 up), so every Metal1 rail
# sits on a Metal5 track. the grid script counts on that.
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
# four rows from substream 0 at the north. rows 0 and 1 face each other across
# channel A and rows 2 and 3 across channel B, so every row's pin edge meets a
# channel. rows 1 and 2 stand back to back.
set channel 120.0
set back_gap 20.0
set west_column 160.0
set column_gap 30.0
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
proc on_row {y} {
    return [expr {$::margin_y + floor(($y - $::margin_y) / $::row_height) * $::row_height}]
}
set row_y(0) [on_row [expr {$core_top - $macro_height}]]
set row_y(1) [on_row [expr {$row_y(0) - $channel - $macro_height}]]
set row_y(2) [on_row [expr {$row_y(1) - $back_gap - $macro_height}]]
set row_y(3) [on_row [expr {$row_y(2) - $channel - $macro_height}]]
set row_orient {0 R0 1 MX 2 R0 3 MX}
set column_x(lo) [expr {$margin_x + ceil($west_column / $site_width) * $site_width}]
set column_x(hi) [expr {$column_x(lo) + ceil(($macro_width + $column_gap) / $site_width) * $site_width}]
set macro_east [expr {$column_x(hi) + $macro_width}]
if {$macro_east > $keep_out_x} {
    error "macro block ends at $macro_east, past the keep-out at $keep_out_x"
}
# the south band takes the register file, the reset synchronizers and the
# clock entry, so it must be at least as high as a channel
set south_band [expr {$row_y(3) - $margin_y}]
if {$south_band < $channel} {
    error "south band is only $south_band um high"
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

# column gap
# the gap between the two SRAM columns is the only way north and south inside
# the macro block, and cells placed in it take its tracks. soft blockages
# beside the macros keep global placement out of it and leave the channels
# open for the read and write registers.
set gap_west [expr {round(($column_x(lo) + $macro_width) * $dbu)}]
set gap_east [expr {round($column_x(hi) * $dbu)}]
set beside_macros [list \
    $row_y(3) [expr {$row_y(3) + $macro_height}] \
    $row_y(2) [expr {$row_y(1) + $macro_height}] \
    $row_y(0) [expr {$row_y(0) + $macro_height}]]
foreach {low high} $beside_macros {
    set blockage [odb::dbBlockage_create $block $gap_west [expr {round($low * $dbu)}] \
        $gap_east [expr {round($high * $dbu)}]]
    $blockage setSoft
}

# rows
# rows under and beside the macros go, and so do those in the 20 um gap
# between rows 1 and 2.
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

# no row may reach the keep-out, nor may its rail, which stands half its
# width past the row's edge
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
# link on the west edge, output on the east edge below the keep-out, and the
# register port, clocks, resets and test pins on the south edge.
set west_low [expr {$row_y(3)}]
set west_high [expr {$row_y(0)}]
set east_low [expr {$row_y(3)}]
set east_high [expr {$keep_out_y - 20.0}]
set_io_pin_constraint -pin_names [get_ports link_*] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [get_ports out_*] -region right:$east_low-$east_high
set south_pins [get_ports {cfg_* rst_* scan_*}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$margin_x-[expr {$column_x(hi)}]

# clock pins sit where their trees start: clk_core between the macro block and
# the east region, clk_link under the west column, clk_cfg beside the register port.
set clock_x [dict create \
    clk_core [expr {$macro_east + 15.0}] \
    clk_link [expr {$margin_x + 60.0}] \
    clk_cfg [expr {$margin_x + 400.0}]]
# the pin placer does not keep its spacing from these fixed pins, and a signal
# pin one track from a clock pin takes the Metal3 and Metal4 room that the
# clock's stack needs under the tree's wider spacing. the edge is closed to
# other pins within the pin spacing of each clock pin.
set pin_spacing 2.0
set clock_clear {}
dict for {clock x} $clock_x {
    set x [expr {round($x / $site_width) * $site_width + 0.24}]
    place_pin -pin_name $clock -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend clock_clear -exclude [format "bottom:%.2f-%.2f" \
        [expr {$center - $pin_spacing}] [expr {$center + $pin_spacing}]]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $pin_spacing -corner_avoidance 20 {*}$clock_clear

# reserved Metal5 tracks
# every fifth Metal5 track from the block's first one belongs to the chip.
# each is blocked across the whole die at the width of a minimum wire.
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
puts "reserved Metal5 tracks: $reserved"
write_checkpoint floorplan
