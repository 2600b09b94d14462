include = "signoff/dar_top.limits.toml"
design = "design.json"

patience = 3

[files]
synth = "build/synth/ihp/dar_top/netlist.v"
def = "build/dar_top/final.def"
gds = "build/dar_top/final_fill.gds"

# DECKS
# The kit's extra rules run as well as the main ones. On this die they take
# well over an hour, and their six KLayout runs side by side took more than
# the 47 GB of the machine they were tried on, even alone. A release run of over 10,000 cells
# leaves them out whatever this says.
[decks]
extra_rules = true

# CORNERS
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
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "dar_part"
lef = "build/dar_part/views/dar_part.lef"
gds = "build/dar_part/final.gds"
lib = { slow = "build/dar_part/views/dar_part_slow.lib", typical = "build/dar_part/views/dar_part_typ.lib", fast = "build/dar_part/views/dar_part_fast.lib" }

# PAD RING
# The pad cells are the kit's I/O library, with models of the project's own
# that give each pad pin its signal's direction. Corner and filler cells have
# no signal pins, and the bond pads carry only the pad net, so their Liberty
# and model are the project's own empty views.
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["rtl/kit/ihp/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["rtl/kit/ihp/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["rtl/kit/ihp/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["rtl/kit/ihp/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["rtl/kit/ihp/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["rtl/kit/ihp/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "flow/dar_top/bondpad_70x70.lib", typical = "flow/dar_top/bondpad_70x70.lib", fast = "flow/dar_top/bondpad_70x70.lib" }
model = ["flow/dar_top/bondpad_70x70.v"]

# SCAN
# The scan flops, lockup latches and the partitions' scan inputs are put in
# by the layout flow, so functional equivalence holds them with scan_en low.
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
stage = "layout"
reason = "scan flops replace every flop of the top after the floorplan, and eight chains through the top's flops are stitched in front of the partitions' chains after global placement. The partitions' scan inputs then come from the top's chains rather than from the sample pads, and are held low here because a partition reads them only with scan_en high, which its own run proves"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch. Each opens on the low phase of the launching flop's clock, and its reset is tied high"

# PADS
[[timing.macro_pin]]
name = ["u_pad_prdata_*.u_pad/pad", "u_pad_pready.u_pad/pad", "u_pad_pslverr.u_pad/pad", "u_pad_irq.u_pad/pad", "u_pad_sym_*.u_pad/pad"]
reason = "the board load of 10 pF lies above the output pads' Liberty limits of slew and capacitance, though within their tables"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.read_gray", "u_capture.write_gray", "u_ctrl.u_apb.ack_c", "u_ctrl.u_apb.req_p", "u_ctrl.u_regs.core_irq"]
reason = "Gray-coded FIFO pointers in both directions, the APB request and acknowledge toggles, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clkrst.u_sync_pclk.meta", "u_clkrst.u_sync_pclk.q"]
reason = "presetn asserts the pclk domain's reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from = ["u_capture.read_alive", "u_clkrst.u_sync_clk.q"]
reason = "the FIFO's read side and the core's reset state reach the sample and pclk domains only as the asynchronous reset of a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_capture.store"]
to = ["u_capture.beat_data", "u_capture.beat_frame"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_apb.hold_addr", "u_ctrl.u_apb.hold_wdata", "u_ctrl.u_apb.hold_write"]
to = ["u_ctrl.u_apb.core_addr", "u_ctrl.u_apb.core_wdata", "u_ctrl.u_apb.core_write"]
reason = "APB address, data and direction held in pclk while the request toggle crosses, and taken in clk on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_apb.resp_err", "u_ctrl.u_apb.resp_rdata"]
to = ["u_ctrl.u_apb.pslverr", "u_ctrl.u_apb.prdata"]
reason = "response held in clk while the acknowledge toggle crosses, and taken in pclk on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "in functional mode test_mode is held low, so each domain's reset is its synchronizer's output and rst_n reaches registers only through the synchronizers' asynchronous resets. The test-mode bypass of each domain's reset is a mux built from gates, so rst_n has a structural path to every register, which test_mode blocks"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode is held high, so rst_n is every domain's reset through the test bypass and also reaches functional D pins through reset terms, which the check searches now that scan_en is free in this mode. The tester holds rst_n inactive while it shifts and captures and changes it only between patterns, and the constraints bound its paths to 20 ns with no hold check"

[[mode]]
name = "func"
sdc = ["constraints/dar_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dar_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# FAULTS
[[fault]]
name = "apb_error_without_reset"
patch = "tests/faults/pslverr_reset.patch"
command = "make reset-check SIM_THREADS=2"
says = "control outputs unknown in reset before the first clock edge"

[[fault]]
name = "netlist_error_flop_without_reset"
build = "python3 tests/faults/untie_reset.py"
command = "make reset-check-netlist SIM_THREADS=2"
says = "control outputs unknown in reset before the first clock edge"
needs = ["build/synth/ihp/dar_top/netlist.v", "build/synth/ihp/dar_part/netlist.v"]

[[fault]]
name = "holdoff_without_floor"
patch = "tests/faults/holdoff_floor.patch"
command = "make unit-detect"
says = "detect: FAIL"

[[fault]]
name = "fill_gate_left_open"
patch = "tests/faults/fill_gate_open.patch"
command = "make unit-detect-lockstep"
says = "detect_lockstep: FAIL"

[[fault]]
name = "reserve_takes_claimed_slot"
patch = "tests/faults/reserve_meets_claim.patch"
command = "make unit-ctrl"
says = "dar_ctrl_tb: FAIL"

[[fault]]
name = "symbol_output_gate_closes_early"
patch = "tests/faults/symq_gate_early.patch"
command = "make unit-datapath"
says = "tb_datapath: FAIL"

[[fault]]
name = "dropped_record_write_without_pslverr"
patch = "tests/faults/host_err_pslverr.patch"
command = "make unit-ctrl"
says = "record write answered with rec_host_err: pslverr 0, expected 1"

[[fault]]
name = "dropped_word0_write_in_directory"
patch = "tests/faults/dir_write_at_grant.patch"
command = "make unit-ctrl"
says = "directory entry after a dropped word-0 write"

# The top's half of scan-check, which takes about five minutes.
[[fault]]
name = "top_scan_flop_skipped"
build = "python3 tests/faults/skip_scan_flop.py dar_top"
command = "make scan-check-top SIM_THREADS=2"
says = "measured length"
needs = ["build/dar_top/final.v", "build/dar_top/scan_chains.tsv", "build/dar_part/final.v",
    "build/dar_part/scan_chains.tsv"]

[[fault]]
name = "top_spef_net_lost"
build = "python3 tests/faults/drop_spef_net.py"
command = "make flat-timing FLAT_THREADS=2"
says = "loaded drivers without parasitics"
needs = ["build/dar_top/final.v", "build/dar_top/final.spef", "build/dar_part/final.v",
    "build/dar_part/final_slow.spef", "build/dar_part/final_fast.spef"]

# The judging step of ir-check, on the logs and reports of its analysis
# runs, which take about fifteen minutes after the workload simulation.
[[fault]]
name = "partition_ground_drop"
build = "python3 tests/faults/raise_ir_drop.py"
command = """\
    make ir-check POWER_TOP_ROUTED=yes POWER_TOP_DEF=build/dar_top/final.def \
    -o build/power/ir/u_part0.log -o build/power/ir/u_part1.log -o build/power/ir/u_part2.log \
    -o build/power/ir/u_part3.log -o build/power/ir/top.log"""
says = "static IR drop: FAIL"

# The judging step of power-check, on the reports of its power runs. Idle
# power is still over its limit (idle-power in signoff/pending), so the limit
# is raised to 100% here, and only the reading of a damaged report is tested.
[[fault]]
name = "idle_report_without_total"
build = "python3 tests/faults/drop_power_total.py"
command = "make power-check POWER_LIMIT_PCT=100 -o build/power/idle_power.rpt -o build/power/workload_power.rpt"
says = "no Total row in the power table"

# The judging step of power-other-idle, on the reports of its three power
# runs. Its ratio is over the limit as the check's is, so the limit is raised
# to 100% here too.
[[fault]]
name = "other_idle_report_cut"
build = "python3 tests/faults/cut_other_idle_report.py"
command = """\
    make power-other-idle POWER_LIMIT_PCT=100 -o build/power/other_idle_power.rpt \
    -o build/power/idle_power.rpt -o build/power/workload_power.rpt"""
says = "no Macro, Pad, Total row in the power table"

[[fault]]
name = "prdata_pads_swapped"
patch = "tests/faults/pad_swap.patch"
command = "make pad-order-check"
says = "differs from the pad table"
