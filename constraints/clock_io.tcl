# KIT
# Both kits read this table. Only the cell names below differ, so the
# constraints and every exception are the same in either kit's SDC.
set kit [expr {[info exists ::env(KIT)] && $::env(KIT) ne "" ? $::env(KIT) : "ihp"}]
switch -- $kit {
    ihp     { set port_driver {sg13g2_buf_4 X} }
    sky130  { set port_driver {sky130_fd_sc_hd__buf_4 X} }
    default { error "clock_io.tcl: unknown kit '$kit' (ihp or sky130)" }
}

# MODE
set mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "clock_io.tcl: unknown mode '$mode' (func or shift)"
}

# CLOCKS
# Periods in ns by mode. In shift mode clk clocks every flop and the other
# clocks do not exist.
set clock_period(func,clk)      9.765625
set clock_period(func,smp_clk)  19.53125
set clock_period(func,sym_clk)  19.53125        ;# clk divided by two
set clock_period(func,pclk)     40.0
set clock_period(shift,clk)     40.0

set setup_uncertainty_share 0.03                ;# of each period, rounded up to 1 ps
set hold_uncertainty        0.05
set derate                  0.05                ;# early and late, cells and nets

proc setup_uncertainty {period} {
    expr {ceil($period * $::setup_uncertainty_share * 1000.0 - 1e-6) / 1000.0}
}

# CLOCK WRAPPER
# Leaf cells of the top's clock wrapper, as named in the flat netlist. Each
# mux passes its own clock with test_mode low and clk with test_mode high.
set smp_clock_mux   u_clkrst.u_mux_smp.u_cell
set pclk_clock_mux  u_clkrst.u_mux_pclk.u_cell
set sym_clock_mux   u_clkrst.u_mux_sym.u_cell   ;# after the divider register

# TOP PORTS
# Delays in ns at the pins. Clock names are the SDC's.
set sample_inputs   {smp_frame smp_data[*]}
set sample_input    {smp_clk 1.0 8.8}
set symbol_outputs  {sym_valid sym_data[*]}
set symbol_output   {sym_clk_out 0.0 9.0}       ;# forwarded on the sym_clk pin
set apb_inputs      {psel penable pwrite paddr[*] pwdata[*]}
set apb_input       {pclk 2.0 18.0}
set apb_outputs     {prdata[*] pready pslverr irq}
set apb_output      {pclk 0.0 28.0}             ;# valid 12 ns after pclk
set shift_input     {clk 1.0 16.0}              ;# 40% of the shift period
set shift_output    {clk 0.0 16.0}
set outside_clock_ports {smp_clk pclk}           ;# plain inputs in shift mode

set port_load       10.0                        ;# pF, board

# ASYNCHRONOUS AND STATIC INPUTS
# Bounds in ns, with their reasons at the exceptions.
set reset_bound     20.0                        ;# half a shift or pclk period
set static_bound    20.0

# CROSSINGS
# One clk period on every crossing between clk and the two outside clocks.
set crossing_bound  9.765625

# PARTITION PORTS
# The share is sized for a port path with one flop and wire on the top's
# side. Slow corner, 5% derate:
#   top flop clock to output                0.45 ns
#   spine wire to or from the partition pin 1.00 ns (1 mm, one repeater)
#   top flop setup                          0.15 ns (outputs only)
#   clock arrival, top against partition    0.25 ns
# That is 1.79 ns in and 1.47 ns out with derate, so each side of the boundary
# gets 20% of the period (1.95 ns at 102.4 MHz), counted from the mean clock
# arrival at the partition's registers. The partition keeps 80% less
# uncertainty for its own pin-to-flop and flop-to-pin paths. lane_en,
# rec_live, bc_valid, the rec_ valid bits, pq_ready and rst_n also end at
# clock gate enables in the partition, whose clock leads the registers by up
# to the partition's insertion delay (1.61 ns), so those paths keep about
# 5.9 ns less the gate's setup. The shares hold in shift mode too. At the
# fast corner the top flop gives at least 0.10 ns after the edge and needs its
# data held 0.10 ns past it.
set partition_share      0.20
set partition_input_min  0.10
set partition_output_min -0.10
set partition_load       0.05                   ;# pF, 0.3 mm of wire and a flop
