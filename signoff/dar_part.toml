include = "signoff/dar_part.limits.toml"
design = "designs/dar_part.json"

[files]
synth = "build/synth/ihp/dar_part/netlist.v"
def = "build/dar_part/final.def"
gds = "build/dar_part/final.gds"

# CORNERS
# The pads' Liberty is only needed by the testbench, which runs the partition inside the top's RTL.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The history and the symbol queue sit in the top, around the partition in the testbench.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dar_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dar_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# PORTS
# Each side of the boundary gets a fifth of the period, from the mean clock arrival at the registers.
[[timing.port]]
name = "*"
input_ns = [0.1, 1.953]
output_ns = [-0.1, 1.953]
driver = "sg13g2_buf_4"
load_ff = 50

# SCAN
# The chains are stitched by place after global placement, and every clock
# gate's test enable is joined to test_mode there.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and clock gate test enables are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from the free clock to a lane clock"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["test_mode"]
to = ["clockgate$_*.SCE", "u_*_gate*.u_cell.SCE"]
reason = "test_mode changes only while the clocks are stopped, and then holds every clock gate open for shift"

# FAULTS
# make -o keeps the layout stages and synthesis from running again, which
# would take long or write over the damaged file.
[[fault]]
name = "sram_turned_around"
build = "python3 tests/faults/rotate_macro.py"
command = "make part-floorplan-check -o build/dar_part/7_check.odb"
says = "FAIL  orientation"
needs = ["build/dar_part/6_place.def", "build/dar_part/4_scan.def"]

# The partition's half of scan-check, since the top's shift simulation takes
# about five minutes.
[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/skip_scan_flop.py"
command = "make scan-check-part SIM_THREADS=2"
says = "measured length"
needs = ["build/dar_part/final.v"]

# The unit testbenches of the partition, on the RTL.
[[fault]]
name = "mixer_sign_flipped"
patch = "tests/faults/mixer_sign.patch"
command = "make unit-part"
says = "dar_part_tb: FAIL"

[[fault]]
name = "handoff_marks_fresh"
patch = "tests/faults/handoff_fresh.patch"
command = "make unit-part-cases"
says = "dar_part_cases_tb: FAIL"

# A fresh record's loop filter words held back by an arrival in the same lane.
[[fault]]
name = "loop_word1_stale"
patch = "tests/faults/loop_word1_step.patch"
command = "make unit-part-case-fresh_write"
says = "dar_part_cases_tb: FAIL"

[[fault]]
name = "lane1_write_lost_to_arrival"
patch = "tests/faults/arrival_loop_take.patch"
command = "make unit-part-case-fresh_write"
says = "dar_part_cases_tb: FAIL"

[[fault]]
name = "lane1_sine_entry"
patch = "tests/faults/sine_entry.patch"
command = "make unit-part-case-carrier_twins"
says = "dar_part_cases_tb: FAIL"

# A host write still waiting when an arrival header or handed word for its
# record enters the partition, kept rather than dropped: it lands in the bank
# after the new owner's word and is answered without an error.
[[fault]]
name = "host_write_over_arrival"
patch = "tests/faults/host_drop.patch"
command = "make unit-part-case-host_arrival"
says = "dar_part_cases_tb: FAIL"

[[fault]]
name = "host_write_over_handoff"
patch = "tests/faults/host_drop.patch"
command = "make unit-part-case-host_handoff"
says = "dar_part_cases_tb: FAIL"

[[fault]]
name = "sky130_flop_dropped"
build = "python3 tests/faults/drop_flop.py"
command = "make compare -o synth"
says = "FAIL flops on clk differ"
needs = ["build/synth/ihp/dar_part/netlist.v", "build/synth/sky130/dar_part/netlist.v",
    "build/synth/ihp/dar_top/netlist.v", "build/synth/sky130/dar_top/netlist.v"]
