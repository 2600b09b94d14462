POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 3600
SIM_OUT ?= build/sim
PYTHON ?= python3
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# SOURCES
# The RTL list of design.json. SIM_RTL_DIR stands in for rtl/, so that a
# changed copy of the tree can be run through the same checks.
SIM_RTL_DIR ?= rtl
SIM_RTL = $(patsubst rtl/%,$(SIM_RTL_DIR)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

KIT_CELL_MODELS := \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_2P_1024x32_c2_bm_bist.v)

# $(call sim_run,RUN,TOP,OPTIONS,PASS LINE) runs $(SIM_OUT)/RUN/files.f. A run
# passes only with exit status 0 and the testbench's own PASS line in its log.
define sim_run
	@echo "$(1): running, log in $(SIM_OUT)/$(1)/sim.log"
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(SIM_OUT)/$(1)/files.f --top $(2) --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(SIM_OUT)/$(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(chain [0-9]+:|misses:|resets released|[A-Z]+ read:|sym_valid beats:)' $(SIM_OUT)/$(1)/sim.log; \
	if [ $$status -eq 0 ] && grep -q '^$(4)' $(SIM_OUT)/$(1)/sim.log; then \
	    echo "$(1): PASS in $$(($$(date +%s) - start)) s"; \
	else \
	    tail -n 30 $(SIM_OUT)/$(1)/sim.log; \
	    echo "$(1): FAIL (exit status $$status, $$(($$(date +%s) - start)) s)"; exit 1; \
	fi
endef

# $(call unit_run,RUN,TOP,OPTIONS,PASS LINE) runs TOP with its file list tests/unit/TOP.f.
define unit_run
	@mkdir -p $(SIM_OUT)/$(1)
	@cp tests/unit/$(2).f $(SIM_OUT)/$(1)/files.f
	$(call sim_run,$(1),$(2),$(3),$(4))
endef

# $(call need_files,RUN,FILES) stops the run on the first missing file.
define need_files
	@for file in $(2); do \
	    test -s $$file || { echo "$(1): FAIL, missing $$file"; exit 1; }; \
	done
endef

# RESET CHECK
# The whole die in four states from an unknown start, on the RTL and on the
# synthesized netlists (the top's black box filled by the partition netlist).
RESET_TOP_NETLIST ?= build/synth/ihp/dar_top/netlist.v
RESET_PART_NETLIST ?= build/synth/ihp/dar_part/netlist.v

reset-check:
	$(call need_files,reset_rtl,$(SIM_RTL) $(SIM_RTL_DIR)/kit/ihp/sim.f)
	@mkdir -p $(SIM_OUT)/reset_rtl
	@printf '%s\n' $(SIM_RTL) '-F $(SIM_RTL_DIR)/kit/ihp/sim.f' tests/reset/dar_reset_tb.sv > $(SIM_OUT)/reset_rtl/files.f
	$(call sim_run,reset_rtl,dar_reset_tb,,dar_reset_tb: PASS)

reset-check-netlist:
	$(call need_files,reset_netlist,$(RESET_TOP_NETLIST) $(RESET_PART_NETLIST))
	@mkdir -p $(SIM_OUT)/reset_netlist
	@{ printf -- '-v %s\n' $(KIT_CELL_MODELS); printf '%s\n' $(RESET_TOP_NETLIST) $(RESET_PART_NETLIST) \
	    $(KIT_SRAM_MODELS) tests/reset/dar_reset_tb.sv; } > $(SIM_OUT)/reset_netlist/files.f
	$(call sim_run,reset_netlist,dar_reset_tb,-nospecify,dar_reset_tb: PASS)

# PARTITION CASES
# Directed cases on the partition RTL, one run each.
PART_CASES := handoff handoff_lag arrival reuse fresh_write carrier_twins host_arrival host_handoff
PART_CASE_RUNS := $(addprefix unit-part-case-,$(PART_CASES))

$(PART_CASE_RUNS): unit-part-case-%:
	$(call unit_run,part_$*,dar_part_cases_tb,+case=$*,dar_part_cases_tb: PASS)

unit-part-cases: $(PART_CASE_RUNS)

# PARTITION REFERENCE MODEL
# Every block checked against the testbench's own model of the despreader.
unit-part:
	$(call unit_run,part,dar_part_tb,,dar_part_tb: PASS)

# DETECTOR
# The arrival detector alone, against a direct computation of every pass.
unit-detect:
	$(call unit_run,detect,tb_detect,,PASS)

# CONTROL BLOCK
# APB slave, registers, allocator, directory and record ports, with a model of
# the partitions' record ports.
unit-ctrl:
	$(call unit_run,ctrl,dar_ctrl_tb,,dar_ctrl_tb: PASS)

# DATAPATH
# Clock and reset block, input capture, sample broadcast and symbol output.
unit-datapath:
	$(call unit_run,datapath,tb_datapath,,tb_datapath: PASS)

# DETECTOR LOCKSTEP
# The detector beside that of release 1.1 (tests/unit/dar_detect_ref.sv) on
# one stimulus, with both outputs compared in every cycle. DETECT_RTL stands
# in for the current detector, so that a changed copy can be run.
DETECT_RTL ?= rtl/top/dar_detect.sv

unit-detect-lockstep:
	$(call need_files,detect_lockstep,$(DETECT_RTL) tests/unit/dar_detect_ref.sv)
	@mkdir -p $(SIM_OUT)/detect_lockstep
	@printf '%s\n' rtl/dar_pkg.sv rtl/kit/ihp/dar_clk_gate.sv rtl/kit/ihp/dar_ram_hist.sv $(DETECT_RTL) \
	    tests/unit/dar_detect_ref.sv '-F rtl/kit/ihp/sim.f' tests/unit/tb_detect_lockstep.sv \
	    > $(SIM_OUT)/detect_lockstep/files.f
	$(call sim_run,detect_lockstep,tb_detect_lockstep,,tb_detect_lockstep: PASS)

# PARTITION NETLIST
# The same testbench on the synthesized partition, from an unknown start.
unit-part-netlist:
	$(call need_files,part_netlist,$(SIM_RTL_DIR)/dar_pkg.sv $(RESET_PART_NETLIST))
	@mkdir -p $(SIM_OUT)/part_netlist
	@{ printf -- '-v %s\n' $(KIT_CELL_MODELS); printf '%s\n' +define+GATE_NETLIST $(SIM_RTL_DIR)/dar_pkg.sv \
	    $(RESET_PART_NETLIST) $(KIT_SRAM_MODELS) tests/unit/dar_part_tb.sv; } > $(SIM_OUT)/part_netlist/files.f
	$(call sim_run,part_netlist,dar_part_tb,-nospecify,dar_part_tb: PASS)

.PHONY: unit-part unit-part-cases unit-part-netlist unit-detect unit-detect-lockstep unit-ctrl unit-datapath \
    $(PART_CASE_RUNS)

# SCAN SHIFT CHECK
# The final netlists of the layout and the chain records that stitching
# wrote. The top's chain k runs on through chain k % 2 of partition k / 2.
PART_SCAN_NETLIST ?= build/dar_part/final.v
PART_SCAN_CHAINS ?= build/dar_part/scan_chains.tsv
TOP_SCAN_NETLIST ?= build/dar_top/final.v
TOP_SCAN_CHAINS ?= build/dar_top/scan_chains.tsv

# Cells without logic are left out of the simulated copy of each netlist. The
# top's million fill cells made every shift cycle about six times slower, and
# the kit has no model of the bond pad.
SIM_PHYSICAL_CELLS := sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner sg13g2_antennanp bondpad_*
strip_cells = $(PYTHON) scripts/strip_cells.py $(1) $(2) $(foreach cell,$(SIM_PHYSICAL_CELLS),'$(cell)')

scan-check-part:
	$(call need_files,scan_part,$(PART_SCAN_NETLIST) $(PART_SCAN_CHAINS))
	@mkdir -p $(SIM_OUT)/scan_part
	$(PYTHON) scripts/scan_lengths.py --netlist $(PART_SCAN_NETLIST) --module dar_part \
	    --chains $(PART_SCAN_CHAINS) --count 2 --out $(SIM_OUT)/scan_part/lengths.f
	@$(call strip_cells,$(PART_SCAN_NETLIST),$(SIM_OUT)/scan_part/dar_part.v)
	@{ printf -- '-v %s\n' $(KIT_CELL_MODELS); printf '%s\n' $(SIM_OUT)/scan_part/dar_part.v $(KIT_SRAM_MODELS) \
	    tests/scan/dar_scan_shift.sv tests/scan/dar_part_scan_tb.sv '-f $(SIM_OUT)/scan_part/lengths.f'; } \
	    > $(SIM_OUT)/scan_part/files.f
	$(call sim_run,scan_part,dar_part_scan_tb,-nospecify,dar_scan_shift: PASS)

scan-check-top:
	$(call need_files,scan_top,$(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAINS) $(PART_SCAN_NETLIST) $(PART_SCAN_CHAINS))
	@mkdir -p $(SIM_OUT)/scan_top
	$(PYTHON) scripts/scan_lengths.py --netlist $(TOP_SCAN_NETLIST) --module dar_top \
	    --chains $(TOP_SCAN_CHAINS) --count 8 --part-netlist $(PART_SCAN_NETLIST) \
	    --part-chains $(PART_SCAN_CHAINS) --out $(SIM_OUT)/scan_top/lengths.f
	@$(call strip_cells,$(TOP_SCAN_NETLIST),$(SIM_OUT)/scan_top/dar_top.v)
	@$(call strip_cells,$(PART_SCAN_NETLIST),$(SIM_OUT)/scan_top/dar_part.v)
	@{ printf -- '-v %s\n' $(KIT_CELL_MODELS); \
	    printf '%s\n' $(SIM_OUT)/scan_top/dar_top.v $(SIM_OUT)/scan_top/dar_part.v \
	    $(KIT_SRAM_MODELS) tests/scan/dar_scan_shift.sv tests/scan/dar_top_scan_tb.sv \
	    '-f $(SIM_OUT)/scan_top/lengths.f'; } > $(SIM_OUT)/scan_top/files.f
	$(call sim_run,scan_top,dar_top_scan_tb,-nospecify,dar_scan_shift: PASS)

# One simulation at a time, the partition first.
scan-check: scan-check-part scan-check-top
.NOTPARALLEL: scan-check

.PHONY: reset-check reset-check-netlist scan-check scan-check-part scan-check-top
