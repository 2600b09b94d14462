source flow/dar_top/settings.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $part_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports_dir

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# DIE AND CORE
set io_offset [expr {$seal_margin + $bondpad_size}]
set ring_inner [expr {$io_offset + $pad_depth}]
set core_lx [expr {$ring_inner + $core_margin}]
set core_ly $core_lx
set core_ux [expr {$die_width - $core_lx}]
set core_uy [expr {$die_height - $core_ly}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# PAD TABLE
set pad_rows {}
set channel [open $pad_table]
set header [gets $channel]
if {$header ne "side,position,instance,connection"} {
  close $channel
  error "pad table: unexpected header '$header'"
}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} { continue }
  set fields [split $line ,]
  lassign $fields side position instance connection
  if {[llength $fields] != 4 || $side ni {north south east west} || ![string is integer -strict $position]} {
    close $channel
    error "pad table line $line_number: cannot parse '$line'"
  }
  dict lappend pad_rows $side [list $position $instance $connection]
}
close $channel

# Synthesis may flatten the pad wrappers, so a table entry names the
# wrapper and matches the one pad cell below it.
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    lappend pad_cells [string map {\\ ""} [$inst getName]] $inst
  }
}
proc find_pad {pad_cells name} {
  set found {}
  foreach {full inst} $pad_cells {
    if {$full eq $name || [string match "$name/*" $full] || [string match "$name.*" $full]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "pad table: '$name' matches [llength $found] pad cells"
  }
  return [lindex $found 0]
}

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

set placed {}
foreach side {north east south west} {
  set entries [lsort -integer -index 0 [dict get $pad_rows $side]]
  set count [llength $entries]
  set pitch [dict get $pad_pitch $side]
  if {$side in {north south}} {
    set length [expr {$die_width - 2 * $ring_inner}]
  } else {
    set length [expr {$die_height - 2 * $ring_inner}]
  }
  if {$count * $pitch > $length} {
    error "pad ring: $count pads at $pitch um do not fit the $side side ($length um)"
  }
  set start [expr {$ring_inner + ($length - $count * $pitch) / 2 + ($pitch - $pad_width) / 2}]
  set expected 1
  foreach entry $entries {
    lassign $entry position name
    if {$position != $expected} {
      error "pad table: $side position $position where $expected was expected"
    }
    incr expected
    set inst [find_pad $pad_cells $name]
    place_pad -row IO_[string toupper $side] \
      -location [expr {$start + ($position - 1) * $pitch}] [$inst getName]
    lappend placed $inst
  }
}
foreach {full inst} $pad_cells {
  if {$inst ni $placed} {
    error "pad ring: [$inst getName] is not in the pad table"
  }
}

# The ring nets must exist before the pads are joined, or they get names of their own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$pad_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond $bondpad_master [lmap inst $placed {$inst getName}] \
  -offset [list [expr {($pad_width - $bondpad_size) / 2}] [expr {-$bondpad_size}]]
remove_io_rows

# Each signal port lies on its bond pad, which carries every metal. The port
# becomes a small square on TopMetal1, the top layer for signals, in the
# middle of the pad, since extraction counts a port's whole shape as wire.
set top_metal1 [[$block getTech] findLayer TopMetal1]
set port_half [expr {round($port_size * $dbu / 2)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal1 [expr {$x - $port_half}] [expr {$y - $port_half}] \
      [expr {$x + $port_half}] [expr {$y + $port_half}]
    $bpin setPlacementStatus FIRM
  }
}

# PARTITIONS
set core_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set part_cell [[ord::get_db] findMaster $part_master]
set part_width [expr {[$part_cell getWidth] / double($dbu)}]
set part_height [expr {[$part_cell getHeight] / double($dbu)}]
set part_step [snap [expr {$part_width + $part_channel}] $site_width]
set row_width [expr {3 * $part_step + $part_width}]
if {$row_width > $core_ux - $core_lx} {
  error "partitions: row of $row_width um does not fit the core ([expr {$core_ux - $core_lx}] um)"
}
set part_x0 [expr {$core_lx + [snap [expr {($core_ux - $core_lx - $row_width) / 2}] $site_width]}]
set index 0
foreach name $part_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $part_master} {
    error "partitions: no instance $name of $part_master"
  }
  place_macro -macro_name $name -location [list [expr {$part_x0 + $index * $part_step}] $core_ly] \
    -orientation R0 -exact
  incr index
}
set part_top [expr {$core_ly + $part_height}]
puts [format "partitions: %.2f x %.2f um, channels %.2f um, row %.2f to %.2f um" \
  $part_width $part_height [expr {$part_step - $part_width}] $part_x0 [expr {$part_x0 + $row_width}]]

# SPINE MEMORIES
set memory_y [expr {$core_ly + [snap [expr {$part_height + $spine_logic_depth}] $row_height]}]
foreach {role master pattern} $spine_memories {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "memories: $role ($master, $pattern) matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$memory_y + $height + $macro_halo > $core_uy} {
    error "memories: $role does not fit under the core's north edge"
  }
  switch $role {
    hist  { set x $part_x0 }
    dir   { set x [expr {($die_width - $width) / 2}] }
    queue { set x [expr {$part_x0 + $row_width - $width}] }
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $memory_y] \
    -orientation R0 -exact
}

# CHANNELS
# The clk trunk comes up from the south pad between u_part1 and u_part2, and
# the other south pads' nets with it. The channels hold no rows, and are kept
# free of cells up to the spine, where the trunk and those nets get their
# first buffers.
set channel_top [expr {$part_top + $macro_halo}]
for {set index 1} {$index < [llength $part_instances]} {incr index} {
  set channel_lx [expr {$part_x0 + $index * $part_step - ($part_step - $part_width)}]
  set channel_ux [expr {$part_x0 + $index * $part_step}]
  create_blockage -region [list $channel_lx $core_ly $channel_ux $channel_top]
  if {$index == 2} {
    set trunk_channel [list $channel_lx $channel_ux]
  }
}

# ROWS AND TRACKS
# The kit has no tap or end cap cells, so the rows are only cut around the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# REPORT
set report [open $reports_dir/1_floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f um" \
  $die_width $die_height $core_lx $core_ly $core_ux $core_uy]
puts $report [format "partition row %.2f to %.2f um, step %.2f um, top edge %.2f um" \
  $part_x0 [expr {$part_x0 + $row_width}] $part_step $part_top]
puts $report [format "spine %.2f to %.2f um high, memories at %.2f um" $part_top $core_uy $memory_y]
puts $report [format "trunk channel %.2f to %.2f um" {*}$trunk_channel]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK" || [string match PAD* $type]} {
    set box [$inst getBBox]
    puts $report [format "%-8s %-32s %-34s %s %10.2f %10.2f %10.2f %10.2f" $type [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $report

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
