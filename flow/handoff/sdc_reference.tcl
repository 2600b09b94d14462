set level $::env(HANDOFF_LEVEL)
set sdc_file $::env(SDC_FILE)
set sdc_out $::env(SDC_OUT)

# SKY130 LIBERTY
# The views that synthesis reads, slow cells and the SRAMs' typical views.
set sky130 $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $sky130/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty $sky130/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# NETLIST
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $level

# CONSTRAINTS
# Ideal clocks. Any warning while the SDC is read means a constraint that did
# not apply.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error "sdc: $sdc_file: $message"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|Error}]
if {[llength $warnings]} {
    error "sdc: $sdc_file gave [llength $warnings] warnings in mode $::env(SIGNOFF_MODE)"
}

file mkdir [file dirname $sdc_out]
write_sdc -digits 6 $sdc_out
