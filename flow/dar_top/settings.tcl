# DESIGN
set design        dar_top
set results_dir   [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/dar_top"}]
set reports_dir   $results_dir/reports
set netlist       [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/ihp/dar_top/netlist.v"}]
set part_lef      $::env(PART_LEF)
set part_libs     $::env(PART_LIBS)          ;# slow, typical, fast
set sdc_file      constraints/dar_top.sdc

# KIT
# Technology and cells as the partition reads them, pads from the kit.
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ref       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memory_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $kit_ref/sg13g2_io/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach master $memory_masters {
    lappend cell_lefs $kit_ref/sg13g2_sram/lef/$master.lef
}
proc corner_libs {cell_corner io_corner sram_corner part_lib} {
    global platform_dir kit_ref memory_masters
    set libs [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib $kit_ref/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
    foreach master $memory_masters {
        lappend libs $kit_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    lappend libs $part_lib
}
set slow_libs [corner_libs slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C [lindex $part_libs 0]]
set fast_libs [corner_libs fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C [lindex $part_libs 2]]
set rc_script     $platform_dir/setRC.tcl
source flow/corners.tcl

# The platform's wire capacitance, scaled for one corner.
proc scale_wire_rc {corner scale} {
    global rc_script
    set channel [open $rc_script]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
        set words [lrange $line 1 end]
        set index [lsearch -exact $words -capacitance]
        if {$index >= 0} {
            lset words [expr {$index + 1}] [expr {[lindex $words $index+1] * $scale}]
        }
        [lindex $line 0] {*}$words -corner $corner
    }
    close $channel
}
set dont_use      {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_IOPad*}
set site          CoreSite

# FLOORPLAN: DIE AND PAD RING
set die_width 8254.0
set die_height 4042.0
set seal_margin 70.0                     ;# die edge to bond pad
set bondpad_master bondpad_70x70
set bondpad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set pad_pitch {north 81.0 west 81.0 east 100.0 south 100.0}   ;# cell and filler gap
set port_size 4.0                        ;# um, square on each signal bond pad
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_table [expr {[info exists ::env(PAD_TABLE)] ? $::env(PAD_TABLE) : [file join [file dirname [info script]] pad_order.csv]}]

# FLOORPLAN: CORE
set core_margin 60.0                     ;# pad ring inner edge to core

# FLOORPLAN: PARTITIONS
set part_master dar_part
set part_instances {u_part0 u_part1 u_part2 u_part3}
set part_channel 40.0                    ;# at most 40, rounded down to the site width
set macro_halo 20.0

# FLOORPLAN: SPINE MEMORIES
# Role, master and instance pattern. The memories stand in one row above
# the logic band on the partitions' pin edge, with their pins (all on the
# south edge) facing that band.
set spine_logic_depth 300.0              ;# partitions' pin edge to the memories' pin edge
set spine_memories {
  hist  RM_IHPSG13_2P_256x32_c2_bm_bist *hist*
  dir   RM_IHPSG13_1P_64x64_c2_bm_bist  *dir*
  queue RM_IHPSG13_2P_256x32_c2_bm_bist *queue*
}

# FLOORPLAN: ROUTING
set signal_layers Metal2-TopMetal1

# SCAN
# Each flop and its scan twin, which adds SCD and SCE. The divider's flop is
# left plain, because its output is the symbol clock and no scan data.
array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set scan_flops    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1}
set plain_flops   {u_clkrst.u_div.u_flop}
set clock_gate_master sg13g2_slgcp_1
set lockup_master sg13g2_dllrq_1      ;# open while its clock is low
set tie_high_master sg13g2_tiehi
set scan_chains   8                   ;# two into each partition
set sync_first_stage {*.meta$*}       ;# first stage of every synchronizer
set entry_branch  u_clkrst.u_mux_smp.u_cell   ;# smp_clk, like the scan inputs
set scan_record   $results_dir/scan_chains.tsv

# POWER
set ring_layers {TopMetal2 TopMetal1}
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 10.0
set rail_width 0.44
set spine_strap_width 4.0
set spine_strap_pitch 75.6
set top_strap_width 10.0
set top_strap_pitch 80.0
set sram_strap_width 2.2
set sram_strap_pitch 15.0
set ring_via_name via6_7_10000_10000_5_5_1960_1960   ;# pdngen's, ring width on both layers
set stub_clearance 5.0                  ;# um, VSS stub to other TopMetal1 and the pad's edge
set stub_finger_width 20.0              ;# um, widest VDD stub finger (kit: 30 um without slits)
set stub_finger_gap 6.0                 ;# um, between fingers (kit: 5 um beside wide metal)

# PLACE
# Where each module belongs: name, instance patterns and x range in um (the
# core's edge where west or east). The placement report measures against
# these, and place_regions holds the flops of those listed to their range.
set place_density 0.55
set module_places {
  capture {u_capture.*}                                              west   1200
  detect  {u_detect.*}                                               west   1800
  control {u_ctrl.u_apb.* u_ctrl.u_regs.* u_ctrl.u_alloc.* u_ctrl.u_dir.*} 3127 5127
  output  {u_symq.read_* u_symq.write_* u_symq.sym_* u_symq.word* u_symq.low_half*} 6500 east
}
set place_regions {
  detect  {u_capture.* u_detect.*}                                   west   1400
  output  {u_symq.read_* u_symq.write_* u_symq.sym_* u_symq.word* u_symq.low_half*} 6900 east
  control {u_ctrl.u_apb.* u_ctrl.u_alloc.*}                          3127   5127
  reset   {u_clkrst.u_sync_clk.*}                                    3800   4450
}
# The symbol collector, which takes reports from all four partitions, stays
# free of the output region. The control region spans the whole control
# range, since at 3300 um its west edge overflowed by a track once the
# clock gates were in. The reset of clk is synchronized where the south
# pads' nets enter the spine, so that its branches to the four partitions
# start in the middle.
set stage_margin 100.0                    ;# um beyond a partition's bc_ pins
set stage_depth  200.0                    ;# um above the spine's south edge
set region_rounds 8
set region_net_limit 16                 ;# pins; larger nets label no cell
set south_buffer_master  sg13g2_buf_16
set reset_branch_master  sg13g2_buf_4
set south_buffer_spacing 12.0           ;# um between the south pads' buffers

# PAD NETS
# Extraction gives each pad net 1.62 pF of bond pad and pad pin, 1.8 pF at
# maximum RC, which the placement and global-route estimates leave out. It
# is the board driver's load on an input and adds to the board load on an
# output.
set pad_net_cap 1.8                      ;# pF

# REPAIR
set repair_setup_margin 0.3               ;# flat timing with maximum RC read 0.22 ns below the flow
set repair_hold_margin  0.1               ;# hold into the kit's memories needs it
set shift_hold_margin   0.1               ;# as in functional mode
set shift_port_hold_margin 0.4            ;# tester's skew at the scan and data pins
set shift_hold_master   sg13g2_dlygate4sd1_1
set shift_hold_step     0.15              ;# ns, most that one cell overshoots at the fast corner
set shift_hold_cells_max 8
set repair_slew_margin  25              ;# percent kept for routing and sign-off's RC
set repair_cap_margin   20
# A 2.3 mm reset branch read 0.47 ns of slew in the flow's extraction and
# 2.64 ns in sign-off's, over the limit of 2.5 ns, so long wires are split
# whatever the estimate says.
set repair_wire_length  1000            ;# um

# CLOCK TREE
set trunk_master      sg13g2_buf_16
set trunk_ndr         *2                ;# width and spacing of the pad's wire
set clock_muxes       {u_clkrst.u_mux_smp.u_cell u_clkrst.u_mux_pclk.u_cell u_clkrst.u_mux_sym.u_cell}
set cts_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer   sg13g2_buf_16
set cts_cluster_size  8                 ;# the library's fanout limit

set pclk_test_mux     u_clkrst.u_mux_pclk.u_cell
set pclk_test_delay   sg13g2_dlygate4sd3_1  ;# about 0.55 ns at the slow corner

# LONG WIRE ECO
set eco_setup_target  0.3               ;# slack at the slow corner with maximum RC, which reads up to 0.2 ns above sign-off
set eco_rounds        3
set eco_hold_margin   0.1               ;# shift mode on extracted wires, which read up to 0.04 ns above sign-off
set eco_slew_limit    0.8               ;# ns at a driver on such a path, above which it gets a buffer
set wire_buffer_master sg13g2_buf_4

# GLOBAL ROUTE
# The spine uses about 4% of the routing resource, and the demand gathers in
# the band above the partitions' pin edge, so the adjustments are small.
# Metal2 keeps the most in reserve, since crowding it slows detailed routing
# on this kit. At 0.2 on Metal2, the gcells over a partition's pin edge
# overflowed by one or two tracks. The horizontal layers keep no reserve,
# since with 0.05 the control region's west edge, where every wire to the
# two western partitions leaves it, overflowed by a track.
set route_adjustments {Metal2 0.1 Metal3 0.0 Metal4 0.05 Metal5 0.0 TopMetal1 0.0}
set antenna_master sg13g2_antennanp
set diode_offset   40.0                 ;# um above a partition input, clear of the pin edge's gcells
set antenna_margin 30                   ;# percent below the rule's ratios

# ROUTE
set route_iterations 64

# FINAL
set fill_masters  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
