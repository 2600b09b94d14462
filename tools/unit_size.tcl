lassign $argv unit out_dir file_list
set thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# KIT VIEWS
# The same views and rules as the top's own synthesis, with one unit as the
# top and its clocks at the core period. No clock gates are inferred, as in
# the top's netlist, where only the wrappers' gates stand.
set liberty [list $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set lef [list $ref/sg13g2_stdcell/lef/sg13g2_tech.lef $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $ref/sg13g2_io/lef/sg13g2_io.lef]
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  lappend liberty $ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  lappend lef $ref/sg13g2_sram/lef/$sram.lef
}
read_liberty $liberty
read_lef $lef
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_thread_count $thread_count
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# SOURCES
set handle [open $file_list]
set sources [split [string trim [read $handle]] \n]
close $handle
read_rtl -top $unit $sources

# BUILD
synthesize -period 9.765625
report_cell_usage
