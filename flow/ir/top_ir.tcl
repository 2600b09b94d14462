# LIBRARIES
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach memory $memories {
    read_lef $kit_ref/sg13g2_sram/lef/$memory.lef
}
read_lef $::env(IR_PART_LEF)
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach memory $memories {
    read_liberty $kit_ref/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib
}
read_liberty $::env(IR_PART_LIB)

# LAYOUT
read_def $::env(IR_TOP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
        lappend pads $inst
    }
}

# SOURCES
# The block pins are the sources. Each must lie on the bond pad of a core
# supply pad of its own rail, just outside the pad cell's outer edge.
set reach [expr {70 * $dbu}]
foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set boxes {}
    foreach pad $pads {
        if {[[$pad getMaster] getName] eq $master} {
            lappend boxes [$pad getBBox]
        }
    }
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set near 0
                foreach pad $boxes {
                    set dx [expr {max([$pad xMin] - $x, $x - [$pad xMax], 0)}]
                    set dy [expr {max([$pad yMin] - $y, $y - [$pad yMax], 0)}]
                    if {$dx <= $reach && $dy <= $reach} {
                        set near 1
                    }
                }
                if {!$near} {
                    error "sources: $net pin at ([expr {$x / $dbu}], [expr {$y / $dbu}]) lies on no $master"
                }
                incr pins
            }
        }
    }
    if {$pins == 0} {
        error "sources: $net has no block pins"
    }
    puts "sources: $net has $pins pins on [llength $boxes] $master pads"
}

# POWER
set ::clock_tree_built 1
read_sdc constraints/dar_top.sdc
read_spef $::env(IR_TOP_SPEF)
read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
set report $::env(IR_REPORT)
report_activity_annotation > $report
report_power -digits 6 >> $report

# LOADS
# Each partition draws the power of its own workload run at its pins. The
# pads' output stages run from the I/O supply, so they draw nothing here.
foreach {part power} $::env(IR_PART_POWER) {
    set_pdnsim_inst_power -inst $part -power $power
}
foreach pad $pads {
    set_pdnsim_inst_power -inst [$pad getName] -power 0.0
}

# IR DROP
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv -error_file $::env(IR_DIR)/$net.errors.rpt
}
