set previous_stage 6_place
source flow/dar_part/load.tcl

set faults {}

# CONSTRAINTS
# The constraints are read once more, on their own, so that every warning that
# they give is caught.
set sdc_text [with_output_to_variable sdc_report { read_sdc $sdc_file }]
set setup_text [with_output_to_variable setup_report { check_setup -verbose }]
puts $sdc_report
puts $setup_report
foreach line [split $sdc_report \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend faults "constraints: $line"
    }
}
foreach line [split $setup_report \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend faults "check_setup: $line"
    }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
        lappend faults "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 4} {
    lappend faults "expected four macros, found [llength $macros]"
}
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "check: $fault"
    }
    error "check: [llength $faults] faults"
}
puts "check: constraints, macros and supplies are clean"

write_db $results_dir/7_check.odb
write_def $results_dir/7_check.def
