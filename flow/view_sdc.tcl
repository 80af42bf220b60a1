# runs in openroad, which reads the layout only as DEF
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)]} {
    set sram_master $::env(SRAM_MASTER)
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(VIEW_DEF)

# one mode and corner a session, since the register nearest the mean clock
# arrival differs between corners. many registers lie within a picosecond of
# the mean, and which of them is nearest follows the cell library's revision,
# so the cells take the flow platform's Liberty, which sign-off times with
set corner $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
read_spef $::env(VIEW_SPEF)

# constraint lines
# the sign-off command's own procedures are dropped, sourced files are taken in, and the clocks
# are propagated without the flow's switch
proc constraint_lines {path} {
    set file [open $path]
    set text [string trimright [read $file] \n]
    close $file
    set lines {}
    set inside_switch 0
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] ([^\]]+)\]\s*$} $line -> name]} {
            lappend lines "" {*}[constraint_lines [file join [file dirname $path] $name]]
            continue
        }
        if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
            set inside_switch 1
            continue
        }
        if {$inside_switch && $line eq "\}"} {
            set inside_switch 0
            continue
        }
        if {$inside_switch} {
            set line [string trimleft $line]
        }
        lappend lines $line
    }
    return $lines
}

# port budget reference
# the register clock pin whose clock arrival, midway between early and late,
# is nearest the mean over the clock's registers. SRAMs are no sinks of the
# tree and are left out. equal distances go to the first name.
set macro_masters {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macro_masters [[$instance getMaster] getName]
    }
}

proc at_mean_arrival {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "$clock reaches [get_full_name $pin] without a rising edge"
        }
        dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    if {![dict size $arrivals]} {
        error "$clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set ranked {}
    dict for {name arrival} $arrivals {
        lappend ranked [list [expr {abs($arrival - $mean)}] $name]
    }
    set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    set ::reference($clock) $name
    puts [format "%s: mean arrival %.4f ns over %d registers, reference %s at %.4f ns" \
        $clock $mean [dict size $arrivals] $name [dict get $arrivals $name]]
    return [list -clock $clock -reference_pin [get_pins $name]]
}

# resolve
# the lines are read once here, and the pin that each budget resolved to
# then takes the place of its call
set lines [constraint_lines $::env(VIEW_MODE_SDC)]
set output $::env(VIEW_SDC_OUT)
set resolving $output.resolve
set file [open $resolving w]
puts $file [join $lines \n]
close $file
read_sdc $resolving
file delete $resolving

# view
set file [open $output w]
foreach line $lines {
    if {[regexp {^(.*)\[at_mean_arrival (\w+)\](.*)$} $line -> head clock tail]} {
        puts $file "# register nearest the mean arrival of $clock at the $corner corner"
        set line "$head\[list -clock $clock -reference_pin \[get_pins {$::reference($clock)}\]\]$tail"
    }
    puts $file $line
}
close $file
puts "wrote $output"
