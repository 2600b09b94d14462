# LIBRARIES
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit_ref/sg13g2_sram/lef/$memory.lef
}
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach memory $memories {
    read_liberty $kit_ref/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib
}

# LAYOUT
read_def $::env(IR_PART_DEF)
set block [ord::get_db_block]

# SOURCES
# The block pins are the sources, so every one of them must be on TopMetal1.
foreach net {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    error "sources: a $net pin lies on [[$box getTechLayer] getName], not TopMetal1"
                }
                incr pins
            }
        }
    }
    if {$pins == 0} {
        error "sources: $net has no block pins"
    }
    puts "sources: $net has $pins pin shapes on TopMetal1"
}

# POWER
# The SRAMs draw from the partition's grid too, so they stay in its load.
set ::clock_tree_built 1
read_sdc constraints/dar_part.sdc
read_spef $::env(IR_PART_SPEF)
read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
set report $::env(IR_REPORT)
report_activity_annotation > $report
report_power -digits 6 >> $report

# IR DROP
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv -error_file $::env(IR_DIR)/$net.errors.rpt
}
