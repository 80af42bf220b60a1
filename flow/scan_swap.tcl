source [file dirname [info script]]/setup.tcl
read_checkpoint

set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# every flip-flop master sg13g2_dfX has its twin sg13g2_sdfX, with SCD and SCE.
# the twins have more pins, so swapMaster refuses them. each flop is rebuilt
# under its own name with its connections carried over.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_df* $name]} {
        continue
    }
    set twin [$db findMaster sg13g2_s[string range $name 7 end]]
    if {$twin eq "NULL"} {
        error "no scan twin for $name ([$inst getName])"
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flip-flops: $swapped"

pad_wide_cells
write_checkpoint scan_swap
