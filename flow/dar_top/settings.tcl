# DESIGN
set design        dar_top
set results_dir   [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/dar_top"}]
set reports_dir   $results_dir/reports
set netlist       [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/ihp/dar_top/netlist.v"}]
set part_lef      $::env(PART_LEF)
set part_lib      [expr {[info exists ::env(PART_LIB)] ? $::env(PART_LIB) : ""}]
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
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $memory_masters {
    lappend slow_libs $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set rc_script     $platform_dir/setRC.tcl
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

# PLACE
set place_density 0.55
