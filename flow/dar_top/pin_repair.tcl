# ROUTED PARASITICS
# Extracts the routed design and reads the result with its capacitance
# scaled to each named corner, as sign-off does.
proc read_scaled_parasitics {tag corners} {
    global results_dir corner_cap_scale platform_dir
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set spef $results_dir/${tag}_nominal.spef
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    foreach corner $corners {
        set scaled $text
        if {![regsub {\*C_UNIT\s+1\s} $scaled "*C_UNIT $corner_cap_scale($corner) " scaled]} {
            error "$tag: $spef has no C_UNIT of 1"
        }
        set handle [open $results_dir/${tag}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $results_dir/${tag}_$corner.spef
    }
}

# FUNCTIONAL SLACK OF THE ENDS
proc write_pin_slack {file} {
    set handle [open $file w]
    foreach pin [all_registers -data_pins] {
        puts $handle "[get_full_name $pin]\t[get_property $pin slack_max]"
    }
    close $handle
}

proc read_pin_slack {file} {
    set slacks [dict create]
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] pin slack
        dict set slacks $pin $slack
    }
    close $handle
    return $slacks
}

# HOLD CELLS AT THE ENDS
# Each delay cell goes on the failing end's own pin, so that no functional
# load of a shared driver is delayed. A data pin takes one only where its
# functional setup slack covers the delay that it must add, taken as three
# times the shortfall, since the shortfall may be the fast corner's. Paths
# from the ports keep the tester's larger margin.
proc hold_shortfall {pin margin port_margin} {
    set shortfall -1.0
    set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -sort_by_slack] 0]
    if {$path_end ne ""} {
        set shortfall [expr {$margin - [get_property $path_end slack]}]
    }
    set path_end [lindex [find_timing_paths -path_delay min -from [all_inputs] -to [get_pins $pin] -sort_by_slack] 0]
    if {$path_end ne ""} {
        set shortfall [expr {max($shortfall, $port_margin - [get_property $path_end slack])}]
    }
    return $shortfall
}

# Returns the cells put in and the ends that could not take enough of them.
proc pad_hold_ends {pin_slack margin port_margin tag} {
    global block dbu repair_setup_margin shift_hold_step shift_hold_master shift_hold_cells_max
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max [expr {max($margin, $port_margin)}] -sort_by_slack] {
        dict set ends [get_full_name [get_property $path_end endpoint]] 1
    }
    set cells {}
    set refused {}
    foreach pin [dict keys $ends] {
        set shortfall [hold_shortfall $pin $margin $port_margin]
        if {$shortfall <= 0.0} continue
        if {[dict exists $pin_slack $pin] && [lindex [split $pin /] end] ne "SCD"} {
            set room [dict get $pin_slack $pin]
            if {$room ne "INF" && $room < $repair_setup_margin + 3.0 * ($shortfall + $shift_hold_step)} {
                lappend refused "$pin short [format %.3f $shortfall] setup [format %.3f $room]"
                continue
            }
        }
        lassign [[$block findITerm $pin] getAvgXY] found x y
        if {!$found} {
            set box [[[$block findITerm $pin] getInst] getBBox]
            lassign [list 1 [$box xMin] [$box yMin]] found x y
        }
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set added 0
        while {$shortfall > 0.0} {
            if {$added == $shift_hold_cells_max} {
                lappend refused "$pin short [format %.3f $shortfall] after $added cells"
                break
            }
            lappend cells [insert_buffer -load_pins [list $pin] -buffer_cell $shift_hold_master -location $location \
                -buffer_name ${tag}_hold -net_name ${tag}_hold]
            incr added
            set shortfall [hold_shortfall $pin $margin $port_margin]
        }
    }
    puts "$tag hold: [llength $cells] cells at [dict size $ends] ends under [format %.2f [expr {max($margin, $port_margin)}]] ns"
    return [list $cells $refused]
}

# SETUP ON ROUTED WIRES
# On every path under the target slack at the slow corner, small buffers and
# inverters are sized up, and any other driver whose output slews slower
# than the limit gets a buffer after it. Returns the cells changed or put in.
proc larger_master {master} {
    if {![regexp {^(sg13g2_(buf|inv))_(1|2)$} [$master getName] match base]} {
        return ""
    }
    return [[ord::get_db] findMaster ${base}_4]
}

proc speed_up_paths {target slew_limit tag} {
    global block dbu wire_buffer_master
    set changed {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                          -slack_max $target -sort_by_slack -scenes slow] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {get_property $pin instance} cell]} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [lsearch -exact $changed $inst] >= 0} continue
            set master [larger_master [$inst getMaster]]
            if {$master ne ""} {
                $inst swapMaster $master
                lappend changed $inst
            } elseif {[get_property $pin slew_max] > $slew_limit} {
                set net [get_full_name [get_nets -of_objects $pin]]
                lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
                if {!$found} {
                    set box [$inst getBBox]
                    lassign [list 1 [$box xMin] [$box yMin]] found x y
                }
                set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                lappend changed $inst [insert_buffer -net $net -buffer_cell $wire_buffer_master -location $location \
                    -buffer_name ${tag}_wire -net_name ${tag}_wire]
            }
        }
    }
    return $changed
}

# ROUTING AFTER AN ECO
# Legalizes the changed cells and routes again every net of a cell that is
# new, changed or moved by the legalizer.
proc route_changes {changed drc_report} {
    global block route_iterations
    global_route -start_incremental
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement
    set names [dict create]
    foreach inst $changed {
        dict set names [$inst getName] 1
    }
    set touched {}
    foreach inst [$block getInsts] {
        if {[dict exists $names [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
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
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
}
