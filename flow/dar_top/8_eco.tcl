set previous_stage 8_route
set clock_tree_built 1
set parasitics_extracted 1
source flow/dar_top/load.tcl

# PCLK TEST INPUT
# In shift mode the pclk mux takes clk from the test clock spur beside the
# root, so the APB port registers lead the other port registers by about
# 1.2 ns, just over the skew limit. One buffer on the mux's test input moves
# them later. It goes in here, on the routed design, because a change ahead
# of the shift stage moves that stage's hold repair onto functional paths.
global_route -start_incremental
set mux [$block findInst $pclk_test_mux]
set test_pin [$mux findITerm A1]
set spur_net [$test_pin getNet]
set mux_box [$mux getBBox]
set delay_cell [insert_buffer -load_pins [list [$mux getName]/A1] -buffer_cell $pclk_test_delay \
    -location [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]] \
    -buffer_name clk_test_pclk_delay -net_name clk_test_pclk]
set_dont_touch [$delay_cell getName]
set touched_nets [list $spur_net [$test_pin getNet]]

# APB INPUT HOLD
# The APB inputs are timed against clk in shift mode, and their registers
# now take the clock that much later, so each input gets the delay back as
# a cell after its pad. Functional mode gives these inputs 22 ns.
source constraints/clock_io.tcl
foreach port [get_ports $apb_inputs] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
            set pad [$iterm getInst]
        }
    }
    set pad_net [[$pad findITerm p2c] getNet]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm getInst] ne $pad} {
            lassign [[$iterm getInst] getLocation] x y
            break
        }
    }
    set hold_cell [insert_buffer -net [$pad_net getName] -buffer_cell $apb_hold_delay \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name apb_hold_delay -net_name apb_hold]
    set_dont_touch [$hold_cell getName]
    lappend touched_nets $pad_net [[$hold_cell findITerm X] getNet]
}
connect_supplies
detailed_placement
check_placement -verbose

foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal $signal_layers
detailed_route -output_drc $reports_dir/8_eco_drc.rpt -droute_end_iter $route_iterations

# LONG WIRE DRIVERS
# The repairs before routing split long spine wires with the smallest
# buffers, and sign-off's slow corner, with maximum RC, times them up to
# 0.7 ns later than the estimates did. Each round extracts the routed
# design, scales the result to that corner, and sizes up every small buffer
# or inverter on a path under the target slack and every driver over its
# capacitance limit, then routes the touched nets again.
proc read_slow_parasitics {} {
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    set spef $::results_dir/8_eco_nominal.spef
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set scale [dict get $::rc_scales slow]
    foreach unit {R_UNIT C_UNIT} {
        if {![regsub "\\*$unit\\s+1\\s" $text "*$unit $scale " text]} {
            error "eco: $spef has no $unit of 1"
        }
    }
    set handle [open $::results_dir/8_eco_slow.spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef -corner slow $::results_dir/8_eco_slow.spef
}

proc larger_master {master} {
    if {![regexp {^(sg13g2_(buf|inv))_(1|2)$} [$master getName] match base]} {
        return ""
    }
    return [[ord::get_db] findMaster ${base}_4]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_slow_parasitics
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

    global_route -start_incremental
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $resized $inst] >= 0 || [dict get $places [$inst getName]] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
                    lappend touched $net
                }
            }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/8_eco_drc.rpt -droute_end_iter $route_iterations
}
check_antennas -report_file $reports_dir/8_eco_antenna.rpt

write_db $results_dir/8_eco.odb
write_def $results_dir/8_eco.def
