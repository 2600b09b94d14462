set previous_stage 8_route
set clock_tree_built 1
set parasitics_extracted 1
source flow/dar_top/load.tcl
source flow/dar_top/pin_repair.tcl

# LONG WIRE DRIVERS
# The repairs before routing split long spine wires with the smallest
# buffers, and sign-off's slow corner, with maximum RC, times them up to
# 0.7 ns later than the estimates did. Each round extracts the routed
# design, scales the result to that corner, and sizes up every small buffer
# or inverter on a path under the target slack and every driver over its
# capacitance limit, puts a buffer after any other slow driver on such a
# path, then routes the touched nets again.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_scaled_parasitics 8_eco slow
    set resized [speed_up_paths $eco_setup_target $eco_slew_limit eco$round]
    set limits_file $reports_dir/8_eco_limits_$round.rpt
    report_check_types -max_capacitance -violators > $limits_file
    set handle [open $limits_file]
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)/\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lsearch -exact $resized $inst] >= 0} continue
        set master [larger_master [$inst getMaster]]
        if {$master ne ""} {
            $inst swapMaster $master
            lappend resized $inst
        }
    }
    close $handle
    puts "eco: round $round changed [llength $resized] drivers"
    if {![llength $resized]} {
        break
    }

    connect_supplies
    route_changes $resized $reports_dir/8_eco_drc.rpt
}

# FUNCTIONAL SETUP AT THE ENDS
# The shift hold stage after this one reads how much setup each data pin
# has to give.
read_scaled_parasitics 8_eco slow
write_pin_slack $results_dir/8_eco_setup_slack.tsv

check_antennas -report_file $reports_dir/8_eco_antenna.rpt

write_db $results_dir/8_eco.odb
write_def $results_dir/8_eco.def
