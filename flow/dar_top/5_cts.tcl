set previous_stage 5_trunk
source flow/dar_top/load.tcl

# LOCAL TREES
# The trunk ends at the taps, so trees are built on the taps' nets alone.
# The trees of smp_clk, pclk and sym_clk hang below their muxes, and the
# pads' nets of smp_clk and pclk are listed too, so that their wires to the
# muxes get buffers.
set tap_nets {}
foreach net [$block getNets] {
    if {[string match clk_tap_* [$net getName]]} {
        lappend tap_nets [$net getName]
    }
}
set tree_nets [concat $tap_nets clk_test]
foreach mux $clock_muxes {
    set inst [$block findInst $mux]
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
    if {$mux ne "u_clkrst.u_mux_sym.u_cell"} {
        lappend tree_nets [[[$inst findITerm A0] getNet] getName]
    }
}
puts "clock: trees on [join $tree_nets {, }]"

# The trees behind the clock gates are built first, so that the trees above
# them count their delay and take each gate early enough.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
if {[llength $gated_nets]} {
    puts "clock: gated trees on [join $gated_nets {, }]"
    clock_tree_synthesis -clk_nets $gated_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
        -sink_clustering_size $cts_cluster_size
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size

# PCLK TEST INPUT
# In shift mode the pclk mux takes clk from the test clock spur beside the
# root, so the APB port registers would lead the other port registers by
# about 1.2 ns. One buffer on the mux's test input, put in behind the trees
# so that the spur's tree does not balance it away, moves them later.
set mux [$block findInst $pclk_test_mux]
set mux_box [$mux getBBox]
set delay_cell [insert_buffer -load_pins [list [$mux getName]/A1] -buffer_cell $pclk_test_delay \
    -location [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]] \
    -buffer_name clk_test_pclk_delay -net_name clk_test_pclk]
set_dont_touch [$delay_cell getName]
connect_supplies

# TAP DEPTHS
# Each tap's latest clock pin, at the slow corner, is brought to one target
# by buffers ahead of the tap. A partition pin counts with the partition's
# insertion delay from its slow view, so that its flops meet the top's.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc tap_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_master} {
            set next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master] && ![string match clk_tap_* [$inst getName]]} {
            set next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        } else {
            lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        if {$next ne "NULL"} {
            lappend leaves {*}[tap_leaves $next]
        }
    }
    return $leaves
}

# Insertion delay of the partition's view at a clock slew, slow corner.
proc part_insertion {slew} {
    set channel [open [lindex $::part_libs 0]]
    set text [read $channel]
    close $channel
    if {![regexp {template_3\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $text match index]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(template_3\) \{\s*values\("([^"]+)"\)} $text match values]} {
        error "clock: no max_clock_tree_path in [lindex $::part_libs 0]"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set low [lindex $slews $i-1]
    set high [lindex $slews $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $delays $i-1] + $share * ([lindex $delays $i] - [lindex $delays $i-1])}
}

proc tap_depth {tap} {
    set latest 0.0
    foreach pin [tap_leaves [$::block findNet $tap]] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {[string match u_part*/clk $pin]} {
            set arrival [expr {$arrival + [part_insertion [get_property [get_pins $pin] slew_max_rise]]}]
        }
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}

# The trunk is kept from repair, so its tap and arm are freed for the
# insertion and kept again.
proc delay_tap {tap count master} {
    set inst [$::block findInst $tap]
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::tap_delay_count($tap)]
        set arm [[[$inst findITerm A] getNet] getName]
        unset_dont_touch [list $tap $arm]
        set cell [insert_buffer -load_pins [list $tap/A] -buffer_cell $master -location $location \
            -buffer_name ${tap}_delay_$index -net_name ${tap}_delay_$index]
        set_dont_touch [list $tap $arm [$cell getName]]
    }
    estimate_parasitics -placement
}

# Delay cells take the bulk of a gap, measured on the tap with one cell
# first, and buffers the rest one at a time.
proc pad_tap {tap target} {
    set depth [tap_depth $tap]
    foreach master [list $::tap_coarse_master $::tap_delay_master] {
        set gap [expr {$target - $depth}]
        if {$gap <= $::tap_tolerance || ($master eq $::tap_coarse_master && $gap < $::tap_coarse_least)} continue
        delay_tap $tap 1 $master
        set step [expr {[tap_depth $tap] - $depth}]
        if {$step <= 0} {
            error "clock: a $master ahead of $tap moves it by [format %.3f $step] ns"
        }
        set depth [expr {$depth + $step}]
        set gap [expr {$target - $depth}]
        if {$master eq $::tap_coarse_master} {
            set count [expr {int(floor($gap / $step))}]
            if {$count > 0} {
                delay_tap $tap $count $master
                set depth [tap_depth $tap]
            }
            continue
        }
        while {$target - $depth > $::tap_tolerance && $::tap_delay_count($tap) < $::tap_cells_max} {
            delay_tap $tap 1 $master
            set depth [tap_depth $tap]
        }
    }
    return $depth
}

set depths {}
foreach tap $tap_nets {
    set tap_delay_count($tap) 0
    dict set depths $tap [tap_depth $tap]
}
set target [tcl::mathfunc::max {*}[dict values $depths]]
set report [open $reports_dir/5_cts_taps.rpt w]
puts $report [format "target %.3f ns at the slow corner" $target]
foreach tap $tap_nets {
    set before [dict get $depths $tap]
    set depth [pad_tap $tap $target]
    puts $report [format "%-28s %7.3f -> %7.3f ns, %2d cells" $tap $before $depth $tap_delay_count($tap)]
    if {abs($target - $depth) > 2 * $tap_tolerance} {
        close $report
        error "clock: $tap ends at [format %.3f $depth] ns against a target of [format %.3f $target]"
    }
}
close $report
connect_supplies
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
file delete $reports_dir/5_cts.rpt
report_corners $reports_dir/5_cts.rpt

write_db $results_dir/5_cts.odb
write_def $results_dir/5_cts.def
