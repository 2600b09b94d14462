set previous_stage 1_floorplan
source flow/dar_top/load.tcl

# Core side of a south pad, which the partitions read too.
proc pad_net {block pad} {
    set net [[[$block findInst $pad.u_pad] findITerm p2c] getNet]
    if {$net eq "NULL"} {
        error "scan: the pad $pad drives no net"
    }
    return $net
}
set scan_enable [pad_net $block u_pad_scan_en]
set test_mode [pad_net $block u_pad_test_mode]

# SCAN FLOPS
# Every flop becomes its scan twin, with SCE on scan_en. SCD takes the flop's
# own output until the chains are stitched after global placement. This runs
# before the grid, because the kit's scan replacement fails once it exists.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![info exists scan_twin([$old_master getName])]} continue
    set name [$inst getName]
    if {$name in $plain_flops} continue
    set new_master [$db findMaster $scan_twin([$old_master getName])]

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
    }
    dict set nets SCE $scan_enable
    dict set nets SCD [dict get $nets Q]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# CLOCK GATES
# Synthesis ties the test enable of the gates it infers low, so each one is
# opened by test_mode here.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $test_mode} {
        $test_enable disconnect
        $test_enable connect $test_mode
        incr gates
    }
}
puts "scan: $gates clock gates opened by test_mode"

# Every register left must be a scan flop.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $scan_flops || [$inst getName] in $plain_flops} continue
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$cell ne "" && [get_property $cell is_sequential] && [$master getName] ne $clock_gate_master} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}

write_db $results_dir/2_scan.odb
write_def $results_dir/2_scan.def
