set previous_stage 7_shift
set clock_tree_built 1
source flow/dar_top/load.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers
detailed_route -output_drc $reports_dir/8_route_drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $reports_dir/8_antenna.rpt

write_db $results_dir/8_route.odb
write_def $results_dir/8_route.def
