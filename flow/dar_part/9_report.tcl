set previous_stage 8_repair
source flow/dar_part/load.tcl

# PLACEMENT
estimate_parasitics -placement
puts "report: placement"
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $results_dir/9_report_congestion.rpt
estimate_parasitics -global_routing
puts "report: global route"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout} -digits 3

write_db $results_dir/9_report.odb
write_def $results_dir/9_report.def
