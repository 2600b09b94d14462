source flow/dar_top/settings.tcl

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $results_dir/$previous_stage.odb
if {[info exists sdc_mode]} {
    set ::env(SIGNOFF_MODE) $sdc_mode
}
if {[info exists clock_tree_built]} {
    set ::clock_tree_built $clock_tree_built
}
read_sdc $sdc_file
set_dont_use $dont_use
if {![info exists parasitics_extracted]} {
    set_load $pad_net_cap [all_inputs]
    set_load [expr {$port_load + $pad_net_cap}] [all_outputs]
}

# WIRE RC
# The platform's nominal values, with the capacitance scaled for the slow
# and fast corners as sign-off scales its extraction.
source $rc_script
foreach corner {slow fast} {
    scale_wire_rc $corner $corner_cap_scale($corner)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports_dir
set core_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]

# Middle of the channel nearest the clk pad, and its top in um.
proc trunk_channel {block} {
    set dbu [$block getDbUnitsPerMicron]
    set pad_box [[$block findInst u_pad_clk.u_pad] getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set best ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$best eq "" || abs($x - $pad_x) < abs([lindex $best 0] - $pad_x)} {
            set best [list $x [$box yMax]]
        }
    }
    if {$best eq ""} {
        error "no channel for the clk trunk"
    }
    lmap value $best {expr {$value / double($dbu)}}
}

# Appends the timing of each corner to a report: latency, skew, the worst
# ends of each group, setup and hold, and the limits that fail.
proc report_corners {report_file} {
    foreach corner {slow fast} {
        set channel [open $report_file a]
        puts $channel "\nCORNER $corner"
        close $channel
        report_clock_latency -scenes $corner -digits 3 >> $report_file
        report_clock_skew -scenes $corner -digits 3 >> $report_file
        report_clock_skew -hold -scenes $corner -digits 3 >> $report_file
        report_checks -scenes $corner -path_delay max -group_path_count 3 -format end -digits 3 >> $report_file
        report_checks -scenes $corner -path_delay min -group_path_count 3 -format end -digits 3 >> $report_file
    }
    set channel [open $report_file a]
    puts $channel "\nALL CORNERS"
    close $channel
    report_worst_slack -max -digits 3 >> $report_file
    report_worst_slack -min -digits 3 >> $report_file
    report_tns -max -digits 3 >> $report_file
    report_tns -min -digits 3 >> $report_file
    report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report_file
    report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report_file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
}

# Supply pins of every cell, new ones included.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    add_global_connection -net VDD -pin_pattern {^vdd$}
    add_global_connection -net VSS -pin_pattern {^vss$}
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect
}

# Gcells over capacity in a congestion report of the router, which writes one
# only when some gcell is over capacity. Detailed routing starts only from
# global routes without overflow.
proc congested_gcells {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set channel [open $report_file]
    set entries [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]]
    close $channel
    if {![llength $entries]} {
        error "global route: $report_file names no gcell"
    }
    set congested 0
    foreach {match capacity usage} $entries {
        if {$usage > $capacity} {
            incr congested
        }
    }
    return $congested
}
