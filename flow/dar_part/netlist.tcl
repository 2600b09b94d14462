source flow/dar_part/settings.tcl

set stage $::env(NETLIST_STAGE)
read_db $results_dir/$stage.odb
write_verilog $results_dir/$stage.v
