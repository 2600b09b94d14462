set previous_stage 10_cts
set stage_corners {slow fast}
source flow/dar_part/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/11_route_congestion.rpt
estimate_parasitics -global_routing
puts "route: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# REPORTS
estimate_parasitics -global_routing
puts "route: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
foreach corner $stage_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results_dir/11_route.odb
write_def $results_dir/11_route.def
