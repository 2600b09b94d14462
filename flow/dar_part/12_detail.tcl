set previous_stage 11_route
set stage_corners {slow fast}
source flow/dar_part/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -]
detailed_route -output_drc $results_dir/12_detail_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold into the SRAMs' write ports loses part of its margin once the wires
# are extracted, so the routed design is repaired once more on its own
# extraction.
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules]
check_antennas

write_db $results_dir/12_detail.odb
write_def $results_dir/12_detail.def
