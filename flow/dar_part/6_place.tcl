set previous_stage 5_grid
source flow/dar_part/load.tcl

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -random_seed $place_seed
detailed_placement
check_placement -verbose

write_db $results_dir/6_place.odb
write_def $results_dir/6_place.def
