source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/backend.tcl
read_corner_checkpoint
read_constraints

# global routing
# the reserved Metal5 tracks keep their obstructions from the power grid stage
keep_trunk_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $stage_output/congestion.rpt
estimate_parasitics -global_routing
report_corner_timing "after global routing"

# repair on global routes
# the hold margin of the clock tree stage does not all survive the routes'
# parasitics at the SRAM inputs, so hold is repaired again here. a margin of
# 0.1 ns left 18 ps at sign-off's fast corner, on an SRAM data input, and on
# the tree without sg13g2_buf_1 a margin of 0.15 ns left 21 ps in the flow.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.2
pad_wide_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing "after repair on global routes"
write_checkpoint global_route

# a route that starts from a missed clock does not converge, so the stage
# stops here rather than spend the detailed router's time on it
set setup_limit -0.1
if {[worst_setup_slack] < $setup_limit} {
    error "worst setup slack after global routing is below $setup_limit ns"
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $stage_output/antenna_global.rpt

# detailed routing
# the trunk pins get their via stacks first. a trunk net that still has wire
# below Metal4 loses its wiring and is routed again from new stacks, for up to
# four more rounds, since a round that moves one net can displace a neighbour.
# in the rounds the Metal2 landings get side blockages too. a neighbour on the
# next Metal2 track made the router move a clock gate's Via1 and Via2 off the
# track grid and join them to the Via3 by a Metal3 jog of 25 nm.
source [file dirname [info script]]/trunk_access.tcl
set trunks [clock_trunk_nets]
set trunk_names {}
foreach net $trunks {
    lappend trunk_names [$net getName]
}
trunk_pin_stacks $trunks
stack_side_blockages $::stack_points {Metal4}
detailed_route -first_nets $trunk_names -output_drc $stage_output/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3600
set violations [detailed_route_num_drvs]
remove_stack_blockages
set low_trunks [trunks_with_low_wires $trunks]
puts "trunk nets with wire below Metal4: [llength $low_trunks]"
for {set round 1} {$round <= 4 && [llength $low_trunks]} {incr round} {
    foreach net $low_trunks {
        odb::dbWire_destroy [$net getWire]
    }
    trunk_pin_stacks $low_trunks
    stack_side_blockages $::stack_points {Metal2 Metal4}
    detailed_route -first_nets $trunk_names -output_drc $stage_output/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3600
    set violations [detailed_route_num_drvs]
    remove_stack_blockages
    set low_trunks [trunks_with_low_wires $trunks]
    puts "trunk nets with wire below Metal4 after round $round: [llength $low_trunks]"
}

# a trunk net still below Metal4 after the rounds gets its whole route drawn,
# where it has two pins. the router had joined two abutting pins, a clock
# gate's and its root buffer's, on Metal1 and dropped both stacks. no Metal4
# blockage goes beside these stacks, since the drawn path leaves them sideways.
if {[llength $low_trunks]} {
    foreach net $low_trunks {
        odb::dbWire_destroy [$net getWire]
    }
    trunk_pin_stacks $low_trunks 1
    detailed_route -first_nets $trunk_names -output_drc $stage_output/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3600
    set violations [detailed_route_num_drvs]
    remove_stack_blockages
    set low_trunks [trunks_with_low_wires $trunks]
    puts "trunk nets with wire below Metal4 after drawn routes: [llength $low_trunks]"
}
puts "router violations: $violations"
set faults 0
if {[llength [info procs wiring_faults]]} {
    set faults [wiring_faults]
    puts "wiring faults: $faults"
}
check_antennas -report_file $stage_output/antenna.rpt
write_checkpoint detailed_route
if {$violations > 0} {
    error "the detailed router left $violations violations"
}
if {$faults > 0} {
    error "the wiring has $faults opens or dead ends"
}

# filler cells
# plain filler only: the kit's decap cells break Metal1 spacing at sign-off
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $stage_output/check_placement.json
# extraction drops the router's patches, so the checkpoint comes first
write_checkpoint route

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_output/route.spef
read_spef $stage_output/route.spef
report_corner_timing "after detailed routing"
report_design_area
