set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir clock_io.tcl]

# CLOCKS
create_clock -name clk -period $clock_period($mode,clk) [get_ports clk]

if {$mode eq "func"} {
    create_clock -name smp_clk -period $clock_period(func,smp_clk) [get_ports smp_clk]
    create_clock -name pclk -period $clock_period(func,pclk) [get_ports pclk]

    # Functional mode: test_mode is low, so the clock muxes pass their own
    # clocks, the resets come from their synchronizers and the scan outputs
    # do not reach the symbol pins.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]

    # Divided clock on the mux after the divider register. On the register's
    # own output it stops the clock tree builder.
    create_generated_clock -name sym_clk -source [get_ports clk] -divide_by 2 [get_pins $sym_clock_mux/X]
    # Forwarded copy on the pin; the board samples sym_* against it.
    create_generated_clock -name sym_clk_out -source [get_pins $sym_clock_mux/X] -master_clock sym_clk -divide_by 1 [get_ports sym_clk]
} else {
    # Shift mode: clk reaches every flop through the clock muxes. scan_en is
    # left free, since it switches between shift and capture with clk running.
    set_case_analysis 1 [get_ports test_mode]
    # The kit's scan flops check their D pins whatever SCE is, so this mode
    # also times every functional path into a D pin against clk. test_mode
    # sets the clock muxes, the clock gates and the reset bypass alike in
    # shift and in capture, so these are the capture cycle's checks, and a
    # scan test needs them met.

    # The sym_clk pin carries clk itself in this mode, forwarded like the
    # divided clock in functional mode.
    create_generated_clock -name sym_clk_out -source [get_ports clk] -divide_by 1 [get_ports sym_clk]
}

foreach clock [array names clock_period $mode,*] {
    set clock [lindex [split $clock ,] 1]
    set_clock_uncertainty -setup [setup_uncertainty $clock_period($mode,$clock)] [get_clocks $clock]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}
if {$mode eq "func"} {
    set_clock_uncertainty -setup [setup_uncertainty $clock_period(func,sym_clk)] [get_clocks sym_clk_out]
} else {
    set_clock_uncertainty -setup [setup_uncertainty $clock_period(shift,clk)] [get_clocks sym_clk_out]
}
set_clock_uncertainty -hold $hold_uncertainty [get_clocks sym_clk_out]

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
set_load $port_load [all_outputs]

# SAMPLE INPUTS, SYMBOL OUTPUTS AND APB
if {$mode eq "func"} {
    lassign $sample_input clock low high
    set_input_delay -clock $clock -min $low [get_ports $sample_inputs]
    set_input_delay -clock $clock -max $high [get_ports $sample_inputs]

    lassign $symbol_output clock low high
    set_output_delay -clock $clock -min $low [get_ports $symbol_outputs]
    set_output_delay -clock $clock -max $high [get_ports $symbol_outputs]

    lassign $apb_input clock low high
    set_input_delay -clock $clock -min $low [get_ports $apb_inputs]
    set_input_delay -clock $clock -max $high [get_ports $apb_inputs]

    lassign $apb_output clock low high
    set_output_delay -clock $clock -min $low [get_ports $apb_outputs]
    set_output_delay -clock $clock -max $high [get_ports $apb_outputs]
}

# SHIFT PORTS
if {$mode eq "shift"} {
    set timed_inputs [concat $sample_inputs $apb_inputs $outside_clock_ports]
    lassign $shift_input clock low high
    set_input_delay -clock $clock -min $low [get_ports $timed_inputs]
    set_input_delay -clock $clock -max $high [get_ports $timed_inputs]

    lassign $shift_output clock low high
    set shift_outputs {}
    foreach port [all_outputs] {
        if {[get_full_name $port] ne "sym_clk"} {
            lappend shift_outputs $port
        }
    }
    set_output_delay -clock $clock -min $low $shift_outputs
    set_output_delay -clock $clock -max $high $shift_outputs
}

# RESETS AND STATIC INPUTS
set_input_delay -clock clk 0.0 [get_ports rst_n]
if {$mode eq "func"} {
    set_input_delay -clock pclk 0.0 [get_ports presetn]
} else {
    set_input_delay -clock clk 0.0 [get_ports presetn]
}

# rst_n asserts asynchronously and is released through a synchronizer in each
# domain, and in test mode drives every reset directly. Its tree must settle
# within half a shift period, so it is bounded there and has no hold check.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# No hold check on the asynchronous reset.
set_false_path -hold -from [get_ports rst_n]
# presetn asserts asynchronously and is released through the pclk synchronizer.
# Its tree must settle within half a pclk period.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports presetn]
# No hold check on the asynchronous APB reset.
set_false_path -hold -from [get_ports presetn]

# SCAN ENABLE
if {$mode eq "shift"} {
    set_input_delay -clock clk 0.0 [get_ports scan_en]
    # scan_en is held low in functional mode. In scan test it changes between
    # shift and capture with a shift period to spare, so its tree, to the
    # top's flops and to the partitions' pins, must settle within half of it.
    set_max_delay -ignore_clock_latency $static_bound -from [get_ports scan_en]
    # scan_en changes away from the clk edges, so it has no hold check.
    set_false_path -hold -from [get_ports scan_en]
}


# CROSSINGS
if {$mode eq "func"} {
    # Sample FIFO write pointer, Gray coded and synchronized in clk. The bound
    # keeps the skew between its bits under one clk period.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks smp_clk] -to [get_clocks clk]
    # Synchronizer inputs have no hold relation to the other clock.
    set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
    # Sample FIFO read pointer and read-side reset, Gray coded or single bits,
    # synchronized in smp_clk.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks smp_clk]
    # Synchronizer inputs have no hold relation to the other clock.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
    # APB request and its held address and data into clk. The data is stable
    # from the request until the acknowledge, so one clk period bounds it.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
    # Synchronizer inputs have no hold relation to the other clock.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    # Acknowledge, read data, core reset state and irq into pclk, held stable
    # until the request drops.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
    # Synchronizer inputs have no hold relation to the other clock.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
