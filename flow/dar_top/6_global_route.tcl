set previous_stage 5_cts
set clock_tree_built 1
source flow/dar_top/load.tcl
source flow/dar_top/pin_repair.tcl
set db [ord::get_db]

# PARTITION ANTENNAS
# Where the partition's abstract has no antenna values for a pin, a net
# across its edge can break the rule in the layout while the router's check
# passes. Such an input gets a diode cell beside the top's end of its net,
# and so does each gate that such an output drives.
set diode [$db findMaster $antenna_master]
set diodes 0
proc add_diode {block diode net x y} {
    set name "part_antenna_$::diodes"
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr ::diodes
}
foreach part $part_instances {
    set inst [$block findInst $part]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set mterm [$iterm getMTerm]
        if {[$iterm isInputSignal] && ![$mterm hasDefaultAntennaModel]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "antennas: no place for $part/[$mterm getName]"
            }
            add_diode $block $diode $net $x [expr {$y + $diode_offset * $dbu}]
        } elseif {[$iterm isOutputSignal] && ![llength [$mterm getDiffArea]]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                set box [[$load getInst] getBBox]
                add_diode $block $diode $net [$box xMax] [$box yMin]
            }
        }
    }
}
puts "antennas: $diodes diode cells at partition pins without antenna values"
connect_supplies
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
file delete $reports_dir/6_congestion_first.rpt $reports_dir/6_congestion.rpt
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $reports_dir/6_congestion_first.rpt -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
# The repairs price the idle test's power, as placement does.
source $::env(POWER_HOOK)
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $repair_wire_length
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $repair_wire_length
detailed_placement
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports_dir/6_congestion.rpt

# ANTENNAS
repair_antennas $antenna_master -ratio_margin $antenna_margin
connect_supplies
check_antennas -report_file $reports_dir/6_antenna.rpt

# REPORT
estimate_parasitics -global_routing
file delete $reports_dir/6_global_route.rpt
report_corners $reports_dir/6_global_route.rpt

# FUNCTIONAL SETUP AT THE ENDS
# The shift stage pads a failing end's own pin, and reads here how much
# functional setup slack that pin has to give.
write_pin_slack $results_dir/6_setup_slack.tsv

write_db $results_dir/6_global_route.odb
write_def $results_dir/6_global_route.def
write_guides $results_dir/6_global_route.guide

set congested [congested_gcells $reports_dir/6_congestion.rpt]
if {$congested} {
    error "global route: $congested gcells over capacity, see $reports_dir/6_congestion.rpt"
}
