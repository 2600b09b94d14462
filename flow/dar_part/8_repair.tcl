set previous_stage 7_check
source flow/dar_part/load.tcl

# REPAIR AT PLACEMENT
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

detailed_placement
check_placement -verbose

write_db $results_dir/8_repair.odb
write_def $results_dir/8_repair.def
