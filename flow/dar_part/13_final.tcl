set previous_stage 12_detail
set stage_corners {slow fast}
source flow/dar_part/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal [join $signal_layers -]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set faults {}
drt::check_drc -output_file $results_dir/13_final_drc.rpt
set handle [open $results_dir/13_final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers} {
    lappend faults "$markers routing violations, listed in $results_dir/13_final_drc.rpt"
}
set antennas [check_antennas]
if {$antennas} {
    lappend faults "$antennas antenna violations"
}
set wiring [check_wiring]
if {$wiring} {
    lappend faults "$wiring wiring faults"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}
source flow/dar_part/scan_check.tcl
check_scan_chains $block $scan_record $scan_flops $scan_chains
if {[llength $faults]} {
    foreach fault $faults {
        puts "final: $fault"
    }
    error "final: [llength $faults] faults"
}

# OUTPUTS
# The database and DEF are written before extraction.
write_db $results_dir/13_final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v

# TIMING ON EXTRACTED WIRES
source flow/dar_part/parasitics.tcl
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/final.spef
foreach corner $stage_corners {
    read_corner_parasitics $results_dir/final.spef $corner $results_dir/final_$corner.spef
}
source flow/dar_part/sram_clocks.tcl
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend sram_clocks [list $inst $pin]
        }
    }
}
report_sram_clocks $sram_clocks
check_sram_clocks $sram_clocks

puts "final: extracted"
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
foreach corner $stage_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
