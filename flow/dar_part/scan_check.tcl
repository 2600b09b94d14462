# SCAN CHAIN CHECK
# Each chain is traced from its output port back to its input port, through
# buffers, delay cells and pairs of inverters, and must pass exactly the cells
# of the record in its order. Every scan flop must be in a chain, and its
# enable must come from scan_en.

# Returns the driving instance and pin behind a net, or the port, with the
# count of inverters passed.
proc scan_source {net} {
    set inverters 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1} {
                return [list none [$net getName] $inverters]
            }
            return [list port [[lindex $ports 0] getName] $inverters]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inverters
        } else {
            return [list inst $inst $inverters]
        }
    }
}

proc check_scan_chains {block record_file scan_flops chain_count} {
    set faults {}
    set handle [open $record_file]
    gets $handle
    set chains [dict create]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] chain position name kind
        dict lappend chains $chain [list $name $kind]
    }
    close $handle
    if {[dict size $chains] != $chain_count} {
        lappend faults "the record holds [dict size $chains] chains, not $chain_count"
    }

    set chained [dict create]
    dict for {chain entries} $chains {
        set expected [lreverse $entries]
        set traced {}
        lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind object inverters
        while {$kind eq "inst"} {
            if {$inverters % 2} {
                lappend faults "chain $chain is inverted after [$object getName]"
            }
            set master [[$object getMaster] getName]
            if {$master in $scan_flops} {
                lappend traced [list [string map {\\ {}} [$object getName]] flop]
                set input SCD
            } elseif {[[$object getMaster] getName] eq $::lockup_master} {
                lappend traced [list [$object getName] lockup]
                set input D
            } else {
                lappend faults "chain $chain runs through [$object getName] ($master)"
                break
            }
            if {[llength $traced] > [llength $expected]} {
                lappend faults "chain $chain is longer than its record"
                break
            }
            lassign [scan_source [[$object findITerm $input] getNet]] kind object inverters
        }
        if {$kind ne "port" || $object ne "scan_in\[$chain\]"} {
            lappend faults "chain $chain does not start at scan_in\[$chain\]"
        }
        if {$traced ne $expected} {
            set index 0
            while {[lindex $traced $index] eq [lindex $expected $index]} {
                incr index
            }
            lappend faults "chain $chain departs from its record [expr {[llength $expected] - $index}] cells from its start"
        }
        foreach entry $traced {
            if {[lindex $entry 1] eq "flop"} {
                dict incr chained [lindex $entry 0]
            }
        }
        puts "scan check: chain $chain, [llength [lsearch -all -index 1 $traced flop]] flops and\
            [llength [lsearch -all -index 1 $traced lockup]] lockup latches traced"
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_flops} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $chained $name]} {
            lappend faults "$name is in no chain"
        } elseif {[dict get $chained $name] > 1} {
            lappend faults "$name is in more than one chain"
        }
        lassign [scan_source [[$inst findITerm SCE] getNet]] kind object inverters
        if {$kind ne "port" || $object ne "scan_en" || $inverters % 2} {
            lappend faults "$name does not shift with scan_en"
        }
    }

    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "scan check: $fault"
        }
        error "scan check: [llength $faults] faults"
    }
    puts "scan check: [dict size $chained] flops in $chain_count chains, as recorded"
}
