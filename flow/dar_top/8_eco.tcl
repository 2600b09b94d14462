set previous_stage 8_route
set clock_tree_built 1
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
check_antennas -report_file $reports_dir/8_eco_antenna.rpt

write_db $results_dir/8_eco.odb
write_def $results_dir/8_eco.def
