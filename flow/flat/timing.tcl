set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set results_dir $::env(FLAT_RESULTS)
set session ${mode}_$corner
set start_time [clock seconds]
set faults {}
set records [list [list session $mode $corner]]

# Appends one tab-separated line to the session's summary.
proc record {args} {
    lappend ::records $args
}

# LEVEL SETTINGS
# Each level's settings are read in an interpreter of their own, so that
# their variables stay apart. The top's settings want the partition views,
# which flat timing does not read.
proc level_settings {script} {
    set reader [interp create]
    foreach name {PART_LEF PART_LIBS} {
        if {![info exists ::env($name)]} {
            $reader eval [list set ::env($name) ""]
        }
    }
    $reader eval [list source $script]
    return $reader
}
set top_settings [level_settings flow/dar_top/settings.tcl]
set part_settings [level_settings flow/dar_part/settings.tcl]
set part_master [$top_settings eval {set part_master}]
set part_instances [$top_settings eval {set part_instances}]
if {$corner ni {slow fast}} {
    error "flat: unknown corner '$corner' (slow or fast)"
}
set libs [concat [$top_settings eval [list set ${corner}_libs]] [$part_settings eval [list set corner_libs($corner)]]]
set libs [lsort -unique [lsearch -all -inline -not -exact $libs {}]]

# INPUTS
# The SPEF of the partition serves every copy, unless one file is given for
# each copy in the order of the instances.
set top_netlist  $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set part_spefs   $::env(FLAT_PART_SPEF)
set sdc_file     $::env(FLAT_SDC)
if {[llength $part_spefs] == 1} {
    set part_spefs [lrepeat [llength $part_instances] $part_spefs]
}
if {[llength $part_spefs] != [llength $part_instances]} {
    error "flat: [llength $part_spefs] partition SPEF files for [llength $part_instances] copies"
}
foreach file [concat $libs $top_netlist $part_netlist $top_spef $part_spefs $sdc_file] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "flat: missing or empty input $file"
    }
    record input $file [file size $file] [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S -gmt 1]
}

# LIBERTY AND NETLISTS
foreach lib $libs {
    read_liberty $lib
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier dar_top

# Only the pad ring's bond pads, corners and fillers may lack a timing view.
set boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]} {
        dict incr boxes [get_property $cell ref_name]
    }
}
dict for {master count} $boxes {
    if {![string match bondpad_* $master] && ![string match sg13g2_Corner $master] && ![string match sg13g2_Filler* $master]} {
        error "flat: $count cells of $master have no timing view"
    }
}
foreach instance $part_instances {
    set cell [get_cells $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $part_master} {
        error "flat: $instance is not linked to the partition's netlist"
    }
    set leaves($instance) [llength [get_cells $instance/*]]
    record cells $instance $leaves($instance)
}
if {[llength [lsort -unique [lmap instance $part_instances {set leaves($instance)}]]] != 1} {
    lappend faults "the partition copies differ in cell count"
}

# CONSTRAINTS
# Any warning while the SDC is read means a constraint that did not apply.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
    error "flat: $sdc_file: [join [lsearch -all -inline -regexp [split $sdc_messages \n] {ERROR|Error}] {, }] $sdc_error"
}
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING|ERROR|Error} $line]} {
        lappend faults "constraints: $line"
    }
}

# PARASITICS
# The top's SPEF is extracted at nominal. Its capacitance is scaled here by
# the factor that the partition's SPEF of the corner carries, so that both
# levels are timed alike.
proc spef_cap_unit {spef} {
    set handle [open $spef]
    set header [read $handle 4096]
    close $handle
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF\s*$} $header -> unit]} {
        error "flat: $spef has no capacitance unit in pF"
    }
    return $unit
}
set cap_scale [spef_cap_unit [lindex $part_spefs 0]]
if {[spef_cap_unit $top_spef] != 1} {
    error "flat: $top_spef is not at nominal capacitance"
}
set handle [open $top_spef]
set spef_text [read $handle]
close $handle
set top_corner_spef $results_dir/${session}_top.spef
set handle [open $top_corner_spef w]
puts -nonewline $handle [regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $spef_text "*C_UNIT $cap_scale PF"]
close $handle
unset spef_text
record cap_scale $cap_scale

# A warning while a SPEF is read is a fault, except where two pins of one
# copy share a top net: the partition's file holds a net for each pin, and
# the two are summed. Names are compared without the SPEF's escapes.
proc read_parasitics {spef {instance ""}} {
    set shared {}
    set options {}
    if {$instance ne ""} {
        set options [list -path $instance]
        set pins {}
        foreach pin [get_pins $instance/*] {
            dict lappend pins [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net net_pins} $pins {
            if {[llength $net_pins] > 1} {
                lappend shared [string map {\\ {}} $net]
            }
        }
    }
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$options $spef} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error "flat: $spef: [join [lsearch -all -inline -regexp [split $messages \n] {ERROR|Error}] {, }] $message"
    }
    foreach line [split $messages \n] {
        if {![regexp {WARNING|ERROR|Error} $line]} continue
        set expected 0
        foreach word [split [string map {\\ {}} $line]] {
            if {$word in $shared} {
                set expected 1
            }
        }
        if {!$expected} {
            lappend ::faults "parasitics: $line"
        }
    }
}
read_parasitics $top_corner_spef
foreach instance $part_instances spef $part_spefs {
    read_parasitics $spef $instance
}

# A driver without parasitics is allowed only where its net has no other pin.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: no count in the parasitic annotation report"
}
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads 0
    if {$net ne ""} {
        set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
    }
    if {$loads} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
record annotation $unannotated $unloaded [llength $loaded] $partial
if {[llength $loaded] + $partial > 0} {
    lappend faults "[llength $loaded] loaded drivers without parasitics, $partial in part"
}
if {[llength $loaded] + $unloaded != $unannotated} {
    lappend faults "parsed [expr {[llength $loaded] + $unloaded}] of $unannotated unannotated drivers"
}

# WHOLE DESIGN
set report_file $results_dir/$session.rpt
set seconds_per_unit [sta::time_ui_sta 1.0]
foreach {check delay} {setup max hold min} {
    set worst_slack [expr {[sta::worst_slack_cmd $delay] / $seconds_per_unit}]
    set total_slack [expr {[sta::total_negative_slack_cmd $delay] / $seconds_per_unit}]
    set worst_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    record slack $check [format %.3f $worst_slack] [format %.3f $total_slack] \
        [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]]
}
report_parasitic_annotation > $report_file
report_clock_latency -digits 3 >> $report_file
report_clock_skew -digits 3 >> $report_file
report_clock_skew -hold -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report_file
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report_file
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report_file

# PARTITION BOUNDARY
# Every path through a copy's pins, one for each endpoint. The clock arrival
# at each register is taken on the edge that its path uses, less that edge's
# time in the waveform.
proc value_range {values} {
    if {![llength $values]} {
        return {- -}
    }
    set values [lsort -real $values]
    list [format %.3f [lindex $values 0]] [format %.3f [lindex $values end]]
}
proc clock_pin {pin} {
    foreach other [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}
proc edge_latency {arrival tag} {
    if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v])} $tag -> clock edge]} {
        return ""
    }
    if {$edge eq "v"} {
        set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
    }
    return $arrival
}
proc launch_latency {pin tag delay} {
    set register_clock [clock_pin $pin]
    if {$register_clock eq "" || ![regexp {^\S+ \S+ [\^v](?:min|max) \S+ ([\^v])} $tag -> edge]} {
        return ""
    }
    set side [expr {$edge eq "^" ? "rise" : "fall"}]
    edge_latency [get_property $register_clock arrival_${delay}_$side] $tag
}

set boundary_pins {}
foreach instance $part_instances {
    lappend boundary_pins {*}[get_pins $instance/*]
}
foreach {check delay other} {setup max min hold min max} {
    set ends [find_timing_paths -through $boundary_pins -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set start [get_full_name $start_pin]
        set finish [get_full_name $end_pin]
        set slack [get_property $end slack]
        set launch [launch_latency $start_pin [[$end path] tag] $delay]
        set capture ""
        set target [$end target_clk_path]
        if {$target ne "NULL" && [clock_pin $end_pin] ne ""} {
            set capture [edge_latency [expr {[$target arrival] / $seconds_per_unit}] [$target tag]]
        }
        foreach instance $part_instances {
            set inside_start [string match $instance/* $start]
            set inside_end [string match $instance/* $finish]
            if {$inside_start == $inside_end} continue
            set direction [expr {$inside_end ? "in" : "out"}]
            set key $instance,$direction,$check
            incr path_count($key)
            if {![info exists worst_path($key)] || $slack < [lindex $worst_path($key) 0]} {
                set worst_path($key) [list $slack $start $finish [$end check_role]]
            }
            set sides [expr {$inside_end ? {top part} : {part top}}]
            foreach side $sides arrival [list $launch $capture] side_delay [list $delay $other] {
                if {$arrival eq ""} {
                    incr port_ends($instance,$side)
                    continue
                }
                lappend arrivals($instance,$side,$side_delay) $arrival
            }
            if {$launch ne "" && $capture ne ""} {
                lappend skews($key) [expr {$capture - $launch}]
            }
        }
    }
}

foreach instance $part_instances {
    foreach direction {in out} {
        foreach check {setup hold} {
            set key $instance,$direction,$check
            if {![info exists path_count($key)]} {
                lappend faults "no $check path $direction of $instance"
                continue
            }
            lassign $worst_path($key) slack start finish role
            set skew [expr {[info exists skews($key)] ? $skews($key) : {}}]
            record boundary $instance $direction $check $path_count($key) [format %.3f $slack] \
                {*}[value_range $skew] $role $start $finish
        }
    }
    foreach side {part top} {
        foreach delay {min max} {
            if {![info exists arrivals($instance,$side,$delay)]} {
                set arrivals($instance,$side,$delay) {}
            }
        }
        set ports [expr {[info exists port_ends($instance,$side)] ? $port_ends($instance,$side) : 0}]
        record arrival $instance $side {*}[value_range $arrivals($instance,$side,min)] \
            {*}[value_range $arrivals($instance,$side,max)] $ports
    }
    report_checks -through [get_pins $instance/*] -path_delay max -format full_clock_expanded -digits 3 >> $report_file
    report_checks -through [get_pins $instance/*] -path_delay min -format full_clock_expanded -digits 3 >> $report_file
}

# SUMMARY
foreach fault $faults {
    record fault $fault
    puts "flat: $fault"
}
foreach name [lrange $loaded 0 19] {
    record unannotated $name
}
record elapsed [expr {[clock seconds] - $start_time}]
record end
set handle [open $results_dir/$session.tsv w]
foreach line $records {
    puts $handle [join $line \t]
}
close $handle
if {[llength $faults]} {
    exit 1
}
