# SCAN CHAINS
# Chain k runs from smp_data[k] through a segment of the top's flops into
# scan_in[k % 2] of u_part(k / 2). The segments are cut from the flops in
# order of x, so segment k lies over or near its partition, and each one runs
# through its clock branches in turn, the free clk branch last, with a
# lockup latch at each change of branch.

# Clock branch of a flop: the clock mux or pad that its clock comes from,
# through buffers, inverters and clock gates. A gate is open in shift mode,
# so the flops behind it shift with those of its own clock.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "stitch: [$inst getName] has an undriven clock"
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq $::clock_gate_master} {
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {[[$cell getMaster] getType] eq "PAD_INPUT" || [llength $inputs] != 1} {
            return [$cell getName]
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Net that a net is buffered from, through cells of one input.
proc source_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {[llength $inputs] != 1 || [[[$driver getInst] getMaster] getType] eq "PAD_INPUT"} break
        set net [[lindex $inputs 0] getNet]
    }
    return $net
}

# Input pins that a net reaches, through buffers that repair put in.
proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set outputs [lmap pin [$cell getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            set pin
        }]
        set inputs [lmap pin [$cell getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set pin
        }]
        if {[string match "*buf*" [[$cell getMaster] getName]] && [llength $inputs] == 1 && [llength $outputs] == 1} {
            lappend pins {*}[sink_pins [[lindex $outputs 0] getNet]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# Orders units {first x y ...} along bands from the top down, each band run
# the other way from the one before.
proc serpentine {units from_west} {
    if {[llength $units] < 2} {
        return $units
    }
    set xs [lmap unit $units {lindex $unit 1}]
    set ys [lmap unit $units {lindex $unit 2}]
    set high [tcl::mathfunc::max {*}$ys]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, $high - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max($::row_height, sqrt(2.0 * $width * $height / [llength $units]))}]
    set bands {}
    foreach unit $units {
        dict lappend bands [expr {int(($high - [lindex $unit 2]) / $band)}] $unit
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
    return $order
}

# UNITS
# A synchronizer's first stage goes with the stage after it, so that its
# output feeds that flop alone and never ends a segment.
set free_branch u_pad_clk.u_pad
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flops} {
        dict set flops [$inst getName] $inst
    }
}
set followers {}
dict for {name inst} $flops {
    if {![string match $sync_first_stage $name]} continue
    set next [lmap iterm [sink_pins [[$inst findITerm Q] getNet]] {
        if {[$iterm getInst] eq $inst} continue
        set iterm
    }]
    if {[llength $next] != 1 || [[$next getMTerm] getName] ne "D" || ![dict exists $flops [[$next getInst] getName]]} {
        error "stitch: the first stage $name does not feed one flop's D alone"
    }
    dict set followers $name [$next getInst]
}
set units {}
set followed [lmap inst [dict values $followers] {$inst getName}]
dict for {name inst} $flops {
    if {$name in $followed} continue
    set members [list $inst]
    if {[dict exists $followers $name]} {
        lappend members [dict get $followers $name]
    }
    lassign [center $inst] x y
    set branch [clock_branch $inst]
    foreach member $members {
        if {[clock_branch $member] ne $branch} {
            error "stitch: [$member getName] is on another clock branch than [$inst getName]"
        }
    }
    lappend units [list $members $x $y $branch]
}
set total [dict size $flops]
puts "stitch: $total flops in [llength $units] units"

# ENTRY FLOPS
# Each chain starts at the smp_clk flop nearest its smp_data pad, since the
# scan data are timed on smp_clk in functional mode, where scan_en is free,
# and the budget into a clk flop leaves no room for the wire.
set entries {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [center [$block findInst u_pad_smp_data_$chain.u_pad]] pad_x pad_y
    set best ""
    set best_distance 0
    set index 0
    foreach unit $units {
        if {[lindex $unit 3] eq $entry_branch && [llength [lindex $unit 0]] == 1} {
            set distance [expr {abs([lindex $unit 1] - $pad_x) + abs([lindex $unit 2] - $pad_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "stitch: no $entry_branch flop left to start chain $chain"
    }
    lappend entries [lindex $units $best]
    set units [lreplace $units $best $best]
}

# SEGMENTS
set units [lsort -real -index 1 $units]
set segments {}
set segment {}
set count $scan_chains
set chain 0
foreach unit $units {
    lappend segment $unit
    incr count [llength [lindex $unit 0]]
    if {$chain < $scan_chains - 1 && $count >= ($chain + 1) * $total / double($scan_chains)} {
        lappend segments $segment
        set segment {}
        incr chain
    }
}
lappend segments $segment
if {[llength $segments] != $scan_chains} {
    error "stitch: [llength $segments] segments for $scan_chains chains"
}

# STITCHING
set lockup [$db findMaster $lockup_master]
set tie_high [$db findMaster $tie_high_master]
set scan_enable [[[$block findInst u_pad_scan_en.u_pad] findITerm p2c] getNet]
set record [open $scan_record w]
puts $record "chain\tposition\tinstance\tkind\tbranch"

proc add_lockup {block name previous clock_net near} {
    set latch [odb::dbInst_create $block $::lockup $name]
    set tie [odb::dbInst_create $block $::tie_high "${name}_tie"]
    set tie_net [odb::dbNet_create $block "${name}_reset"]
    set output [odb::dbNet_create $block "${name}_q"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm Q] connect $output
    foreach cell [list $latch $tie] {
        $cell setOrient [$near getOrient]
        $cell setLocation {*}[$near getLocation]
        $cell setPlacementStatus PLACED
    }
    return $output
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set part [$block findInst u_part[expr {$chain / 2}]]
    set scan_in [$part findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set input_net [[[$block findInst u_pad_smp_data_$chain.u_pad] findITerm p2c] getNet]
    if {$scan_in eq "NULL" || $input_net eq "NULL"} {
        error "stitch: chain $chain has no partition input or no smp_data pad"
    }

    # The segment runs through the entry branch first and the free branch
    # last. Two other branches never meet, since the constraints relate them
    # only through clk: a free flop stands between them.
    set by_branch {}
    foreach unit [lindex $segments $chain] {
        dict lappend by_branch [lindex $unit 3] $unit
    }
    set others [lsort [lsearch -all -inline -not -exact [dict keys $by_branch] $free_branch]]
    if {$entry_branch in $others} {
        set others [concat [list $entry_branch] [lsearch -all -inline -not -exact $others $entry_branch]]
    }
    set free_units [expr {[dict exists $by_branch $free_branch] ? [dict get $by_branch $free_branch] : {}}]
    set order [lmap member [lindex $entries $chain 0] {list $member $entry_branch}]
    set last_x [lindex $entries $chain 1]
    set last_y [lindex $entries $chain 2]
    set last_branch $entry_branch
    set branches [list $entry_branch]
    foreach branch [concat $others [list $free_branch]] {
        if {$branch eq $free_branch} {
            set group $free_units
        } else {
            set group [dict get $by_branch $branch]
        }
        if {![llength $group]} continue
        if {$branch ne $free_branch && $branch ne $last_branch && $last_branch ne $free_branch} {
            if {[llength $free_units] < 2} {
                error "stitch: chain $chain has no free flop between $last_branch and $branch"
            }
            set nearest [lindex [lsort -real -index end [lmap unit $free_units {
                list {*}$unit [expr {abs([lindex $unit 1] - $last_x) + abs([lindex $unit 2] - $last_y)}]
            }]] 0]
            set free_units [lsearch -all -inline -not -exact $free_units [lrange $nearest 0 3]]
            lappend order {*}[lmap member [lindex $nearest 0] {list $member $free_branch}]
            lappend branches $free_branch
        }
        set ordered [serpentine $group [expr {$last_x < ([tcl::mathfunc::min {*}[lmap unit $group {lindex $unit 1}]] + [tcl::mathfunc::max {*}[lmap unit $group {lindex $unit 1}]]) / 2.0}]]
        foreach unit $ordered {
            lappend order {*}[lmap member [lindex $unit 0] {list $member $branch}]
        }
        set last_x [lindex $ordered end 1]
        set last_y [lindex $ordered end 2]
        set last_branch $branch
        lappend branches $branch
    }

    set previous $input_net
    set position 0
    set last_branch ""
    set last_flop ""
    set lockups 0
    foreach entry $order {
        lassign $entry inst branch
        if {$last_branch ne "" && $branch ne $last_branch} {
            set name "scan_lockup_${chain}_$lockups"
            set previous [add_lockup $block $name $previous [[$last_flop findITerm CLK] getNet] $last_flop]
            puts $record "$chain\t$position\t$name\tlockup\t$last_branch"
            incr position
            incr lockups
        }
        if {[source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} {
            error "stitch: [$inst getName] does not shift with scan_en"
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
    if {$last_branch ne $free_branch} {
        set name "scan_lockup_${chain}_$lockups"
        set previous [add_lockup $block $name $previous [[$last_flop findITerm CLK] getNet] $last_flop]
        puts $record "$chain\t$position\t$name\tlockup\t$last_branch"
        incr position
        incr lockups
    }

    $scan_in disconnect
    $scan_in connect $previous
    puts $record "$chain\t$position\t[$part getName]/[[$scan_in getMTerm] getName]\tpartition\t$free_branch"
    puts "stitch: chain $chain holds [llength $order] flops and $lockups lockup latches, [join $branches { to }]"
}
close $record
