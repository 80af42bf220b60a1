source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/backend.tcl
read_corner_checkpoint
set ::clock_tree_built 0
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl

# routing layers
# clock nets above the leaf level take Metal4 and Metal5 only, by the
# manufacturability rule, and the global router keeps every later stage to it
set_routing_layers -signal $signal_layers -clock $trunk_layers
estimate_parasitics -placement

# tree cells
# sg13g2_buf_1 and sg13g2_buf_2 are left out. their A and X pins meet the
# Metal2 and Metal3 track grid 0.96 um apart, and under the tree's non-default
# spacing the router did not keep both via stacks and stepped off the pins
# below Metal4: on the layout of 12a8f60, 5 of the 8 trunk nets left below
# Metal4 ended on a sg13g2_buf_1, and six rounds of new stacks did not clear
# them. every other buffer and inverter has an output that reaches a via at a
# second height.
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set root_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# a build may narrow the tree cells through TREE_CELLS. the inverters' A and Y
# pins share the same columns or stand within 0.3 um (sg13g2_inv_4: A 0.48 to
# 2.00, Y 0.78 to 2.54), so on a denser tree two via stacks can meet one
# track as the buffers' do
if {[info exists ::env(TREE_CELLS)] && $::env(TREE_CELLS) ne ""} {
    set tree_cells $::env(TREE_CELLS)
}

# clock trees
# the kit's fanout limit of 8 holds for clock nets too, so no cluster is larger.
# the skew bound keeps the builder from spending skew on data paths. no
# distance between buffers is given: at 160 um the core tree grew to 28 levels
# and 2.97 ns of insertion delay, against 8 levels and 1.45 ns without.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -buf_list $tree_cells -root_buf $root_cells

# clock ports
# the tree builder leaves the clock gates on the port's net beside its root
# buffer, which puts the link clock's port over the fanout limit with its
# eight entry gates. a buffer takes the gates of such a port.
set block [ord::get_db_block]
foreach port {clk_core clk_link clk_cfg} {
    set net [[$block findBTerm $port] getNet]
    set gate_pins {}
    foreach iterm [$net getITerms] {
        if {[regexp {lgcp} [[[$iterm getInst] getMaster] getName]]} {
            lappend gate_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[llength [$net getITerms]] > 8 && [llength $gate_pins] > 1} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $gate_pins] \
            -buffer_name ${port}_gates -net_name ${port}_gates
    }
}
report_clock_latency

# timing repair with propagated clocks
read_constraints
estimate_parasitics -placement
report_corner_timing "after the clock tree"
repair_design
repair_timing -setup -setup_margin 0.1
# the SRAM data and mask inputs need about 1.0 ns of hold at the slow corner,
# and a margin of 0.1 ns holds them through extraction
repair_timing -hold -hold_margin 0.1

# legalization
pad_wide_cells
detailed_placement
check_placement -verbose -report_file_name $stage_output/check_placement.json
estimate_parasitics -placement

report_corner_timing "after repair"
report_clock_latency
report_design_area

# buffer trees of the scan enable and the core reset
# each is traced from its source through buffers, inverters and the reset
# bypass mux. a net over the fanout limit stops the stage.
proc buffer_tree {title net} {
    set queue [list $net]
    set buffers 0
    set widest 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {_(buf|inv|mux2)_} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "buffer tree of $title: $buffers cells, largest fanout $widest"
    if {$widest > 8} {
        error "the $title has a net with $widest loads"
    }
}
buffer_tree "scan enable" [[$block findBTerm scan_en] getNet]
set reset_sync [$block findInst {u_rst_core.sync_q2$_DFF_PN0_}]
buffer_tree "core reset" [[$reset_sync findITerm Q] getNet]

write_checkpoint cts
