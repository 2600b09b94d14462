source flow/dar_top/settings.tcl
source flow/dar_part/parasitics.tcl

set corner $::env(CORNER)
switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { error "spef: unknown corner '$corner' (slow or fast)" }
}

# One corner a session, as for the partition's views.
define_corners $corner
foreach lib $libs {
    read_liberty -corner $corner $lib
}
read_db $results_dir/9_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file

# SCALED PARASITICS
# The nominal extraction is scaled for the corner in the capacitance unit, as
# the partition's corner files are.
read_corner_parasitics $results_dir/final.spef $corner $results_dir/final_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
