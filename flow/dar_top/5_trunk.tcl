set previous_stage 4_place
source flow/dar_top/load.tcl
set db [ord::get_db]

proc new_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name driver} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    return $net
}

# Where a clock pin is, in um.
proc sink_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# ROOT
# clk comes up the trunk channel from its south pad on a wide wire to the
# root buffer where the channel meets the spine.
lassign [trunk_channel $block] channel_x channel_top
set trunk_y [expr {$channel_top + $row_height}]
set pad [$block findInst u_pad_clk.u_pad]
set pad_net [[$pad findITerm p2c] getNet]
create_ndr -name clock_trunk -width $trunk_ndr -spacing $trunk_ndr
assign_ndr -ndr clock_trunk -net [$pad_net getName]

# TEST CLOCK SPUR
# In shift mode the clock muxes pass clk into the trees of the other
# domains. Their clk inputs get a spur of their own from the pad's net,
# beside the root, so that those trees start near the root.
set spur [new_buffer clk_test_spur $trunk_master $channel_x $trunk_y]
set spur_net [odb::dbNet_create $block clk_test]
[$spur findITerm A] connect $pad_net
[$spur findITerm X] connect $spur_net
foreach mux $clock_muxes {
    set pin [[$block findInst $mux] findITerm A1]
    $pin disconnect
    $pin connect $spur_net
}

# SINKS
set sinks {}
foreach iterm [$pad_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $spur} continue
    lappend sinks $iterm
}
puts "trunk: [llength $sinks] clock pins on clk"

# NODES
# The arms run west and east from the root along the spine, with a node
# above each partition's clock pin. Each node's repeater drives the next
# segment and the node's taps.
set root [new_buffer clk_trunk $trunk_master $channel_x $trunk_y]
[$root findITerm A] connect $pad_net
set root_net [new_net clk_root $root]
set nodes [list root $channel_x]
set node_driver(root) $root
set node_net(root) $root_net
foreach side {west east} {
    set parts {}
    foreach part $part_instances {
        lassign [sink_centre [[$block findInst $part] findITerm clk]] x y
        if {($side eq "west") == ($x < $channel_x)} {
            lappend parts [list $part $x]
        }
    }
    set parts [lsort -real -index 1 -decreasing $parts]
    if {$side eq "east"} {
        set parts [lreverse $parts]
    }
    set upstream root
    foreach entry $parts {
        lassign $entry part x
        set node [string map {u_ {}} $part]
        set repeater [new_buffer clk_trunk_$node $trunk_master $x $trunk_y]
        [$repeater findITerm A] connect $node_net($upstream)
        set node_driver($node) $repeater
        set node_net($node) [new_net clk_arm_$node $repeater]
        set node_part($node) $part
        lappend nodes $node $x
        set upstream $node
    }
}
set arm_nets {}
foreach {node x} $nodes {
    lappend arm_nets [$node_net($node) getName]
}

# TAPS
# Every partition pin gets a tap of its own. The other pins are grouped by
# the nearest node, and each group gets a tap at its middle, so that its
# local tree starts there. The gates of the groups that have no work in idle
# are moved beside their taps, so that their whole trees stop in idle. The
# other gates stay where the power-priced placement put them.
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $part_master} {
        lappend tap_pins([string map {u_ {}} [$inst getName]],partition) $iterm
        continue
    }
    set x [lindex [sink_centre $iterm] 0]
    set best ""
    foreach {node node_x} $nodes {
        if {$best eq "" || abs($x - $node_x) < $best_distance} {
            set best $node
            set best_distance [expr {abs($x - $node_x)}]
        }
    }
    lappend tap_pins($best,top) $iterm
}

set tap_nets {}
set moved_gates {}
foreach key [lsort [array names tap_pins]] {
    lassign [split $key ,] node module
    set xs 0.0
    set ys 0.0
    foreach iterm $tap_pins($key) {
        lassign [sink_centre $iterm] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set count [llength $tap_pins($key)]
    set x [expr {$xs / $count}]
    set y [expr {max($trunk_y, $ys / $count)}]
    if {$module eq "partition"} {
        set y $trunk_y
    }
    set name clk_tap_${node}_$module
    set tap [new_buffer $name $tap_master $x $y]
    [$tap findITerm A] connect $node_net($node)
    set tap_net [new_net $name $tap]
    foreach iterm $tap_pins($key) {
        $iterm disconnect
        $iterm connect $tap_net
        set inst [$iterm getInst]
        if {[$inst getName] in $idle_gates} {
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + round($row_height * $dbu)}]
            lappend moved_gates [$inst getName]
        }
    }
    lappend tap_nets $name
    puts [format "trunk: tap %-28s at %7.1f %7.1f, %4d pins" $name $x $y $count]
}
foreach gate $idle_gates {
    if {$gate ni $moved_gates} {
        error "trunk: idle clock gate $gate is not on a tap"
    }
}

# PLACEMENT
# The trunk's cells are legalized once and then fixed, so that no later
# step moves or resizes them.
connect_supplies
detailed_placement
set trunk_cells [list clk_trunk clk_test_spur]
foreach {node x} $nodes {
    if {$node ne "root"} {
        lappend trunk_cells clk_trunk_$node
    }
}
foreach inst [$block getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
        lappend trunk_cells [$inst getName]
    }
}
foreach name $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch $trunk_cells
check_placement -verbose

# WIRES
# The arms take a wide rule and the upper layers, on which the router keeps
# them horizontal on Metal5 with vertical drops on TopMetal1.
foreach net $arm_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch $arm_nets
set channel [open $results_dir/trunk_nets.txt w]
puts $channel [join $arm_nets \n]
close $channel

# REPORT
set report [open $reports_dir/5_trunk.rpt w]
foreach {node x} $nodes {
    set box [$node_driver($node) getBBox]
    puts $report [format "node %-6s repeater %-16s at %7.1f %7.1f" $node [$node_driver($node) getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach name $tap_nets {
    set box [[$block findInst $name] getBBox]
    puts $report [format "tap %-28s at %7.1f %7.1f, %4d pins" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[[$block findNet $name] getITermCount] - 1}]]
}
close $report

write_db $results_dir/5_trunk.odb
write_def $results_dir/5_trunk.def
