source flow/dar_top/settings.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $part_lef
read_def $results_dir/$stage.def

# The display controls need the GUI, which draws nothing offscreen, so the
# supply wires are dropped from this copy to let the cells show.
if {$stage ne "3_grid"} {
  foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution 4.0 $results_dir/$stage.png

# SPINE
# Cells show only at a finer scale, so the spine gets a picture of its own.
if {$stage ne "3_grid"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spine_ly [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} {
      set spine_ly [expr {max($spine_ly, [[$inst getBBox] yMax])}]
    }
  }
  set area [list [expr {[$core xMin] / double($dbu)}] [expr {$spine_ly / double($dbu) - 100}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  save_image -area $area -resolution 1.5 $results_dir/${stage}_spine.png
}
