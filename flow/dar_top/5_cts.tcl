set previous_stage 4_place
source flow/dar_top/load.tcl

proc driven_inst {net skip} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $skip} {
            return [$iterm getInst]
        }
    }
    error "clock: [$net getName] drives no cell"
}

# CLOCK TRUNK
# clk comes up the trunk channel from its south pad on a wide wire to a root
# buffer where the channel meets the spine, and the tree is built below it.
lassign [trunk_channel $block] channel_x channel_top
set pad [$block findInst u_pad_clk.u_pad]
insert_buffer -net [[[$pad findITerm p2c] getNet] getName] -buffer_cell $trunk_master \
    -location [list $channel_x [expr {$channel_top + $row_height}]] -buffer_name clk_trunk
set pad_net [[$pad findITerm p2c] getNet]
set root [driven_inst $pad_net $pad]
set_dont_touch [$root getName]
create_ndr -name clock_trunk -width $trunk_ndr -spacing $trunk_ndr
assign_ndr -ndr clock_trunk -net [$pad_net getName]
set tap_net [[$root findITerm X] getNet]

# TEST CLOCK SPUR
# In shift mode the clock muxes pass clk into the trees of the other
# domains. Their clk inputs get a spur of their own from the pad's net,
# beside the root, which no tree is built on, so that those trees start near
# the root and not at a leaf of the clk tree.
set spur [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] clk_test_spur]
set spur_net [odb::dbNet_create $block clk_test]
[$spur findITerm A] connect $pad_net
[$spur findITerm X] connect $spur_net
foreach mux $clock_muxes {
    set pin [[$block findInst $mux] findITerm A1]
    $pin disconnect
    $pin connect $spur_net
}
$spur setLocation [[$root getBBox] xMin] [[$root getBBox] yMin]
$spur setPlacementStatus PLACED
connect_supplies
detailed_placement
set_dont_touch [$spur getName]

# CLOCK TREES
# The trees of smp_clk, pclk and sym_clk hang below their muxes, and the
# pads' nets of smp_clk and pclk are listed too, so that their wires to the
# muxes get buffers.
set tree_nets [list [$tap_net getName] [$spur_net getName]]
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
# about 1.2 ns. One delay cell on the mux's test input, put in behind the
# trees so that the spur's tree does not balance it away, moves them later.
set mux [$block findInst $pclk_test_mux]
set mux_box [$mux getBBox]
set delay_cell [insert_buffer -load_pins [list [$mux getName]/A1] -buffer_cell $pclk_test_delay \
    -location [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]] \
    -buffer_name clk_test_pclk_delay -net_name clk_test_pclk]
set_dont_touch [$delay_cell getName]
connect_supplies

# TIMING REPAIR
# The constraints are read again behind the tree, so that the clocks are
# propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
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
