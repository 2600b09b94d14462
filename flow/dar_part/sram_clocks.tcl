# SRAM CLOCKS
# Each SRAM clock pin is taken from the built tree about sram_clock_advance
# ahead of the mean arrival at its pin flops. A chain of buffers of its own
# starts beside the tree net that it taps and runs to the pin, so that the
# tapped branch keeps its load and the pin gets a sharp edge. Times are the
# slow corner's.

proc late_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        error "sram clocks: no pin $pin_name"
    }
    get_property $pin arrival_max_rise
}

proc single_output {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "sram clocks: [$cell getName] has no output"
}

# Flops that drive the port's inputs or take its outputs, directly or through
# buffers, inverters and delay cells.
proc pin_flops {inst port} {
    set flops {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {![string match "${port}_*" [$mterm getName]] || [string match "*BIST*" [$mterm getName]]
            || [$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            while {[set driver [$net getFirstOutput]] ne "NULL"} {
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                if {$master in $::scan_flops} {
                    lappend flops $cell
                    break
                }
                if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} break
                set net [[$cell findITerm A] getNet]
            }
            continue
        }
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {$master in $::scan_flops && [[$load getMTerm] getName] eq "D"} {
                    lappend flops $cell
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} {
                    lappend nets [[single_output $cell] getNet]
                }
            }
        }
    }
    lsort -unique $flops
}

proc mean_flop_arrival {flops} {
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [late_arrival "[$flop getName]/CLK"]}]
    }
    expr {$sum / [llength $flops]}
}

# Nets of the tree below a root net, through buffers and inverters but not
# through gates, each with the arrival at its driver and the driver's place.
proc tree_taps {root} {
    set block [ord::get_db_block]
    set taps {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set port [lindex [$net getBTerms] 0]
            set box [$port getBBox]
            set arrival [get_property [get_ports [$port getName]] arrival_max_rise]
        } else {
            set box [[$driver getInst] getBBox]
            set arrival [late_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        }
        lappend taps [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isOutputSignal] || [string match sram_clock_* [$cell getName]]
                || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$cell getMaster] getName]]} continue
            lappend nets [[single_output $cell] getNet]
        }
    }
    return $taps
}

# Least number of buffers for a chain from (x, y) to the pin, one every
# sram_clock_reach.
proc chain_length {x y pin} {
    set box [$pin getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    expr {max(1, int(ceil($distance / ($::sram_clock_reach * [[ord::get_db_block] getDbUnitsPerMicron]))))}
}

# Lays a chain of count buffers, spread evenly from a tap at (x, y) towards
# the pin, and returns its cells and nets.
proc lay_chain {name tap x y pin count buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cells {}
    set nets {}
    set net $tap
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master "${name}_$index"]
        set output [odb::dbNet_create $block "${name}_${index}_net"]
        $output setSigType CLOCK
        [$cell findITerm A] connect $net
        [single_output $cell] connect $output
        $cell setLocation [expr {round($x + ($pin_x - $x) * $index / double($count))}] \
            [expr {round($y + ($pin_y - $y) * $index / double($count))}]
        $cell setPlacementStatus PLACED
        lappend cells $cell
        lappend nets $output
        set net $output
    }
    $pin connect $net
    set_net_routing -layers $::sram_clock_layers [lmap output $nets {$output getName}]
    list $cells $nets
}

proc remove_chain {chain pin} {
    lassign $chain cells nets
    $pin disconnect
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

proc hang_sram_clock {inst pin_name root} {
    set pin [$inst findITerm $pin_name]
    set full_name "[$inst getName]/$pin_name"
    set flops [pin_flops $inst [lindex [split $pin_name _] 0]]
    if {![llength $flops]} {
        error "sram clocks: $full_name has no pin flops"
    }
    set target [expr {[mean_flop_arrival $flops] - $::sram_clock_advance}]
    set name [chain_name $inst $pin_name]

    # Try the taps whose arrival, plus the delay that a chain of its least
    # length or a few buffers more is expected to add, comes nearest the
    # target. Each try sets the delay of a buffer and its wire for the next.
    # The buffers are tried smallest first, and a larger one only where the
    # smaller misses the target, because the chains of the ring write clocks
    # run in idle.
    set taps [tree_taps $root]
    set best ""
    foreach buffer $::sram_clock_buffers {
        set stage_delay 0.12
        set tried {}
        for {set try 0} {$try < 16} {incr try} {
            set choice ""
            foreach tap $taps {
                lassign $tap net arrival x y
                if {$arrival >= $target} continue
                set least [chain_length $x $y $pin]
                for {set stages $least} {$stages <= $least + $::sram_clock_extra_stages} {incr stages} {
                    if {[list $net $stages] in $tried} continue
                    set miss [expr {abs($arrival + $stages * $stage_delay - $target)}]
                    if {$choice eq "" || $miss < [lindex $choice 0]} {
                        set choice [list $miss $stages {*}$tap]
                    }
                }
            }
            if {$choice eq ""} break
            lassign $choice miss stages net arrival x y
            lappend tried [list $net $stages]
            set chain [lay_chain $name $net $x $y $pin $stages $buffer]
            estimate_parasitics -placement
            set reached [late_arrival $full_name]
            remove_chain $chain $pin
            set stage_delay [expr {($reached - $arrival) / $stages}]
            if {$best eq "" || abs($reached - $target) < abs([lindex $best 0] - $target)} {
                set best [list $reached $net $x $y $stages $buffer]
            }
            if {abs($reached - $target) <= $::sram_clock_tolerance / 3} break
        }
        if {$best ne "" && abs([lindex $best 0] - $target) <= $::sram_clock_tolerance / 3} break
    }
    if {$best eq ""} {
        error "sram clocks: no tap of [$root getName] comes before $target ns for $full_name"
    }
    lassign $best reached net x y stages buffer
    lay_chain $name $net $x $y $pin $stages $buffer
    puts [format "sram clocks: %s from %s through %d %s, %.3f ns for a target of %.3f ns" \
        $full_name [$net getName] $stages $buffer $reached $target]
}

proc chain_name {inst pin_name} {
    return "sram_clock_[regsub -all {\W} [$inst getName] _]_$pin_name"
}

proc sram_clock_ahead {inst pin_name} {
    expr {[mean_flop_arrival [pin_flops $inst [lindex [split $pin_name _] 0]]] - [late_arrival "[$inst getName]/$pin_name"]}
}

proc unhang_sram_clock {inst pin_name} {
    set block [ord::get_db_block]
    set name [chain_name $inst $pin_name]
    [$inst findITerm $pin_name] disconnect
    for {set index 0} {[set cell [$block findInst "${name}_$index"]] ne "NULL"} {incr index} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy [$block findNet "${name}_${index}_net"]
    }
}

# The chains are kept as they are by later steps.
proc keep_sram_clocks {sram_clocks} {
    set block [ord::get_db_block]
    set names {}
    foreach entry $sram_clocks {
        set name [chain_name {*}[lrange $entry 0 1]]
        for {set index 0} {[$block findInst "${name}_$index"] ne "NULL"} {incr index} {
            lappend names "${name}_$index" "${name}_${index}_net"
        }
    }
    set_dont_touch $names
}

proc report_sram_clocks {sram_clocks} {
    puts [format "%-32s %6s %10s %10s %8s" pin flops "pin (ns)" "flops (ns)" "ahead"]
    foreach entry $sram_clocks {
        lassign $entry inst pin
        set flops [pin_flops $inst [lindex [split $pin _] 0]]
        set at_pin [late_arrival "[$inst getName]/$pin"]
        set at_flops [mean_flop_arrival $flops]
        puts [format "%-32s %6d %10.3f %10.3f %8.3f" "[$inst getName]/$pin" [llength $flops] \
            $at_pin $at_flops [expr {$at_flops - $at_pin}]]
    }
}

proc check_sram_clocks {sram_clocks} {
    set faults 0
    foreach entry $sram_clocks {
        lassign $entry inst pin
        set ahead [sram_clock_ahead $inst $pin]
        if {abs($ahead - $::sram_clock_advance) > $::sram_clock_tolerance} {
            puts [format "sram clocks: %s/%s is %.3f ns ahead of its flops" [$inst getName] $pin $ahead]
            incr faults
        }
    }
    if {$faults} {
        error "sram clocks: $faults SRAM clock pins are not [format %.2f $::sram_clock_advance] ns ahead of their flops"
    }
}
