lassign $argv kit design out_dir sdc_file file_list
set thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set pdk $::env(PDK_ROOT)

# KIT VIEWS
switch -- $kit {
  ihp {
    set ref $pdk/ihp-sg13g2/libs.ref
    set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
    set liberty [list $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set lef [list $ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                  $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $ref/sg13g2_io/lef/sg13g2_io.lef]
    foreach sram $srams {
      lappend liberty $ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
      lappend lef $ref/sg13g2_sram/lef/$sram.lef
    }
    set clock_gate sg13g2_slgcp_1
    # I/O cells would otherwise serve as buffers, and clock gates must have a
    # test enable.
    set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  }
  sky130 {
    set ref $pdk/sky130A/libs.ref
    set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
    set liberty [list $ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
    set lef [list $ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                  $ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
    # The SRAMs ship a typical view only.
    foreach sram $srams {
      lappend liberty $ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
      lappend lef $ref/sky130_sram_macros/lef/$sram.lef
    }
    set clock_gate sky130_fd_sc_hd__sdlclkp_1
    set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
  }
  default {
    error "unknown kit $kit"
  }
}

read_liberty $liberty
read_lef $lef
set_dont_use $dont_use
set_thread_count $thread_count

# DESIGN RULES
# Registers keep their names and polarity, so that equivalence and the
# sign-off register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_clock_gating -cells $clock_gate

# SOURCES
set sources {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_handle

# The top takes the partition as a black box until its own views exist.
if {$design eq "dar_top"} {
  read_rtl -top $design -blackbox dar_part $sources
} else {
  read_rtl -top $design $sources
}

read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# BUILD
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/netlist.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.txt

# REPORTS
report_cell_usage
