set previous_stage 1_floorplan
source flow/dar_part/load.tcl

# MACROS BY LANE
# Each lane's ring and bank are found by master, and told apart by the lane
# digit in their names (u_ring0, u_bank1 and the like).
proc lane_macros {block master_name kind} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp "(?:$kind|lane)(\[01\])" [$inst getName] -> lane] || [dict exists $found $lane]} {
            error "macros: cannot tell the lane of [$inst getName]"
        }
        dict set found $lane $inst
    }
    if {[dict size $found] != 2} {
        error "macros: expected two instances of $master_name, found [dict size $found]"
    }
    return $found
}
set rings [lane_macros $block $ring_master ring]
set banks [lane_macros $block $bank_master bank]

# Edge of the macro that its signal pins lie on, read from the placed pins.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {($sum_x / $count - [$box xMin]) / ([$box xMax] - [$box xMin])}]
    set y [expr {($sum_y / $count - [$box yMin]) / ([$box yMax] - [$box yMin])}]
    if {$y > 0.9} { return north }
    if {$y < 0.1} { return south }
    if {$x > 0.9} { return east }
    if {$x < 0.1} { return west }
    return inside
}

# Places a macro at a grid point with the first orientation whose pins face
# the given side.
proc place_facing {inst x y orientations side} {
    set snap_x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
    foreach orientation $orientations {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $snap_x $y] -orientation $orientation -exact
        if {[pin_side $inst] eq $side} {
            $inst setPlacementStatus FIRM
            puts [format "macros: %s %s at %.2f %.2f, pins %s" [$inst getName] $orientation $snap_x $y $side]
            return
        }
    }
    error "macros: no orientation of [$inst getName] puts its pins $side"
}

# PLACEMENT
# Each bank stands upright at the outer edge with its pins facing in, then a
# channel, then the ring flipped so that its pins face north into the logic.
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]

set ring0 [dict get $rings 0]
set ring1 [dict get $rings 1]
set bank0 [dict get $banks 0]
set bank1 [dict get $banks 1]
set ring_width [expr {double([[$ring0 getMaster] getWidth]) / $dbu}]
set bank_depth [expr {double([[$bank0 getMaster] getHeight]) / $dbu}]

place_facing $bank0 [expr {$core_west + $bank_x}] $core_south {R90 R270 MXR90 MYR90} east
place_facing $ring0 [expr {$core_west + $ring_x}] $core_south {MX R180} north
place_facing $ring1 [expr {$core_east - $ring_x - $ring_width}] $core_south {R180 MX} north
place_facing $bank1 [expr {$core_east - $bank_x - $bank_depth}] $core_south {MXR90 MYR90 R270 R90} west

set gap [expr {([[$ring1 getBBox] xMin] - [[$ring0 getBBox] xMax]) / double($dbu)}]
if {$gap < $least_ring_gap} {
    error "macros: the rings are $gap um apart, less than $least_ring_gap"
}
puts [format "macros: %.2f um between the rings" $gap]

# KEEP-OUTS
# A halo around each macro, and no rows in it. The halo is narrower at the
# sides, so that the channel between bank and ring keeps rows for the buffers
# of the bank's read data, whose lower pins lie far from the logic. A halo is
# taken in the macro's own axes, so an upright bank's is turned.
lassign $macro_halo halo_x halo_y
foreach inst [list $bank0 $ring0 $ring1 $bank1] {
    set across [expr {round($halo_x * $dbu)}]
    set along [expr {round($halo_y * $dbu)}]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        lassign [list $along $across] across along
    }
    odb::dbBox_create $inst $across $along $across $along
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

write_db $results_dir/2_macros.odb
write_def $results_dir/2_macros.def
