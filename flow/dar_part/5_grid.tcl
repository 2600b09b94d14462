set previous_stage 4_scan
source flow/dar_part/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TAPS
# The kit's cells hold their own well ties, so rows only need cutting, which
# the macro stage did.

# BANK COLUMNS
# An upright bank's Metal4 supply pins run across it, so TopMetal1 straps
# cross them instead of Metal5. One VDD strap lies over the short VDD! pins
# beside the signal pins, one over the VDDARRAY! pins, and VSS between them.
proc pin_span {inst pin_name partial_only} {
    set box [$inst getBBox]
    set full [expr {[$box xMax] - [$box xMin]}]
    set low ""
    set high ""
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            set rect [$shape getBox]
            $transform apply $rect
            if {$partial_only && [$rect dx] >= $full - 1} continue
            if {$low eq "" || [$rect xMin] > $low} { set low [$rect xMin] }
            if {$high eq "" || [$rect xMax] < $high} { set high [$rect xMax] }
        }
    }
    if {$low eq "" || $low >= $high} {
        error "grid: no common span of $pin_name on [$inst getName]"
    }
    list $low $high
}

set column_straps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    lassign [pin_span $inst VDD! 1] short_low short_high
    lassign [pin_span $inst VDDARRAY! 0] array_low array_high
    set short_middle [expr {($short_low + $short_high) / 2.0 / $dbu}]
    set array_middle [expr {($array_low + $array_high) / 2.0 / $dbu}]
    set ground_middle [expr {($short_middle + $array_middle) / 2.0}]
    lappend column_straps VDD $short_middle VDD $array_middle VSS $ground_middle
    puts [format "grid: %s straps VDD at %.2f and %.2f, VSS at %.2f" [$inst getName] $short_middle $array_middle $ground_middle]
}

# CORE GRID
# Metal1 rails and TopMetal1 straps, which are the block's supply pins. The
# regular straps stop short of the bank columns and their halos, clear of the
# row ends where a via would not fit, and the column straps run the full
# height over the banks.
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set banks_west {}
set banks_east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    lappend banks_west [expr {double([[$inst getBBox] xMin]) / $dbu}]
    lappend banks_east [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
lassign $macro_halo halo_x halo_y
set straps_west [expr {[tcl::mathfunc::min {*}$banks_east] + $halo_x + $strap_clearance}]
set straps_east [expr {[tcl::mathfunc::max {*}$banks_west] - $halo_x - $strap_clearance}]
set strap_offset [expr {ceil(($straps_west - $core_west) / $site_width) * $site_width}]
# The count is of VDD and VSS pairs, one pair a pitch.
set strap_count [expr {int(($straps_east - $core_west - $strap_offset - $core_strap_pitch / 2.0 - $core_strap_width) / $core_strap_pitch) + 1}]

# CHANNEL STRAPS
# The rows in the channel between a bank and its ring are cut off from the
# others, so each supply needs a strap across them. Where the regular straps
# give a supply none, the channel gets one of its own, at the end of the rows
# away from the regular strap.
set regular_straps {}
for {set index 0} {$index < $strap_count} {incr index} {
    set middle [expr {$core_west + $strap_offset + $index * $core_strap_pitch}]
    lappend regular_straps VDD $middle VSS [expr {$middle + $core_strap_pitch / 2.0}]
}
set rings_west {}
set rings_east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ring_master} continue
    lappend rings_west [expr {double([[$inst getBBox] xMin]) / $dbu}]
    lappend rings_east [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
set channels [list \
    [expr {[tcl::mathfunc::min {*}$banks_east] + $halo_x}] [expr {[tcl::mathfunc::min {*}$rings_west] - $halo_x}] \
    [expr {[tcl::mathfunc::max {*}$rings_east] + $halo_x}] [expr {[tcl::mathfunc::max {*}$banks_west] - $halo_x}]]
set channel_straps {}
foreach {low high} $channels {
    set first [expr {$low + $strap_clearance}]
    set last [expr {$high - $strap_clearance}]
    if {$last < $first} {
        error [format "grid: the channel rows from %.2f to %.2f are too narrow for a strap" $low $high]
    }
    set present {}
    foreach {net middle} $regular_straps {
        if {$middle >= $first && $middle <= $last} {
            dict lappend present $net $middle
        }
    }
    foreach net {VDD VSS} {
        if {[dict exists $present $net]} continue
        set others [concat {*}[dict values $present]]
        set middle $last
        if {[llength $others] && abs([lindex $others 0] - $last) < abs([lindex $others 0] - $first)} {
            set middle $first
        }
        lappend channel_straps $net $middle
        dict lappend present $net $middle
        puts [format "grid: channel %.2f to %.2f, %s strap at %.2f" $low $high $net $middle]
    }
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch \
    -offset $strap_offset -number_of_straps $strap_count
foreach {net middle} $column_straps {
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $bank_strap_width -pitch $core_strap_pitch \
        -offset [format %.3f [expr {round(($middle - $core_west) * 200) / 200.0}]] -number_of_straps 1
}
foreach {net middle} $channel_straps {
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $core_strap_width -pitch $core_strap_pitch \
        -offset [format %.3f [expr {round(($middle - $core_west) / $site_width) * $site_width}]] -number_of_straps 1
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RING GRID
# Metal5 straps cross the rings' upright Metal4 supply pins and meet the
# TopMetal1 straps above them.
define_pdn_grid -macro -name rings -cells $ring_master -halo [list $halo_x $halo_y $halo_x $halo_y] -starts_with POWER
add_pdn_stripe -grid rings -layer Metal5 -width $ring_strap_width -pitch $ring_strap_pitch -offset $ring_strap_offset
add_pdn_connect -grid rings -layers {Metal4 Metal5}
add_pdn_connect -grid rings -layers {Metal5 TopMetal1}

# BANK GRID
# The bank stands upright, and its grid takes the halo in the bank's own axes,
# so it gets the narrow one all round. No rows come nearer above it.
define_pdn_grid -macro -name banks -cells $bank_master -halo $halo_x
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

pdngen

# CHECKS
# Every TopMetal1 strap over a bank must be one of its own column straps.
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set known 0
            foreach {column_net column_middle} $column_straps {
                if {$column_net eq $net && abs($middle - $column_middle) < 0.01} { set known 1 }
            }
            if {$known} continue
            foreach west $banks_west east $banks_east {
                if {$middle > $west - $halo_x && $middle < $east + $halo_x} {
                    error [format "grid: a %s strap at %.2f lies over a bank column" $net $middle]
                }
            }
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $results_dir/5_grid.odb
write_def $results_dir/5_grid.def
