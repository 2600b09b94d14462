set previous_stage 8_hold
set clock_tree_built 1
set parasitics_extracted 1
source flow/dar_top/load.tcl
source flow/dar_top/pin_repair.tcl

# SETUP AFTER THE HOLD CELLS
# Routing the hold cells in can send nearby nets round the detector's
# crowded columns: one net grew from 590 to 990 um and its path lost 1.4 ns
# at the slow corner. The long-wire repair therefore runs again on the
# final wires, with the same target.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_scaled_parasitics 8_setup slow
    set changed [speed_up_paths $eco_setup_target $eco_slew_limit setup$round]
    puts "setup: round $round changed [llength $changed] cells"
    if {![llength $changed]} {
        break
    }

    connect_supplies
    route_changes $changed $reports_dir/8_setup_drc.rpt
}
report_worst_slack -max -digits 3
check_antennas -report_file $reports_dir/8_setup_antenna.rpt

write_db $results_dir/8_setup.odb
write_def $results_dir/8_setup.def
