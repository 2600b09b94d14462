set previous_stage 2_scan
source flow/dar_top/load.tcl

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring joins the pads' own supply rails, which connect_by_abutment has
# tied to the supply pads. VDD is the outer ring, since on the north and
# south sides the pads' rails run along the ring and are joined by stubs
# below, and only a TopMetal2 stub can reach the outer ring from the VDD
# pads' pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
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

# PAD STUBS
# On the north and south sides each core supply pad gets a stub across the
# gap to its ring: VDD on TopMetal2 from the pad's own TopMetal2 pin to the
# outer ring, in fingers no wider than the kit's limit for metal without
# slits, and VSS on TopMetal1 from the pad's inner rail, under the VDD ring,
# to the inner ring with a via there. A stub keeps clear of the core's
# TopMetal1 straps that end at the ring.
set ring_via [$block findVia $ring_via_name]
if {$ring_via eq "NULL"} {
  error "grid: no via $ring_via_name at the ring's corners"
}
set core [$block getCoreArea]
set stub_width [expr {round($ring_width * $dbu)}]
set clearance [expr {round($stub_clearance * $dbu)}]
set finger_width [expr {round($stub_finger_width * $dbu)}]
set finger_gap [expr {round($stub_finger_gap * $dbu)}]
set top_metal2 [[$block getTech] findLayer TopMetal2]

proc ring_wire {block net_name layer side} {
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "RING"} continue
      if {[$box getDX] > [$box getDY]} {
        lappend found [list [$box yMin] [$box yMax]]
      }
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] != 2} {
    error "grid: $net_name has [llength $found] horizontal ring wires on [$layer getName]"
  }
  return [lindex $found [expr {$side eq "north" ? 1 : 0}]]
}

# TopMetal1 shapes of any supply net, to keep the VSS stubs clear of them.
set metal1_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1 && [$box getWireShapeType] ne "RING"} {
        lappend metal1_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc clear_of {shapes x_low y_low x_high y_high margin} {
  foreach shape $shapes {
    lassign $shape sx_low sy_low sx_high sy_high
    if {$sx_low < $x_high + $margin && $sx_high > $x_low - $margin
        && $sy_low < $y_high + $margin && $sy_high > $y_low - $margin} {
      return 0
    }
  }
  return 1
}

set stubs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMax]} {
    set side north
  } elseif {[$box yMax] < [$core yMin]} {
    set side south
  } else {
    continue
  }
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]

  if {$net_name eq "VDD"} {
    set pin_box ""
    foreach mpin [[[$inst getMaster] findMTerm vdd] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $top_metal2} continue
        set rect [$shape getBox]
        [$inst getTransform] apply $rect
        if {[$rect yMin] > [$box yMin] + $stub_width && [$rect yMax] < [$box yMax] - $stub_width} {
          set pin_box $rect
        }
      }
    }
    if {$pin_box eq ""} {
      error "grid: no inner TopMetal2 pin on [$inst getName]"
    }
    lassign [ring_wire $block VDD $top_metal2 $side] ring_low ring_high
    if {$side eq "north"} {
      set y_low $ring_low
      set y_high [$pin_box yMax]
    } else {
      set y_low [$pin_box yMin]
      set y_high $ring_high
    }
    # The pin is wider than the kit's limit for metal without slits, so the
    # stub is drawn as fingers across the pin's width.
    set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
    set count [expr {int(ceil(double($width + $finger_gap) / ($finger_width + $finger_gap)))}]
    set finger [expr {($width - ($count - 1) * $finger_gap) / $count / 10 * 10}]
    for {set i 0} {$i < $count} {incr i} {
      set x_low [expr {[$pin_box xMin] + $i * ($finger + $finger_gap)}]
      set x_high [expr {$i == $count - 1 ? [$pin_box xMax] : $x_low + $finger}]
      odb::dbSBox_create $swire $top_metal2 $x_low $y_low $x_high $y_high STRIPE
    }
  } else {
    set rail_box ""
    foreach mpin [[[$inst getMaster] findMTerm vss] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $top_metal1} continue
        set rect [$shape getBox]
        [$inst getTransform] apply $rect
        if {[$rect dy] >= $stub_width && [$rect dx] >= $stub_width} {
          set rail_box $rect
        }
      }
    }
    if {$rail_box eq ""} {
      error "grid: no TopMetal1 rail on [$inst getName]"
    }
    lassign [ring_wire $block VSS $top_metal2 $side] ring_low ring_high
    if {$side eq "north"} {
      set y_low $ring_low
      set y_high [expr {([$rail_box yMin] + [$rail_box yMax]) / 2}]
    } else {
      set y_low [expr {([$rail_box yMin] + [$rail_box yMax]) / 2}]
      set y_high $ring_high
    }
    set x_low ""
    for {set x [expr {[$box xMin] + $clearance}]} {$x + $stub_width <= [$box xMax] - $clearance} {incr x [expr {$dbu}]} {
      if {[clear_of $metal1_shapes $x $y_low [expr {$x + $stub_width}] $y_high $clearance]} {
        set x_low $x
        break
      }
    }
    if {$x_low eq ""} {
      error "grid: no room for a VSS stub at [$inst getName]"
    }
    set x_low [expr {$x_low / 10 * 10}]
    odb::dbSBox_create $swire $top_metal1 $x_low $y_low [expr {$x_low + $stub_width}] $y_high STRIPE
    odb::dbSBox_create $swire $ring_via [expr {$x_low + $stub_width / 2}] [expr {($ring_low + $ring_high) / 2}] STRIPE
  }
  incr stubs
}
puts "grid: $stubs pad stubs on the north and south sides"

# CHECK
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "power grid: $net: $message"
    set failed 1
  }
}

write_db $results_dir/3_grid.odb
write_def $results_dir/3_grid.def
if {$failed} {
  error "power grid check failed"
}
