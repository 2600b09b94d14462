set previous_stage 5_grid
source flow/dar_part/load.tcl
set db [ord::get_db]

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -random_seed $place_seed

# SCAN CHAINS
source flow/dar_part/stitch.tcl
source flow/dar_part/scan_check.tcl
check_scan_chains $block $scan_record $scan_flops $scan_chains
global_connect

detailed_placement
check_placement -verbose

write_db $results_dir/6_place.odb
write_def $results_dir/6_place.def
