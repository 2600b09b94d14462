source flow/dar_part/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# POST-SCAN AREA
# Flops count at the size of their scan twins, which replace them later.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set ring_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists scan_twin([$master getName])]} {
        set master [$db findMaster $scan_twin([$master getName])]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $ring_master} {
            set ring_width [expr {double([$master getWidth]) / $dbu}]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The macro row along the south edge needs this width whatever the cells say.
set row_width [expr {2 * ($ring_x + $ring_width) + $least_ring_gap}]
if {$core_width < $row_width} {
    error "floorplan: the core is $core_width um wide, and the macro row needs $row_width um"
}

lassign $core_margin margin_x margin_y
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal [join $signal_layers -]

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
