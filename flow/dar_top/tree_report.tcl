source flow/dar_top/settings.tcl
set start_time [clock milliseconds]
set stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "9_final"}]
set tree_file $reports_dir/tree_$stage.tsv
set summary_file $reports_dir/tree_${stage}_summary.txt

# SESSION
# Arrivals are taken at the slow corner and capacitances at the typical
# corner with nominal RC, so the session has these two corners and not the
# flow's slow and fast.
set typ_libs [corner_libs typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C [lindex $part_libs 1]]
define_corners slow typ
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $typ_libs {
    read_liberty -corner typ $lib
}
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports_dir

# PARASITICS
# The final stage has the nominal extraction, which serves both corners as in
# the corner reports. Earlier stages are estimated from their global routes
# where they have them, else from the placement.
if {$stage eq "9_final"} {
    read_spef $results_dir/final.spef
    set parasitics spef
} else {
    set_load $pad_net_cap [all_inputs]
    set_load [expr {$port_load + $pad_net_cap}] [all_outputs]
    source $rc_script
    foreach {corner scale} [list slow $corner_cap_scale(slow) typ 1.0] {
        scale_wire_rc $corner $scale
    }
    set parasitics placement
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set parasitics global_routing
            break
        }
    }
    estimate_parasitics -$parasitics
}
puts "tree: $stage with parasitics from $parasitics"

# The timer computes the nets' loads when it first times the design.
report_worst_slack -max -digits 3

# CELL KINDS
set typ_scene [sta::find_scene typ]
set slow_scene [sta::find_scene slow]
set clock_mux_pins {A0 A1}
set tree_roots [concat $clock_muxes clk_test_spur]
set buffer_pattern {^sg13g2_(buf|inv|dlygate|dlyb)\w*$}
set skipped_pattern {^sg13g2_(antennanp|fill_\d+|decap_\d+)$}

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst getName] in $::clock_muxes} {
        return mux
    }
    if {$master eq $::clock_gate_master} {
        return gate
    }
    if {[regexp $::buffer_pattern $master]} {
        return buffer
    }
    return ""
}

proc sink_group {inst pin gate} {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq $::part_master} {
        return "partition $pin"
    }
    if {[string match RM_IHPSG13_* $master]} {
        return "SRAM"
    }
    if {[string match sg13g2_IOPad* $master]} {
        return "pad $name"
    }
    if {$master eq $::lockup_master} {
        set group "scan lockup latches"
    } elseif {$pin eq "CLK"} {
        set levels [split $name .]
        if {[llength $levels] == 1} {
            set group "top own flops"
        } elseif {[lindex $levels 0] eq "u_ctrl" && [llength $levels] > 2} {
            set group [join [lrange $levels 0 1] .]
        } else {
            set group [lindex $levels 0]
        }
    } else {
        return "other $master/$pin"
    }
    if {$gate ne ""} {
        append group " behind [string map {\\ {}} $gate]"
    }
    return $group
}

# Wire length of a net in um and where it was taken from.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [list [expr {[$wire getLength] / double($::dbu)}] routed]
    }
    set guides [$net getGuides]
    if {[llength $guides]} {
        set length 0
        foreach guide $guides {
            set box [$guide getBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            incr length [expr {abs($width - $height)}]
        }
        return [list [expr {$length / double($::dbu)}] guides]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return [list 0.0 placement]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    return [list [expr {$length / double($::dbu)}] placement]
}

# The timer's own calls give farads.
proc net_cap_ff {net} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "tree: the timer has no net [$net getName]"
    }
    expr {1e15 * [sta::Net_capacitance $sta_net $::typ_scene max]}
}

# Late arrival of the rising clock edge at a pin, slow corner, and its clock.
# A pin reached by several clocks keeps the latest.
proc slow_arrival {path} {
    set pin [sta::find_pin $path]
    if {$pin eq "NULL" || $pin eq ""} {
        error "tree: the timer has no pin $path"
    }
    sta::with_output_to_variable text {
        report_arrival -scene slow -digits 4 $pin
    }
    set best ""
    foreach {match clock late} [regexp -all -inline -line {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
        if {$best eq "" || $late > [lindex $best 1]} {
            set best [list $clock $late]
        }
    }
    return $best
}

# TREE WALK
# Each clock cell is entered once. A mux reached again from its functional
# pad's tree hands back what it drives, so the buffers on that pad's net
# count the same sinks.
array set cell_groups {}
set cell_rows {}
set sinks {}

proc walk {net tree level gate} {
    set groups [dict create]
    set driven {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::skipped_pattern $master]} continue
        set pin [[$iterm getMTerm] getName]
        set kind [cell_kind $inst]
        if {$kind eq "mux" && $pin ni $::clock_mux_pins} {
            set kind ""
        }
        if {$kind eq "gate" && $pin ne "CLK"} {
            set kind ""
        }
        if {$kind eq ""} {
            set group [sink_group $inst $pin $gate]
            lappend ::sinks [list "[$inst getName]/$pin" $group $tree]
            dict incr groups $group
            continue
        }
        set name [$inst getName]
        if {![info exists ::cell_groups($name)]} {
            lappend driven [list $inst $kind]
            set ::cell_groups($name) {}
        } else {
            dict for {group count} $::cell_groups($name) {
                dict incr groups $group $count
            }
        }
    }
    foreach entry $driven {
        lassign $entry inst kind
        set name [$inst getName]
        set output [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }] 0]
        set below [dict create]
        set fanout 0
        set length 0.0
        set source none
        set cap 0.0
        if {$output ne ""} {
            set next_tree [expr {$name in $::tree_roots ? [$output getName] : $tree}]
            set next_gate [expr {$kind eq "gate" ? $name : $gate}]
            set below [walk $output $next_tree [expr {$level + 1}] $next_gate]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && ![regexp $::skipped_pattern [[[$iterm getInst] getMaster] getName]]} {
                    incr fanout
                }
            }
            lassign [wire_length $output] length source
            set cap [net_cap_ff $output]
        }
        set ::cell_groups($name) $below
        set count 0
        dict for {group number} $below {
            incr count $number
            dict incr groups $group $number
        }
        lappend ::cell_rows [list $name [[$inst getMaster] getName] $kind $tree $level $fanout \
            [format %.2f $length] $source [format %.3f $cap] [join [lsort [dict keys $below]] ,] $count]
    }
    return $groups
}

# ROOTS
# clk's pad net carries the trunk and the test spur, and through the spur
# every clock mux. The pads' nets of smp_clk and pclk come after.
proc pad_net {pad} {
    set net [[[$::block findInst $pad] findITerm p2c] getNet]
    if {$net eq "NULL"} {
        error "tree: $pad drives no net"
    }
    return $net
}
set roots {}
foreach pad {u_pad_clk.u_pad u_pad_smp_clk.u_pad u_pad_pclk.u_pad} {
    lappend roots [pad_net $pad]
}
foreach root $roots {
    walk $root [$root getName] 1 ""
}
foreach mux $clock_muxes {
    if {![info exists cell_groups($mux)]} {
        error "tree: the walk did not reach $mux"
    }
}

# Every clock net that the timer knows must be in the walk, but for the
# ports' nets outside the pads.
set walked [dict create]
foreach root $roots {
    dict set walked [$root getName] 1
}
foreach row $cell_rows {
    set inst [$block findInst [lindex $row 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set walked [[$iterm getNet] getName] 1
        }
    }
}
set missed {}
foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    if {![dict exists $walked $name] && ![llength [$net getBTerms]]} {
        lappend missed $name
    }
}

# ARRIVALS
array set arrivals {}
set unclocked 0
foreach sink $sinks {
    lassign $sink path group tree
    set arrival [slow_arrival $path]
    if {$arrival eq ""} {
        incr unclocked
        lappend unclocked_pins($group) $path
        continue
    }
    lappend arrivals($group) $arrival
}

# TREE FILE
set channel [open $tree_file.new w]
puts $channel [join {instance master kind tree level fanout wire_um wire_source cap_ff groups sinks} \t]
foreach row [lsort -index 4 -integer [lsort -index 0 $cell_rows]] {
    puts $channel [join $row \t]
}
close $channel
file rename -force $tree_file.new $tree_file

# SUMMARY
proc add {array_name key values} {
    upvar 1 $array_name totals
    if {![info exists totals($key)]} {
        set totals($key) [lrepeat [llength $values] 0]
    }
    set sums {}
    foreach total $totals($key) value $values {
        lappend sums [expr {$total + $value}]
    }
    set totals($key) $sums
}

foreach row $cell_rows {
    lassign $row name master kind tree level fanout length source cap groups count
    set values [list 1 [expr {$fanout == 1}] $length $cap]
    add all total $values
    add by_level $level $values
    add by_tree $tree $values
    set owner [expr {[llength [split $groups ,]] == 1 ? $groups : ($groups eq "" ? "(no sink)" : "(shared)")}]
    add by_owner $owner $values
}
set sink_count [llength $sinks]
foreach sink $sinks {
    dict incr sink_counts [lindex $sink 1]
}

set lines {}
lappend lines "Clock tree of dar_top at $stage, SDC mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" ? $::env(SIGNOFF_MODE) : "func"}]"
lappend lines "Parasitics: $parasitics. Capacitance at the typical corner, arrivals at the slow corner."
lappend lines "Level counts clock cells from the pad, the first cell on the pad's net being level 1."
lappend lines ""
lappend lines "TREES"
lappend lines "Root driver, cells and the sinks on the tree's own nets."
lappend lines [format "%-12s %-28s %6s %6s %10s %10s %7s" tree driver cells fo1 wire_um cap_ff sinks]
foreach sink $sinks {
    dict incr tree_sinks [lindex $sink 2]
}
foreach tree [lsort [array names by_tree]] {
    lassign $by_tree($tree) cells single length cap
    set driver [lindex [lmap iterm [[$block findNet $tree] getITerms] {
        expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }] 0]
    set count [expr {[dict exists $tree_sinks $tree] ? [dict get $tree_sinks $tree] : 0}]
    lappend lines [format "%-12s %-28s %6d %6d %10.1f %10.2f %7d" $tree $driver $cells $single $length $cap $count]
}
lappend lines ""
lappend lines "LEVELS"
lappend lines [format "%-6s %6s %6s %10s %10s" level cells fo1 wire_um cap_ff]
set level_sum {0 0 0 0}
foreach level [lsort -integer [array names by_level]] {
    lassign $by_level($level) cells single length cap
    lappend lines [format "%-6d %6d %6d %10.1f %10.2f" $level $cells $single $length $cap]
    set level_sum [lmap total $level_sum value $by_level($level) {expr {$total + $value}}]
}
lassign $all(total) cells single length cap
lappend lines [format "%-6s %6d %6d %10.1f %10.2f" total $cells $single $length $cap]
lappend lines ""
lappend lines "GROUPS"
lappend lines "Own cells serve only the group's sinks. Arrivals in ns, late rising edge."
lappend lines [format "%-60s %6s %-10s %7s %7s %7s %5s %4s %10s %10s" group sinks clock min mean max cells fo1 wire_um cap_ff]
set group_sum {0 0 0 0}
foreach group [lsort [concat [dict keys $sink_counts] [lmap key [array names by_owner] {expr {[string match (*) $key] ? $key : [continue]}}]]] {
    set own [expr {[info exists by_owner($group)] ? $by_owner($group) : {0 0 0 0}}]
    lassign $own cells single length cap
    set group_sum [lmap total $group_sum value $own {expr {$total + $value}}]
    if {[string match (*) $group]} {
        lappend lines [format "%-60s %6s %-10s %7s %7s %7s %5d %4d %10.1f %10.2f" $group - - - - - $cells $single $length $cap]
        continue
    }
    set clocks {}
    set times {}
    if {[info exists arrivals($group)]} {
        foreach arrival $arrivals($group) {
            lassign $arrival clock time
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
            lappend times $time
        }
    }
    if {[llength $times]} {
        set sorted [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set stats [list [format %.3f [lindex $sorted 0]] [format %.3f $mean] [format %.3f [lindex $sorted end]]]
    } else {
        set stats {- - -}
    }
    lappend lines [format "%-60s %6d %-10s %7s %7s %7s %5d %4d %10.1f %10.2f" $group [dict get $sink_counts $group] \
        [join [lsort $clocks] ,] {*}$stats $cells $single $length $cap]
}
lassign $group_sum cells single length cap
lappend lines [format "%-60s %6d %-10s %7s %7s %7s %5d %4d %10.1f %10.2f" total $sink_count "" "" "" "" $cells $single $length $cap]

# CHECKS
# The levels and the groups with the shared cells must each add up to the
# whole tree, every sink must be clocked and every clock net walked.
set faults {}
foreach {name sum} [list levels $level_sum groups $group_sum] {
    foreach value $sum total $all(total) column {cells fo1 wire_um cap_ff} {
        if {abs($value - $total) > 1e-6 * max(1.0, abs($total))} {
            lappend faults "$name sum of $column $value differs from the total $total"
        }
    }
}
foreach group [array names unclocked_pins] {
    lappend faults "[llength $unclocked_pins($group)] sinks of $group have no clock arrival, first [lindex $unclocked_pins($group) 0]"
}
foreach name $missed {
    lappend faults "clock net $name is not on the walk"
}
lappend lines ""
lappend lines "CHECKS"
lappend lines "cells [llength $cell_rows], sinks $sink_count, unclocked sinks $unclocked, clock nets off the walk [llength $missed]"
if {[llength $faults]} {
    foreach fault $faults {
        lappend lines "FAIL $fault"
    }
} else {
    lappend lines "PASS levels and groups add up to the tree's totals"
}
lappend lines "wall time [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]] s"

set channel [open $summary_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $faults]} {
    exit 1
}
