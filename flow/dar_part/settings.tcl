# DESIGN
set design        dar_part
set results_dir   [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/dar_part"}]
set netlist       [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set sdc_file      [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/dar_part.sdc"}]

# KIT
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ring_master   RM_IHPSG13_2P_1024x32_c2_bm_bist
set bank_master   RM_IHPSG13_1P_64x64_c2_bm_bist
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs    [list $sram_dir/lef/$ring_master.lef $sram_dir/lef/$bank_master.lef]
set rc_script     $platform_dir/setRC.tcl
set dont_use      {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}

# CORNERS
# Cell and SRAM views of each corner. The kit's fast SRAM views are taken at
# -55 C, the nearest to the cells' -40 C.
foreach {corner cell_view sram_view} {
    slow slow_1p08V_125C slow_1p08V_125C
    typ  typ_1p20V_25C   typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    set corner_libs($corner) [list $platform_dir/lib/sg13g2_stdcell_$cell_view.lib \
        $sram_dir/lib/${ring_master}_$sram_view.lib $sram_dir/lib/${bank_master}_$sram_view.lib]
}
set slow_libs     $corner_libs(slow)

# FLOORPLAN
set utilization   0.52          ;# cells and macros over the core, post-scan netlist
set aspect        1.4           ;# core width over height
set core_margin   {4.80 3.78}   ;# die to core in x and y, one site and one row
set site          CoreSite
set site_width    0.48
set row_height    3.78

# TRACKS
# Metal1 to Metal5 on the cells' own grid (0.48 in x, 0.42 in y), which the
# platform's tracks miss.
set track_pitch   {0.48 0.42}
set signal_layers {Metal2 Metal5}  ;# Metal1 is left to cell pins and rails
set supply_layers {Metal5 TopMetal1}

# MACROS
# Distances from the core's west edge; the east lane is the mirror image.
set bank_x        0.0
set ring_x        104.0         ;# bank, then a 40 um channel
set least_ring_gap 85.0         ;# between the two rings
set macro_halo    {10.0 20.0}   ;# beside and above or below, the least first
set macro_facing  [list $ring_master north $bank_master in]

# PINS
# Every signal pin is on the north edge. Groups run west to east, each on a
# share of the edge, with the clock and lane enables at the middle, where the
# lane clock gates sit, and the ring write bus beside them.
set pin_groups {
    {rec_live* rec_wr_* rec_rd_valid rec_req_*}     0.02  0.38
    {bc_*}                                          0.38  0.485
    {lane_en[0] clk lane_en[1] rst_n}               0.485 0.515
    {pq_* test_mode scan_*}                         0.515 0.60
    {rec_host_done rec_host_err rec_rd_data* rec_rep_*} 0.60  0.98
}
set pin_layers    {Metal3 Metal4}  ;# horizontal, vertical
set pin_spacing   2               ;# tracks
set clock_gate_rows 2             ;# below the core's north edge
set clock_gate_gap 4.8            ;# from the clock pin, each side

# SCAN
# Each flop and its scan twin, which adds SCD and SCE.
array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_flops    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set clock_gate_master sg13g2_slgcp_1
set lockup_master sg13g2_dllrq_1  ;# open while its clock is low
set tie_high_master sg13g2_tiehi
set scan_chains   2
set scan_record   $results_dir/scan_chains.tsv

# GRID
set rail_width    0.44
set core_strap_width 2.2          ;# TopMetal1, upright
set core_strap_pitch 75.6
set strap_clearance 4.8          ;# from the rows' ends beside a bank halo
set ring_strap_width 4.0          ;# Metal5 across the rings
set ring_strap_pitch 40.0
set ring_strap_offset 18.0
set bank_strap_width 6.0          ;# TopMetal1 across the banks

# PLACEMENT
set place_density 0.62
set place_seed    1

# REPAIR
set repair_setup_margin 0.0

# CLOCK TREE
# Leaves drive eight pins at most, the kit's fanout limit.
set cts_buffers   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew  0.3
set cts_max_slew  0.18          ;# slow corner, for 0.15 ns at typical
set sram_clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_reach 600.0      ;# um between the buffers of a chain
set sram_clock_extra_stages 4   ;# buffers a chain may take beyond its least
set sram_clock_layers Metal4-Metal5
set sram_clock_advance 0.6      ;# ahead of the SRAM's pin flops
set sram_clock_tolerance 0.15
set hold_margin   0.1

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing on this kit, so it keeps the most in
# reserve.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10           ;# percent below the allowed ratios

# DETAILED ROUTE
set route_iterations 64
set route_time_limit 5400       ;# seconds

# FINISH
# Fill cells alone: the kit's decap cells break rule M1.b.
set fill_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules     $platform_dir/IHP_rcx_patterns.rules
source flow/corners.tcl
