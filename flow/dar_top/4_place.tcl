set previous_stage 3_grid
source flow/dar_top/load.tcl

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SPINE
set core [$block getCoreArea]
set spine_ly 0
foreach name $part_instances {
    set spine_ly [expr {max($spine_ly, [[[$block findInst $name] getBBox] yMax])}]
}
set spine_ly [expr {$spine_ly + round($macro_halo * $dbu)}]

# REGIONS
# The placer left the detector and the symbol queue's logic far from their
# memories and pads, so regions hold them at their ends of the spine. Only
# flops keep their module's name: the other cells join the group that all
# their labelled neighbours belong to, round by round, and cells next to
# flops of no region stay free.
proc join_groups {block rounds} {
    set label {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::scan_flops || [[$inst getMaster] isBlock]} {
            dict set label $inst free
        }
    }
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            dict set label $inst $group
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set joined {}
        foreach inst [$block getInsts] {
            if {[dict exists $label $inst] || [$inst isFixed] || ![string match CORE* [[$inst getMaster] getType]]} continue
            set groups {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $::region_net_limit} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $label $neighbour]} {
                        lappend groups [dict get $label $neighbour]
                    }
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1} {
                lappend joined $inst [lindex $groups 0]
            }
        }
        foreach {inst group} $joined {
            if {$group ne "free"} {
                $group addInst $inst
            }
            dict set label $inst $group
        }
    }
}

foreach {name patterns from_um to_um} $place_regions {
    set x_low [expr {max([$core xMin], round(($from_um eq "west" ? [$core xMin] / $dbu : $from_um) * $dbu))}]
    set x_high [expr {min([$core xMax], round(($to_um eq "east" ? [$core xMax] / $dbu : $to_um) * $dbu))}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low $spine_ly $x_high [$core yMax]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getName] ni $scan_flops} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "regions: $name holds no flop"
    }
}

# BROADCAST STAGES
# Each stage's registers drive the bc_ pins of one partition, and the placer
# drew stages 2 and 3 west beside stage 1, so their buses crossed the spine
# twice. A region above each partition's pins holds its stage and the
# stage's clock gate.
foreach part $part_instances {
    set xs {}
    set stage {}
    foreach iterm [[$block findInst $part] getITerms] {
        if {![string match bc_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend xs [lindex [$iterm getAvgXY] 1]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $scan_flops} {
            error "regions: $part/[[$iterm getMTerm] getName] is not driven by a flop"
        }
        set flop [$driver getInst]
        lappend stage $flop
        set gate [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
        if {[[$gate getMaster] getName] eq $clock_gate_master} {
            lappend stage $gate
        }
    }
    set xs [lsort -integer $xs]
    set region [odb::dbRegion_create $block ${part}_stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[lindex $xs 0] - round($stage_margin * $dbu)}] $spine_ly \
        [expr {[lindex $xs end] + round($stage_margin * $dbu)}] [expr {$spine_ly + round($stage_depth * $dbu)}]
    set group [odb::dbGroup_create $region ${part}_stage]
    foreach inst [lsort -unique $stage] {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
    }
}
join_groups $block $region_rounds
foreach group [$block getGroups] {
    puts [format "regions: %s holds %d cells" [$group getName] [llength [$group getInsts]]]
}

# PARTITION RESETS
# The synchronized reset reaches every flop of the top and the partitions'
# rst_n pins, which have a budget of their own at the far ends of the spine.
# Each partition pin gets its own branch from the root of the reset net, so
# that repair buffers the four long wires apart from the flops' tree.
set db [ord::get_db]
set branches {}
foreach part $part_instances {
    set pin [[$block findInst $part] findITerm rst_n]
    set net [$pin getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"
           && [string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set branch [odb::dbInst_create $block [$db findMaster $reset_branch_master] ${part}_reset_branch]
    set branch_net [odb::dbNet_create $block ${part}_reset]
    [$branch findITerm A] connect $net
    [$branch findITerm X] connect $branch_net
    $pin disconnect
    $pin connect $branch_net
    lappend branches [$branch getName]
}
set_dont_touch $branches
connect_supplies

# SYMBOL OUTPUTS
# The test muxes before sym_data[7:0] join the functional data and the
# partitions' scan outputs. Their nets to the pads are kept from repair, so
# that hold delay for the scan outputs goes on the scan branch and not on
# the path that both share.
set mux_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend mux_nets [[[[$block findInst u_pad_sym_data_$bit.u_pad] findITerm c2p] getNet] getName]
}
set_dont_touch $mux_nets

# GLOBAL PLACEMENT
# The regions hold their groups during global placement alone. The
# legalizer would push every cell that repair adds out of them, so they go
# before repair. Placement and repair price the power of the idle test,
# since idle is where the chip spends most of its time and its clock and
# sample paths run all the while.
source $::env(POWER_HOOK)
global_placement -density $place_density -timing_driven -routability_driven
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# SOUTH PAD NETS
# rst_n, test_mode and scan_en come from the south pads up the trunk channel,
# which holds no rows, so each gets a strong buffer where the channel meets
# the spine, kept by dont_touch. clk gets its trunk with the clock tree.
set channel_x [lindex [trunk_channel $block] 0]
set buffer_y [expr {$spine_ly / double($dbu)}]
set pad_buffers {}
set offset [expr {-$south_buffer_spacing}]
foreach pad {u_pad_rst_n u_pad_test_mode u_pad_scan_en} {
    set net [[[$block findInst $pad.u_pad] findITerm p2c] getNet]
    lappend pad_buffers [insert_buffer -net [$net getName] -buffer_cell $south_buffer_master \
        -location [list [expr {$channel_x + $offset}] $buffer_y] -buffer_name ${pad}_buffer]
    set offset [expr {$offset + $south_buffer_spacing}]
}
set_dont_touch $pad_buffers

# SCAN CHAINS
source flow/dar_top/stitch.tcl

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_wire_length $repair_wire_length
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose

# REPORT
set spine_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - $spine_ly) / $dbu / $dbu}]
set cell_area 0.0
set cell_count 0
set spine_cells 0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[[$inst getBBox] yMin] >= $spine_ly} {
            incr spine_cells
        }
    } elseif {[$master getName] in $memory_masters} {
        set memory_area [expr {$memory_area + $area}]
    }
}
set report [open $reports_dir/4_place.rpt w]
puts $report [format "standard cells       %d (%d in the spine), %.0f um2" $cell_count $spine_cells $cell_area]
puts $report [format "spine memories       %.0f um2" $memory_area]
puts $report [format "spine area           %.0f um2" $spine_area]
puts $report [format "spine utilization    %.2f %%" [expr {100.0 * ($cell_area + $memory_area) / $spine_area}]]

# Place of each module's flops, against the range where it belongs.
foreach {name patterns from_um to_um} $module_places {
    set low [expr {$from_um eq "west" ? [$core xMin] / double($dbu) : $from_um}]
    set high [expr {$to_um eq "east" ? [$core xMax] / double($dbu) : $to_um}]
    set xs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_flops} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend xs [lindex [center $inst] 0]
                break
            }
        }
    }
    if {![llength $xs]} {
        error "report: no flop of $name"
    }
    set inside [llength [lmap x $xs {expr {$x >= $low && $x <= $high ? 1 : [continue]}}]]
    set xs [lsort -real $xs]
    puts $report [format "%-8s %5d flops, %3.0f%% within x %5.0f to %5.0f um, 10%% to 90%% at x %5.0f to %5.0f um" \
        $name [llength $xs] [expr {100.0 * $inside / [llength $xs]}] $low $high \
        [lindex $xs [expr {[llength $xs] / 10}]] [lindex $xs [expr {[llength $xs] * 9 / 10}]]]
}
close $report
file delete $reports_dir/4_place_timing.rpt
report_corners $reports_dir/4_place_timing.rpt

write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
