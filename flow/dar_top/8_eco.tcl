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
# capacitance limit, then routes the touched nets again.
proc larger_master {master} {
    if {![regexp {^(sg13g2_(buf|inv))_(1|2)$} [$master getName] match base]} {
        return ""
    }
    return [[ord::get_db] findMaster ${base}_4]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_scaled_parasitics 8_eco slow
    set resized {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                          -slack_max $eco_setup_target -sort_by_slack -scenes slow] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {get_property $pin instance} cell]} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} continue
            set master [larger_master [$inst getMaster]]
            if {$master ne "" && [lsearch -exact $resized $inst] < 0} {
                $inst swapMaster $master
                lappend resized $inst
            }
        }
    }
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
    puts "eco: round $round sized up [llength $resized] drivers"
    if {![llength $resized]} {
        break
    }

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
