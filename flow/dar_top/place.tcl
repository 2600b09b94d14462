source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs { read_liberty $lib }
if {$part_lib ne ""} { read_liberty $part_lib }
read_db $results_dir/2_pdn.odb
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc $sdc_file

# GLOBAL PLACEMENT
set movable 0
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]] && ![$inst isFixed]} {
    incr movable
  }
}
if {$movable == 0} {
  error "placement: the netlist has no standard cells to place"
}
global_placement -density $place_density -timing_driven

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORT
# The spine is the core north of the partitions' pin edge.
set core [$block getCoreArea]
set spine_ly 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    set spine_ly [expr {max($spine_ly, [[$inst getBBox] yMax])}]
  }
}
set spine_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - $spine_ly) / $dbu / $dbu}]
set cell_area 0.0
set cell_count 0
set spine_cells 0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[[$inst getBBox] yMin] >= $spine_ly} {
      incr spine_cells
    }
  } elseif {[$master getName] in $memory_masters} {
    set memory_area [expr {$memory_area + $area}]
  }
}
set report [open $reports_dir/3_place.rpt w]
puts $report [format "standard cells       %d (%d in the spine), %.0f um2" $cell_count $spine_cells $cell_area]
puts $report [format "spine memories       %.0f um2" $memory_area]
puts $report [format "spine area           %.0f um2" $spine_area]
puts $report [format "spine utilization    %.2f %%" [expr {100.0 * ($cell_area + $memory_area) / $spine_area}]]
# Without the partition's timing view its pins end no path, so only the
# top's own paths are timed.
if {$part_lib eq ""} {
  puts $report "partition boundary not timed: no timing view of $part_master"
}
close $report
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/3_place_timing.rpt
report_checks -path_delay max -format full_clock_expanded >> $reports_dir/3_place_timing.rpt
report_tns >> $reports_dir/3_place_timing.rpt
report_wns >> $reports_dir/3_place_timing.rpt

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
