# LIBRARIES
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach memory $memories {
    read_lef $kit_ref/sg13g2_sram/lef/$memory.lef
}

# Power is taken at the typical corner (1.2 V, 25 C).
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach memory $memories {
    read_liberty $kit_ref/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib
}

# NETLIST
# The hierarchy is kept, so that each partition takes its own parasitics
# under its instance name.
read_verilog $::env(POWER_PART_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier dar_top

# The synthesized top has no clock tree, and one pad would drive every top
# flop through a slope of nanoseconds, so its clocks are left ideal.
set ::clock_tree_built [expr {$::env(POWER_TOP_SPEF) ne ""}]
read_sdc constraints/dar_top.sdc

# PARASITICS
# The synthesized top has no parasitics of its own, only the partitions'. A
# quick estimate on both synthesized netlists has none at all.
if {$::env(POWER_TOP_SPEF) ne ""} {
    read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_PART_SPEF) ne ""} {
    foreach part {u_part0 u_part1 u_part2 u_part3} {
        read_spef -path $part $::env(POWER_PART_SPEF)
    }
}

# ACTIVITY AND POWER
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
set report $::env(POWER_REPORT)
report_parasitic_annotation > $report
report_activity_annotation >> $report
report_power -digits 6 >> $report

# Every leaf cell's power, for the breakdown by hierarchy.
if {[info exists ::env(POWER_CELLS)] && $::env(POWER_CELLS) ne ""} {
    set cells {}
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_hierarchical]} {
            lappend cells $cell
        }
    }
    report_power -instances $cells -digits 9 > $::env(POWER_CELLS)
}
