# runs in sta on the hand-off files alone, one mode and corner a session
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)]} {
    set sram_master $::env(SRAM_MASTER)
}
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set output $::env(READBACK_OUT)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# a warning while the views are read fails the session as an error does
sta::redirect_string_begin
set failed [catch {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
    read_verilog $views/vdcm_edec.v
    link_design vdcm_edec
    read_spef $views/vdcm_edec_$corner.spef
    read_sdc $views/vdcm_edec_${mode}_$corner.sdc
} error]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
    puts "readback: $error"
    exit 1
}
if {[regexp -line {^Warning.*$} $messages warning]} {
    puts "readback: $warning"
    exit 1
}

# annotation
# the SRAMs' port A read data drives no load, so only a driver with a load is
# held to the SPEF
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![llength [get_pins -quiet $name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        puts "readback: no parasitics for $name"
        incr missing
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "readback: unreadable annotation report"
    exit 1
}
if {$missing} {
    exit 1
}

proc worst_slack {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_text {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format %.3f $value]
}

set setup [worst_slack max]
set hold [worst_slack min]
if {$setup eq "" || $hold eq ""} {
    puts "readback: no timed path"
    exit 1
}
set file [open $output.slack w]
puts $file [format "%-6s %-5s %8.3f %8.3f" $mode $corner $setup $hold]
close $file

# interfaces
# budgets are the largest input and output delays that the constraints give
# each interface's ports
set interfaces {
    link {clk_link {link_data* link_valid} link_ready}
    output {clk_core out_ready {out_data* out_valid}}
    register {clk_cfg {cfg_req cfg_write cfg_addr* cfg_wdata*} {cfg_rdata* cfg_ack}}
    scan {{} scan_in* scan_out*}
}
set file [open $views/vdcm_edec_${mode}_$corner.sdc]
set constraints [read $file]
close $file
set budgets {}
foreach {-> direction value prefix} [regexp -all -inline -line \
        {^set_(input|output)_delay \S+ -max ([\d.]+) \[get_ports \{?([a-z]+)_} $constraints] {
    set interface [dict get {link link out output cfg register scan scan} $prefix]
    dict lappend budgets $interface,$direction $value
}

set file [open $output.ports w]
dict for {interface facts} $interfaces {
    lassign $facts clock inputs outputs
    foreach direction {input output} ports [list $inputs $outputs] {
        set pins [get_ports $ports]
        set budget [tcl::mathfunc::max {*}[dict get $budgets $interface,$direction]]
        if {$direction eq "input"} {
            set ends [list -from $pins]
        } else {
            set ends [list -to $pins]
        }
        puts $file [format "%-6s %-5s %-9s %-6s %6.1f %8s %8s" $mode $corner $interface $direction $budget \
            [slack_text [worst_slack max {*}$ends]] [slack_text [worst_slack min {*}$ends]]]
    }
}
close $file

# clock latency at the port registers and the SRAMs
# the clocks reach the registers alike in both modes, so func alone reports
# them. least early and most late arrival, with the constraints' derates
if {$mode eq "func"} {
    set file [open $output.latency w]
    dict for {interface facts} $interfaces {
        lassign $facts clock inputs outputs
        if {$clock eq ""} {
            continue
        }
        set cells {}
        foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000] {
            lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        }
        foreach path [find_timing_paths -to [get_ports $outputs] -group_path_count 100000] {
            lappend cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        }
        set groups [dict create "$interface registers" {} SRAMs {}]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] eq $sram_master} {
                dict lappend groups SRAMs $pin
            } elseif {[get_full_name $cell] in $cells} {
                dict lappend groups "$interface registers" $pin
            }
        }
        dict for {group pins} $groups {
            if {![llength $pins]} {
                continue
            }
            set early [lmap pin $pins {get_property $pin arrival_min_rise}]
            set late [lmap pin $pins {get_property $pin arrival_max_rise}]
            puts $file [format "%-5s %-8s %-18s %4d %8.3f %8.3f" $corner $clock $group [llength $pins] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        }
    }
    close $file
}

puts [format "readback %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
