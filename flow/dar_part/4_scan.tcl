set previous_stage 3_pins
source flow/dar_part/load.tcl

# SCAN FLOPS
# Every flop becomes its scan twin, with SCE on scan_en. SCD takes the flop's
# own output until the chains are stitched after global placement. This runs
# before the grid, because the kit's scan replacement fails once it exists.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![info exists scan_twin([$old_master getName])]} continue
    set new_master [$db findMaster $scan_twin([$old_master getName])]

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        dict set nets Q $output
    }
    dict set nets SCE $scan_enable
    dict set nets SCD [dict get $nets Q]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of every gate that it infers low. All gates
# take test_mode instead, so that shift mode clocks every flop.
set test_mode [[$block findBTerm test_mode] getNet]
set rewired 0
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    incr gates
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq $test_mode} continue
    $enable disconnect
    $enable connect $test_mode
    incr rewired
}
puts "scan: $rewired of $gates clock gates moved to test_mode"

# Every register left must be a scan flop, and every clock gate must open
# with test_mode.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $clock_gate_master} {
        if {[[$inst findITerm SCE] getNet] ne $test_mode} {
            error "scan: the clock gate [$inst getName] does not open with test_mode"
        }
        continue
    }
    if {[$master isBlock] || [$master getName] in $scan_flops} continue
    set cell [get_lib_cells -quiet [$master getName]]
    if {$cell ne "" && [get_property $cell is_sequential]} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}

write_db $results_dir/4_scan.odb
write_def $results_dir/4_scan.def
