# SCAN CHAINS
# The chains are stitched by place once the flops have one. Each chain takes
# one lane's flops and as many free-clock flops from that lane's side as make
# the two chains equal. A chain runs through its free-clock flops first and
# the lane's flops after them, so it changes clock branch once, behind a
# lockup latch that opens on the low phase of the free clock.

# Clock branch of a flop: the lane whose gate it sits behind, or free.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set gate [$driver getInst]
        if {[[$gate getMaster] getName] ne $::clock_gate_master} {
            error "stitch: [$inst getName] is clocked through [$gate getName], which is no clock gate"
        }
        if {[regexp {^u_lane_gate([01])\.} [$gate getName] -> lane]} {
            return lane$lane
        }
        set net [[$gate findITerm CLK] getNet]
    }
    if {[$net getName] ne "clk"} {
        error "stitch: [$inst getName] is clocked from [$net getName], not from clk"
    }
    return free
}

# Orders {inst x y} entries along bands, the first band at the top or the
# bottom, each band run the other way from the one before. Returns the order
# and whether the last band ended in the west.
proc serpentine {flops from_top from_west} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set band [expr {max($::row_height, sqrt(2.0 * $width * ($high - $low) / [llength $flops]))}]

    set bands {}
    foreach flop $flops {
        set y [lindex $flop 2]
        dict lappend bands [expr {int(($from_top ? $high - $y : $y - $low) / $band)}] $flop
    }
    set order {}
    set eastward $from_west
    foreach index [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $index]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    list $order $eastward
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# FLOPS BY BRANCH
set flops [dict create lane0 {} lane1 {} free {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} continue
    set box [$inst getBBox]
    dict lappend flops [clock_branch $inst] [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set total [expr {[llength [dict get $flops lane0]] + [llength [dict get $flops lane1]] + [llength [dict get $flops free]]}]
puts "stitch: $total flops, [llength [dict get $flops lane0]] behind lane gate 0,\
    [llength [dict get $flops lane1]] behind lane gate 1, [llength [dict get $flops free]] on the free clock"

# CHAIN MEMBERS
# Chain 0 takes lane 0, which lies west, and the westmost free flops.
set free_by_x [lsort -real -index 1 [dict get $flops free]]
set west_count [expr {($total + 1) / 2 - [llength [dict get $flops lane0]]}]
if {$west_count < 0 || $west_count > [llength $free_by_x]} {
    error "stitch: the lanes' flops cannot be split into two equal chains"
}
set members [list \
    [list [lrange $free_by_x 0 [expr {$west_count - 1}]] [dict get $flops lane0] lane0] \
    [list [lrange $free_by_x $west_count end] [dict get $flops lane1] lane1]]

# STITCHING
set lockup [$db findMaster $lockup_master]
set tie_high [$db findMaster $tie_high_master]
set record [open $scan_record w]
puts $record "chain\tposition\tinstance\tkind\tbranch"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $members $chain] free_flops lane_flops lane_branch
    set previous [port_net $block "scan_in\[$chain\]"]
    set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set free_west [expr {[tcl::mathfunc::min {*}[lmap flop $free_flops {lindex $flop 1}]]}]
    set free_east [expr {[tcl::mathfunc::max {*}[lmap flop $free_flops {lindex $flop 1}]]}]

    # Down through the free flops from the pin's side, then up through the
    # lane's from where the first part ended.
    lassign [serpentine $free_flops 1 [expr {abs($pin_x - $free_west) < abs($pin_x - $free_east)}]] free_order ended_west
    lassign [serpentine $lane_flops 0 $ended_west] lane_order
    set order [concat [lmap flop $free_order {list [lindex $flop 0] free}] \
        [lmap flop $lane_order {list [lindex $flop 0] $lane_branch}]]

    # A flop whose output feeds one flop's data input and nothing else may be
    # the first stage of a synchronizer, which must not end a chain.
    set last [expr {[llength $order] - 1}]
    while {1} {
        set inst [lindex $order $last 0]
        set output [[$inst findITerm Q] getNet]
        set data_loads [lmap iterm [$output getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
        }]
        if {[llength [$output getBTerms]] || [llength $data_loads] != 1
            || [lindex $data_loads 0 0] ni $scan_flops || [lindex $data_loads 0 1] ne "D"} break
        if {[lindex $order $last 1] ne [lindex $order $last-1 1]} {
            error "stitch: chain $chain cannot end on a flop other than [$inst getName]"
        }
        puts "stitch: chain $chain does not end on [$inst getName], which feeds one flop alone"
        set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    }

    set position 0
    set last_branch ""
    set last_flop ""
    set lockups 0
    foreach entry $order {
        lassign $entry inst branch
        if {$last_branch ne "" && $branch ne $last_branch} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset"]
            set latch_output [odb::dbNet_create $block "${name}_q"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_output
            foreach cell [list $latch $tie] {
                $cell setOrient [$last_flop getOrient]
                $cell setLocation {*}[$last_flop getLocation]
                $cell setPlacementStatus PLACED
            }
            puts $record "$chain\t$position\t$name\tlockup\t$last_branch"
            puts "stitch: chain $chain changes from $last_branch to $branch after [$last_flop getName], through $name"
            set previous $latch_output
            incr position
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $record "$chain\t$position\t[string map {\\ {}} [$inst getName]]\tflop\t$branch"
        set last_branch $branch
        set last_flop $inst
        incr position
    }

    # The synthesized driver of the scan output is a buffer of a tie cell,
    # which goes with the tie's net once nothing else uses them.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        set driver [$old_net getFirstOutput]
        if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 && $driver ne "NULL"} {
            set old_driver [$driver getInst]
            odb::dbInst_destroy $old_driver
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $previous
    puts "stitch: chain $chain holds [expr {[llength $order]}] flops and $lockups lockup latches"
}
close $record
