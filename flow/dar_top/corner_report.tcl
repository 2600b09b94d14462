source flow/dar_top/settings.tcl

set corner $::env(CORNER)
switch -- $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { error "corner report: unknown corner '$corner'" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $results_dir/9_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $results_dir/final.spef

set report_file $reports_dir/9_final_$corner.rpt
report_clock_latency -digits 3 > $report_file
report_clock_skew -digits 3 >> $report_file
report_clock_skew -hold -digits 3 >> $report_file
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -max -digits 3 >> $report_file
report_tns -min -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report_file
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report_file
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report_file
