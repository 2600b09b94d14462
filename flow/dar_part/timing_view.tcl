source flow/dar_part/settings.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output.
define_corners $view_corner
foreach lib $corner_libs($view_corner) {
    read_liberty -corner $view_corner $lib
}
read_db $results_dir/13_final.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model must not count the input ports' driving cell into its arcs, so
# the view reads a copy of the SDC without set_driving_cell, which sources the
# clock table from the constraints folder as the original does.
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set source_dir {[file dirname [file normalize [info script]]]}
if {[string first $source_dir $sdc_text] < 0} {
    error "view: $sdc_file does not find its folder as expected"
}
set sdc_text [string map [list $source_dir [list [file dirname [file normalize $sdc_file]]]] $sdc_text]
set kept {}
set dropped 0
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "view: $sdc_file has no set_driving_cell line"
}
file mkdir $results_dir/views
set view_sdc $results_dir/views/dar_part_$view_corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc

source flow/dar_part/parasitics.tcl
read_corner_parasitics $results_dir/final.spef $view_corner $results_dir/views/dar_part_$view_corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# VIEW
write_timing_model -corner $view_corner -library_name dar_part_$view_corner -cell_name dar_part \
    $results_dir/views/dar_part_$view_corner.lib
