POPPY ?= poppy
PYTHON ?= python3
OPENROAD ?= openroad
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 3600
POWER_DIR ?= build/power
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# INPUTS
# The routed top once its flow has written it, else the synthesized top with
# no parasitics of its own (POWER_TOP_ROUTED= forces the latter). The
# partitions are always their final layout.
POWER_PART_NETLIST ?= build/dar_part/final.v
POWER_PART_SPEF ?= build/dar_part/final.spef
POWER_PART_DEF ?= build/dar_part/final.def
POWER_PART_LEF ?= build/dar_part/views/dar_part.lef
POWER_PART_LIB ?= build/dar_part/views/dar_part_typ.lib
POWER_TOP_ROUTED ?= $(if $(wildcard build/dar_top/final.v),yes)
ifeq ($(POWER_TOP_ROUTED),yes)
POWER_TOP_NETLIST := build/dar_top/final.v
POWER_TOP_SPEF := build/dar_top/final.spef
POWER_TOP_DEF := $(wildcard build/dar_top/final.def)
else
POWER_TOP_NETLIST := build/synth/ihp/dar_top/netlist.v
POWER_TOP_SPEF :=
POWER_TOP_DEF :=
endif

# LIMITS AND WINDOWS
# Idle runs over the window that the idle test prints. The workload window is
# 4096 clk cycles from 165 us. On the RTL the 64 users report at the full rate
# of about 60 reports in 5 us from 160 us to 255 us, after which the rate falls.
# The report count keeps a stalled netlist run from passing for a quiet one.
POWER_LIMIT_PCT ?= 18
POWER_WORKLOAD_FROM_NS ?= 165000
POWER_WORKLOAD_TO_NS ?= 205000
POWER_MIN_REPORTS ?= 384
IR_SUPPLY_V ?= 1.2
IR_PART_LIMIT_PCT ?= 1.0
IR_TOP_LIMIT_PCT ?= 2.0
IR_TOTAL_LIMIT_PCT ?= 3.0

POWER_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
POWER_SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/, RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v)

# $(call power_sim,RUN,FILES,OPTIONS) runs the simulator into $(POWER_DIR)/RUN.log.
define power_sim
	@echo "power $(1): simulating, log in $(POWER_DIR)/$(1).log"
	@start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) $(POPPY) sim -f $(2) --seed 1 --threads $(POWER_THREADS) \
	    --build-threads $(POWER_THREADS) $(3) > $(POWER_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then tail -n 20 $(POWER_DIR)/$(1).log; \
	    echo "power $(1): simulation failed with exit status $$status"; exit 1; fi; \
	echo "power $(1): simulated in $$(($$(date +%s) - start)) s"
endef

# $(call openroad_run,NAME,SCRIPT,LOG,ENVIRONMENT) runs one analysis session.
define openroad_run
	@echo "$(1): analysing, log in $(3)"
	@start=$$(date +%s); \
	$(4) timeout $(POWER_TIMEOUT) $(OPENROAD) -threads $(POWER_THREADS) -no_init -exit $(2) > $(3).new 2>&1 \
	    || { tail -n 20 $(3).new; echo "$(1): analysis failed"; exit 1; }; \
	echo "$(1): analysed in $$(($$(date +%s) - start)) s"
	@mv $(3).new $(3)
endef

# SNAPSHOT
# The layouts can be rewritten while a check runs, so every run reads copies
# taken in one go, and inputs.txt records their sources. Fill, pad fill and
# bond pads are left out of the netlist copies. A copy or window that comes
# out the same is left untouched, so that a change to a script alone does not
# start the simulations again.
keep_same = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

POWER_COPIES := dar_top.v dar_top.spef dar_top.def dar_part.v dar_part.spef dar_part.def dar_part.lef dar_part.lib
POWER_INPUTS := $(addprefix $(POWER_DIR)/in/,$(POWER_COPIES))

$(POWER_DIR)/in/inputs.txt: FORCE
	$(PYTHON) scripts/power_check.py snapshot --out $(POWER_DIR)/in dar_top.v=$(POWER_TOP_NETLIST) \
	    dar_top.spef=$(POWER_TOP_SPEF) dar_top.def=$(POWER_TOP_DEF) dar_part.v=$(POWER_PART_NETLIST) \
	    dar_part.spef=$(POWER_PART_SPEF) dar_part.def=$(POWER_PART_DEF) dar_part.lef=$(POWER_PART_LEF) \
	    dar_part.lib=$(POWER_PART_LIB)

$(POWER_INPUTS): $(POWER_DIR)/in/inputs.txt ;

$(POWER_DIR)/ir:
	mkdir -p $@

# IDLE WINDOW FROM THE RTL
# An RTL run starts again only when the content of its inputs, its options or
# the simulator's version change. Its stamp holds all three and is rewritten
# only when they differ, and the window file only when it comes out
# different, so that the netlist runs keep their dates. The marker is touched
# only after a whole run, so a run that failed starts again at the next make.
POWER_KIT_SIM := $(addprefix rtl/kit/ihp/,$(filter-out -% +% $$%,$(shell cat rtl/kit/ihp/sim.f)))
POWER_RTL_INPUTS = $(POWER_RTL) $(POWER_BENCH) rtl/kit/ihp/sim.f $(POWER_KIT_SIM) scripts/power_check.py

# $(call sim_stamp,FILES,OPTIONS) writes the stamp of one RTL run.
sim_stamp = { $(POPPY) --version && echo '$(2)' && sha256sum $(1); } > $@.new && $(call keep_same,$@)

$(POWER_DIR)/rtl_idle.stamp: FORCE
	@mkdir -p $(@D)
	@$(call sim_stamp,$(POWER_RTL_INPUTS),--top dar_tb +test=idle)

$(POWER_DIR)/rtl_idle.done: $(POWER_DIR)/rtl_idle.stamp $(if $(wildcard $(POWER_DIR)/idle_window.txt),,FORCE)
	@printf '%s\n' $(POWER_RTL) '-F rtl/kit/ihp/sim.f' $(POWER_BENCH) > $(POWER_DIR)/rtl_idle.f
	$(call power_sim,rtl_idle,$(POWER_DIR)/rtl_idle.f,--top dar_tb +test=idle)
	$(PYTHON) scripts/power_check.py window $(POWER_DIR)/rtl_idle.log $(POWER_DIR)/idle_window.txt.new
	@$(call keep_same,$(POWER_DIR)/idle_window.txt)
	@touch $@

$(POWER_DIR)/idle_window.txt: $(POWER_DIR)/rtl_idle.done ;

# IDLE ACTIVITY FOR THE LAYOUT
# The top's placement and repairs price the power of the idle test, played
# from its ports, so the RTL runs the idle test through the harness over the
# same window as the check.
$(POWER_DIR)/rtl_idle_dump.stamp: $(POWER_DIR)/idle_window.txt FORCE
	@$(call sim_stamp,$(POWER_RTL_INPUTS) tests/power/power_harness.sv $(POWER_DIR)/idle_window.txt,--top power_harness +test=idle)

$(TOP_POWER_TEST): $(POWER_DIR)/rtl_idle_dump.stamp
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_RTL) '-F rtl/kit/ihp/sim.f' $(POWER_BENCH) tests/power/power_harness.sv > $(POWER_DIR)/rtl_idle_dump.f
	rm -f $@
	$(call power_sim,rtl_idle_dump,$(POWER_DIR)/rtl_idle_dump.f,--top power_harness +test=idle +power_dump=$@.new $$(cat $(POWER_DIR)/idle_window.txt))
	$(PYTHON) scripts/power_check.py cut --test idle --log $(POWER_DIR)/rtl_idle_dump.log --vcd $@.new --out $@ \
	    $$(sed -e 's/+power_from_ns=/--start /' -e 's/+power_to_ns=/--end /' $(POWER_DIR)/idle_window.txt) \
	    || { rm -f $@.new $@; exit 1; }
	rm $@.new

# NETLIST RUNS
$(POWER_DIR)/netlist.f: $(POWER_DIR)/in/dar_top.v $(POWER_DIR)/in/dar_part.v
	@{ printf -- '-v %s\n' $(POWER_CELL_MODELS); printf '%s\n' $^ $(POWER_SRAM_MODELS) rtl/dar_pkg.sv \
	    $(POWER_BENCH) tests/power/power_harness.sv; } > $@

$(POWER_DIR)/idle.vcd: $(POWER_DIR)/netlist.f $(POWER_DIR)/idle_window.txt $(POWER_BENCH) tests/power/power_harness.sv
	rm -f $@
	$(call power_sim,idle,$<,--top power_harness -nospecify +test=idle +power_dump=$@.new $$(cat $(POWER_DIR)/idle_window.txt))
	$(PYTHON) scripts/power_check.py cut --test idle --log $(POWER_DIR)/idle.log --vcd $@.new --out $@ \
	    $$(sed -e 's/+power_from_ns=/--start /' -e 's/+power_to_ns=/--end /' $(POWER_DIR)/idle_window.txt) \
	    || { rm -f $@.new $@; exit 1; }
	rm $@.new

$(POWER_DIR)/workload.vcd: $(POWER_DIR)/netlist.f $(POWER_BENCH) tests/power/power_harness.sv
	rm -f $@
	$(call power_sim,workload,$<,--top power_harness -nospecify +test=workload +power_dump=$@.new \
	    +power_from_ns=$(POWER_WORKLOAD_FROM_NS) +power_to_ns=$(POWER_WORKLOAD_TO_NS))
	$(PYTHON) scripts/power_check.py cut --test workload --log $(POWER_DIR)/workload.log --vcd $@.new --out $@ \
	    --start $(POWER_WORKLOAD_FROM_NS) --end $(POWER_WORKLOAD_TO_NS) --min-reports $(POWER_MIN_REPORTS) \
	    || { rm -f $@.new $@; exit 1; }
	rm $@.new

# WHOLE-CHIP POWER
# Each run also writes the power of every cell, which power-breakdown groups
# by hierarchy.
$(POWER_DIR)/%_power.rpt: $(POWER_DIR)/%.vcd $(addprefix $(POWER_DIR)/in/,dar_top.v dar_part.v dar_top.spef dar_part.spef) \
    flow/power/power.tcl constraints/dar_top.sdc
	$(call openroad_run,power $*,flow/power/power.tcl,$(POWER_DIR)/$*_power.log, \
	    POWER_TOP_NETLIST=$(POWER_DIR)/in/dar_top.v POWER_PART_NETLIST=$(POWER_DIR)/in/dar_part.v \
	    POWER_TOP_SPEF=$(if $(POWER_TOP_SPEF),$(POWER_DIR)/in/dar_top.spef) \
	    POWER_PART_SPEF=$(if $(POWER_PART_SPEF),$(POWER_DIR)/in/dar_part.spef) POWER_ACTIVITY=$< \
	    POWER_SCOPE=power_harness/bench/dut POWER_REPORT=$@.new POWER_CELLS=$(POWER_DIR)/$*_cells.rpt.new)
	@test -s $@.new || { echo "power $*: no report written"; exit 1; }
	mv $(POWER_DIR)/$*_cells.rpt.new $(POWER_DIR)/$*_cells.rpt
	mv $@.new $@

$(POWER_DIR)/%_cells.rpt: $(POWER_DIR)/%_power.rpt ;

power-check: $(POWER_DIR)/idle_power.rpt $(POWER_DIR)/workload_power.rpt
	@echo "inputs:"; cat $(POWER_DIR)/in/inputs.txt
	$(PYTHON) scripts/power_check.py ratio --idle $(POWER_DIR)/idle_power.rpt \
	    --workload $(POWER_DIR)/workload_power.rpt --limit $(POWER_LIMIT_PCT)

# Standard-cell power of both runs by level, unit, clock tree and logic.
power-breakdown: $(POWER_DIR)/idle_cells.rpt $(POWER_DIR)/workload_cells.rpt
	$(PYTHON) scripts/power_check.py breakdown --idle $(POWER_DIR)/idle_cells.rpt \
	    --workload $(POWER_DIR)/workload_cells.rpt $(POWER_DIR)/in/dar_top.v $(POWER_DIR)/in/dar_part.v

# IDLE ON OTHER DATA
# The idle test once more with the plusargs of tests/power/other_idle.args,
# which give it its own noise and users and a sample clock that slips a clk
# cycle now and then. The detector's passes then meet other samples at other
# points of its search, and no layout step has priced this activity. The run
# is judged against the check's workload report and limit.
POWER_OTHER_IDLE = +test=idle $(shell cat tests/power/other_idle.args)

$(POWER_DIR)/rtl_other_idle.stamp: tests/power/other_idle.args FORCE
	@mkdir -p $(@D)
	@$(call sim_stamp,$(POWER_RTL_INPUTS),--top dar_tb $(POWER_OTHER_IDLE))

$(POWER_DIR)/rtl_other_idle.done: $(POWER_DIR)/rtl_other_idle.stamp $(POWER_DIR)/idle_window.txt \
    $(if $(wildcard $(POWER_DIR)/other_idle_window.txt),,FORCE)
	@printf '%s\n' $(POWER_RTL) '-F rtl/kit/ihp/sim.f' $(POWER_BENCH) > $(POWER_DIR)/rtl_other_idle.f
	$(call power_sim,rtl_other_idle,$(POWER_DIR)/rtl_other_idle.f,--top dar_tb $(POWER_OTHER_IDLE))
	$(PYTHON) scripts/power_check.py window $(POWER_DIR)/rtl_other_idle.log $(POWER_DIR)/other_idle_window.txt.new \
	    --same-length-as $(POWER_DIR)/idle_window.txt
	@$(call keep_same,$(POWER_DIR)/other_idle_window.txt)
	@touch $@

$(POWER_DIR)/other_idle_window.txt: $(POWER_DIR)/rtl_other_idle.done ;

$(POWER_DIR)/other_idle.vcd: $(POWER_DIR)/netlist.f $(POWER_DIR)/other_idle_window.txt $(POWER_BENCH) \
    tests/power/power_harness.sv tests/power/other_idle.args
	rm -f $@
	$(call power_sim,other_idle,$<,--top power_harness -nospecify $(POWER_OTHER_IDLE) +power_dump=$@.new \
	    $$(cat $(POWER_DIR)/other_idle_window.txt))
	$(PYTHON) scripts/power_check.py cut --test idle --log $(POWER_DIR)/other_idle.log --vcd $@.new --out $@ \
	    $$(sed -e 's/+power_from_ns=/--start /' -e 's/+power_to_ns=/--end /' $(POWER_DIR)/other_idle_window.txt) \
	    || { rm -f $@.new $@; exit 1; }
	rm $@.new

power-other-idle: $(POWER_DIR)/other_idle_power.rpt $(POWER_DIR)/idle_power.rpt $(POWER_DIR)/workload_power.rpt
	@echo "inputs:"; cat $(POWER_DIR)/in/inputs.txt
	@echo "other idle plusargs: $(POWER_OTHER_IDLE)"; cat $(POWER_DIR)/other_idle_window.txt
	$(PYTHON) scripts/power_check.py other --idle $(POWER_DIR)/other_idle_power.rpt \
	    --check-idle $(POWER_DIR)/idle_power.rpt --workload $(POWER_DIR)/workload_power.rpt --limit $(POWER_LIMIT_PCT)

# QUICK ESTIMATE
# Both synthesized netlists, with ideal clocks and no parasitics, in a folder
# of their own. It leaves out the clock trees, so it follows changes of the
# RTL but not the check's own figures.
POWER_ESTIMATE_DIR ?= build/power_estimate

power-estimate: build/synth/ihp/dar_top/netlist.v build/synth/ihp/dar_part/netlist.v
	$(MAKE) --no-print-directory power-breakdown power-check POWER_DIR=$(POWER_ESTIMATE_DIR) POWER_TOP_ROUTED= \
	    POWER_PART_NETLIST=build/synth/ihp/dar_part/netlist.v POWER_PART_SPEF= POWER_PART_DEF=

# STATIC IR DROP
# Each partition instance is analysed with its own workload activity, and the
# top carries the four results as loads at the partitions' pins.
IR_DIR = $(POWER_DIR)/ir
IR_PARTS := u_part0 u_part1 u_part2 u_part3

$(IR_DIR)/u_part%.log: $(POWER_DIR)/workload.vcd $(addprefix $(POWER_DIR)/in/,dar_part.def dar_part.spef) \
    flow/ir/part_ir.tcl constraints/dar_part.sdc | $(IR_DIR)
	@mkdir -p $(IR_DIR)/u_part$*
	$(call openroad_run,ir u_part$*,flow/ir/part_ir.tcl,$@, \
	    IR_PART_DEF=$(POWER_DIR)/in/dar_part.def IR_PART_SPEF=$(POWER_DIR)/in/dar_part.spef \
	    IR_SCOPE=power_harness/bench/dut/u_part$* IR_ACTIVITY=$< IR_SUPPLY=$(IR_SUPPLY_V) \
	    IR_REPORT=$(IR_DIR)/u_part$*/power.rpt IR_DIR=$(IR_DIR)/u_part$*)

$(IR_DIR)/top.log: $(POWER_DIR)/workload.vcd $(addprefix $(POWER_DIR)/in/,dar_top.def dar_top.spef dar_part.lef dar_part.lib) \
    $(IR_PARTS:%=$(IR_DIR)/%.log) flow/ir/top_ir.tcl constraints/dar_top.sdc scripts/ir_check.py
	@mkdir -p $(IR_DIR)/top
	$(PYTHON) scripts/ir_check.py loads $(foreach part,$(IR_PARTS),$(part)=$(IR_DIR)/$(part)/power.rpt) > $(IR_DIR)/loads.txt
	$(call openroad_run,ir top,flow/ir/top_ir.tcl,$@, \
	    IR_TOP_DEF=$(POWER_DIR)/in/dar_top.def IR_TOP_SPEF=$(POWER_DIR)/in/dar_top.spef \
	    IR_PART_LEF=$(POWER_DIR)/in/dar_part.lef IR_PART_LIB=$(POWER_DIR)/in/dar_part.lib \
	    IR_PART_POWER="$$(cat $(IR_DIR)/loads.txt)" IR_SCOPE=power_harness/bench/dut IR_ACTIVITY=$< \
	    IR_SUPPLY=$(IR_SUPPLY_V) IR_REPORT=$(IR_DIR)/top/power.rpt IR_DIR=$(IR_DIR)/top)

# Without the routed top the partitions are still analysed, and the check
# fails on the top.
IR_TOP_RUN = $(if $(POWER_TOP_DEF),$(IR_DIR)/top.log)

ir-check: $(IR_PARTS:%=$(IR_DIR)/%.log) $(IR_TOP_RUN)
	@echo "inputs:"; cat $(POWER_DIR)/in/inputs.txt
	$(PYTHON) scripts/ir_check.py judge $(foreach part,$(IR_PARTS),--part $(part)=$(IR_DIR)/$(part).log,$(IR_DIR)/$(part)/power.rpt) \
	    $(if $(IR_TOP_RUN),--top-log $(IR_DIR)/top.log --top-report $(IR_DIR)/top/power.rpt) \
	    --supply $(IR_SUPPLY_V) --part-limit $(IR_PART_LIMIT_PCT) --top-limit $(IR_TOP_LIMIT_PCT) \
	    --total-limit $(IR_TOTAL_LIMIT_PCT)

.NOTPARALLEL: power-check power-breakdown power-other-idle power-estimate ir-check
.PHONY: power-check power-breakdown power-other-idle power-estimate ir-check FORCE
FORCE:
