set level $::env(HANDOFF_LEVEL)
set database $::env(DATABASE)
set sdc_out $::env(SDC_OUT)
source flow/$level/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database

# CONSTRAINTS
# Any warning while the SDC is read means a constraint that did not apply.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error "sdc: $sdc_file: $message"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|Error}]
if {[llength $warnings]} {
    error "sdc: $sdc_file gave [llength $warnings] warnings in mode $::env(SIGNOFF_MODE)"
}

file mkdir [file dirname $sdc_out]
write_sdc -digits 6 $sdc_out
