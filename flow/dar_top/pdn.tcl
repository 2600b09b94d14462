source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs { read_liberty $lib }
if {$part_lib ne ""} { read_liberty $part_lib }
read_db $results_dir/1_floorplan.odb

# SUPPLY NETS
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
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring joins the pads' own supply rails, which connect_by_abutment has
# tied to the supply pads. Only the east and west sides get these straps,
# since on the north and south the pads' TopMetal1 rails run parallel to
# the ring and the inner one is VSS.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $spine_strap_width -pitch $spine_strap_pitch \
  -offset [expr {$spine_strap_pitch / 4}] -spacing [expr {$spine_strap_pitch / 2 - $spine_strap_width}] \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions bring their own TopMetal1 straps as pins, so the top only
# adds the vias to the TopMetal2 straps that cross them.
define_pdn_grid -name partition -macro -cells $part_master -grid_over_boundary -starts_with POWER
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# MEMORY GRID
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER \
  -halo $macro_halo
add_pdn_stripe -grid memory -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}] -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# The core's TopMetal1 straps belong to the spine. Over a partition they
# would lie beside its own TopMetal1 pins, so the partitions are blocked on
# that layer while the grid is built, whatever their abstract holds.
set block [ord::get_db_block]
set top_metal1 [[$block getTech] findLayer TopMetal1]
set shields {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    set box [$inst getBBox]
    lappend shields [odb::dbObstruction_create $block $top_metal1 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach shield $shields {
  odb::dbObstruction_destroy $shield
}

# CHECK
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "power grid: $net: $message"
    set failed 1
  }
}

write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
if {$failed} {
  error "power grid check failed"
}
