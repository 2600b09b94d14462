set previous_stage 8_repair
set stage_corners {slow fast}
source flow/dar_part/load.tcl
set db [ord::get_db]

# SRAM CLOCK PINS
# The SRAM clock pins leave the tree while it is built, and are hung on it
# afterwards ahead of their pin flops.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        lappend sram_clocks [list $inst $pin [$iterm getNet]]
        $iterm disconnect
    }
}
if {[llength $sram_clocks] != 6} {
    error "cts: expected six SRAM clock pins, found [llength $sram_clocks]"
}

# TREE
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer \
    -buf_list $cts_buffers -max_skew $cts_max_skew -max_slew $cts_max_slew
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

source flow/dar_part/sram_clocks.tcl
foreach entry $sram_clocks {
    hang_sram_clock {*}$entry
}
estimate_parasitics -placement

# Each chain loads the tree net that it taps, which delays the flops behind
# that net, so a chain that ends up off its mark is laid once more.
foreach entry $sram_clocks {
    lassign $entry inst pin root
    if {abs([sram_clock_ahead $inst $pin] - $sram_clock_advance) > $sram_clock_tolerance / 2} {
        unhang_sram_clock $inst $pin
        hang_sram_clock $inst $pin $root
        estimate_parasitics -placement
    }
}
keep_sram_clocks $sram_clocks
report_sram_clocks $sram_clocks

# REPAIR
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_sram_clocks $sram_clocks
check_sram_clocks $sram_clocks

# REPORTS
puts "cts: after the tree"
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
foreach corner $stage_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results_dir/10_cts.odb
write_def $results_dir/10_cts.def
