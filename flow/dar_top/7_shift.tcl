set previous_stage 6_global_route
set sdc_mode shift
set clock_tree_built 1
source flow/dar_top/load.tcl
source flow/dar_top/pin_repair.tcl

# SHIFT MODE
# In shift mode clk reaches every flop, through the clock muxes for the
# other domains, and the chains cross from tree to tree behind their lockup
# latches. Hold is repaired here on the ends that fail in this mode alone:
# scan inputs, and the data pins that the kit's scan flops check whatever
# SCE is. It comes after the functional repair on global routes, which
# would otherwise size these paths again. Setup is left alone.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -allow_congestion
estimate_parasitics -global_routing

# HOLD CELLS AT THE ENDS
# Paths from the ports keep the tester's larger margin.
set pin_slack [read_pin_slack $results_dir/6_setup_slack.tsv]

# Each round routes the design again, since the delay cells move the
# estimates of their neighbours.
file delete $reports_dir/7_congestion.rpt
for {set round 1} {$round <= 3} {incr round} {
    lassign [pad_hold_ends $pin_slack $shift_hold_margin $shift_port_hold_margin shift] cells refused
    if {[llength $refused]} {
        error "shift hold: [llength $refused] ends left failing\n[join $refused \n]"
    }
    if {![llength $cells] && $round > 1} break
    connect_supplies
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $repair_wire_length
    detailed_placement
    check_placement -verbose
    global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports_dir/7_congestion.rpt
    estimate_parasitics -global_routing
}

# ANTENNAS
repair_antennas $antenna_master -ratio_margin $antenna_margin
connect_supplies
check_antennas -report_file $reports_dir/7_antenna.rpt

# REPORT
estimate_parasitics -global_routing
file delete $reports_dir/7_shift.rpt
report_corners $reports_dir/7_shift.rpt

write_db $results_dir/7_shift.odb
write_def $results_dir/7_shift.def
write_guides $results_dir/7_shift.guide

set congested [congested_gcells $reports_dir/7_congestion.rpt]
if {$congested} {
    error "global route: $congested gcells over capacity, see $reports_dir/7_congestion.rpt"
}
