set previous_stage 2_macros
source flow/dar_part/load.tcl

# PINS
set die [$block getDieArea]
set die_west [expr {double([$die xMin]) / $dbu}]
set die_length [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set grouped {}
foreach {patterns from to} $pin_groups {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    set region [format "top:%.2f-%.2f" [expr {$die_west + $from * $die_length}] [expr {$die_west + $to * $die_length}]]
    set_io_pin_constraint -pin_names $names -region $region
    lappend grouped {*}$names
}
set_io_pin_constraint -pin_names {lane_en[0] clk lane_en[1] rst_n} -group -order

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $grouped} {
        error "pins: [$bterm getName] is in no pin group"
    }
}

lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical \
    -exclude left:* -exclude right:* -exclude bottom:* \
    -min_distance $pin_spacing -min_distance_in_tracks

# LANE CLOCK GATES
# Both gates sit in the top rows on either side of the clock pin, so that the
# lane enables and the clock reach them first.
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set core [$block getCoreArea]
set gate_y [expr {[$core yMax] - $clock_gate_rows * round($row_height * $dbu)}]
set gate_row ""
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] == $gate_y && [[$row getBBox] xMin] <= $clock_x && [[$row getBBox] xMax] >= $clock_x} {
        set gate_row $row
    }
}
if {$gate_row eq ""} {
    error "pins: no row at the clock gates' place"
}
set site_dbu [expr {round($site_width * $dbu)}]
set gap [expr {round($clock_gate_gap * $dbu)}]
foreach lane {0 1} side {-1 1} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match "*lane_gate$lane*" [$inst getName]] && [string match "*gcp*" [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != 1} {
        error "pins: expected one clock gate of lane $lane, found [llength $gates]"
    }
    set gate [lindex $gates 0]
    set width [[$gate getMaster] getWidth]
    set x [expr {$side < 0 ? $clock_x - $gap - $width : $clock_x + $gap}]
    set x [expr {($x / $site_dbu) * $site_dbu}]
    $gate setOrient [$gate_row getOrient]
    $gate setLocation $x $gate_y
    $gate setPlacementStatus FIRM
    puts [format "pins: %s at %.2f %.2f" [$gate getName] [expr {double($x) / $dbu}] [expr {double($gate_y) / $dbu}]]
}

write_db $results_dir/3_pins.odb
write_def $results_dir/3_pins.def
