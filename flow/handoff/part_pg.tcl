source flow/dar_part/settings.tcl

read_db $results_dir/13_final.odb
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results_dir/final_pg.v
