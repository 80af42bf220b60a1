set_thread_count 8

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)]} {
    set sram_master $::env(SRAM_MASTER)
}
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set slow_liberty [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]

set top vdcm_edec
set stage_output $::env(STAGE_OUTPUT)
file mkdir $stage_output

proc read_slow_liberty {} {
    foreach lib $::slow_liberty {
        read_liberty $lib
    }
}

proc read_checkpoint {} {
    read_slow_liberty
    read_db $::env(STAGE_INPUT)
}

proc write_checkpoint {name} {
    write_db $::stage_output/$name.odb
    write_def $::stage_output/$name.def
}

# manufacturability rule: one free site each side of every cell with five or more signal pins.
# dpl keeps padding in memory only, so every stage that legalizes calls this first.
proc pad_wide_cells {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} {
                continue
            }
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
                    incr signals
                }
            }
            if {$signals >= 5} {
                lappend masters [$master getName]
            }
        }
    }
    set_placement_padding -masters $masters -left 1 -right 1
    return $masters
}
