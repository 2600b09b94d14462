set previous_stage 8_eco
set sdc_mode shift
set clock_tree_built 1
set parasitics_extracted 1
source flow/dar_top/load.tcl
source flow/dar_top/pin_repair.tcl

# SHIFT HOLD ON ROUTED WIRES
# The shift stage pads on global-route estimates, and the long-wire ECO then
# speeds up some of those paths, so every end is checked again here on the
# routed design at both corners. The cells go on the failing end's own pin,
# as in the shift stage.
set pin_slack [read_pin_slack $results_dir/8_eco_setup_slack.tsv]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_scaled_parasitics 8_hold {slow fast}
    lassign [pad_hold_ends $pin_slack $eco_hold_margin $eco_hold_margin routed] cells refused
    if {[llength $refused]} {
        error "routed hold: [llength $refused] ends left failing\n[join $refused \n]"
    }
    if {![llength $cells]} {
        break
    }
    connect_supplies
    route_changes $cells $reports_dir/8_hold_drc.rpt
}
check_antennas -report_file $reports_dir/8_hold_antenna.rpt

write_db $results_dir/8_hold.odb
write_def $results_dir/8_hold.def
