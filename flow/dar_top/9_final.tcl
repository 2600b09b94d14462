set previous_stage 8_setup
set clock_tree_built 1
set parasitics_extracted 1
source flow/dar_top/load.tcl

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_masters
connect_supplies
check_placement -verbose
check_antennas -report_file $reports_dir/9_antenna.rpt
drt::check_drc -output_file $reports_dir/9_drc.rpt

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results_dir/9_final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_masters $results_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $results_dir/final_pg.v

# REPORT
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $results_dir/final.spef
file delete $reports_dir/9_final.rpt
report_corners $reports_dir/9_final.rpt
report_design_area >> $reports_dir/9_final.rpt
