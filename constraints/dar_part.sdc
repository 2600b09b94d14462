set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir clock_io.tcl]

# CLOCK
create_clock -name clk -period $clock_period($mode,clk) [get_ports clk]
set_clock_uncertainty -setup [setup_uncertainty $clock_period($mode,clk)] [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

if {$mode eq "shift"} {
    # Shift mode: clock gates open and every flop takes its scan input.
    set_case_analysis 1 [get_ports test_mode]
    # Every scan flop shifts throughout this mode.
    set_case_analysis 1 [get_ports scan_en]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay [expr {1.0 - $derate}]
set_timing_derate -late -cell_delay [expr {1.0 + $derate}]
set_timing_derate -early -net_delay [expr {1.0 - $derate}]
set_timing_derate -late -net_delay [expr {1.0 + $derate}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell [lindex $port_driver 0] -pin [lindex $port_driver 1] [all_inputs]
set_load $partition_load [all_outputs]

# BOUNDARY PORTS
# Budgets count from the mean clock arrival at the partition's registers. A
# tool that cannot source that file times them against the ideal clock, as
# at_mean_arrival does before the clock tree exists.
if {[catch {source /opt/signoff/sdc.tcl}] || [info commands at_mean_arrival] eq ""} {
    set outside [list -clock clk]
} else {
    set outside [at_mean_arrival clk]
}
set boundary_delay [expr {$partition_share * $clock_period($mode,clk)}]

set boundary_inputs {rst_n bc_* lane_en* rec_live* rec_wr_* rec_rd_valid rec_req_* pq_ready scan_in*}
set_input_delay {*}$outside -min $partition_input_min [get_ports $boundary_inputs]
set_input_delay {*}$outside -max $boundary_delay [get_ports $boundary_inputs]

set_output_delay {*}$outside -min $partition_output_min [all_outputs]
set_output_delay {*}$outside -max $boundary_delay [all_outputs]

# STATIC INPUTS
if {$mode eq "func"} {
    set_input_delay -clock clk 0.0 [get_ports {test_mode scan_en}]

    # test_mode is static in functional use and changes only while the clocks
    # are stopped. Its paths must settle within half a shift period.
    set_max_delay -ignore_clock_latency $static_bound -from [get_ports test_mode]
    # No hold check on a static input.
    set_false_path -hold -from [get_ports test_mode]
    # scan_en is low in functional use and changes between shift and capture
    # with a shift period to spare. Its tree must settle within half of it.
    set_max_delay -ignore_clock_latency $static_bound -from [get_ports scan_en]
    # No hold check on a static input.
    set_false_path -hold -from [get_ports scan_en]
}
