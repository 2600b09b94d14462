ifndef pnr_run
include tools/pnr.mk
endif

# HAND-OFF PACKAGE
# The package is taken from the signed-off layouts and never rebuilds them.
# Their files are named by absolute path, so that make takes them as plain
# files and runs no layout stage. A missing one stops the target.
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift
HANDOFF_REFERENCE := build/synth/sky130
HANDOFF_COMPARE := build/synth/compare

HANDOFF_PART_DB := $(abspath $(PART_RESULTS)/13_final.odb)
HANDOFF_PART_NETLIST := $(abspath $(PART_RESULTS)/final.v)
HANDOFF_TOP_DB := $(abspath $(TOP_RESULTS)/9_final.odb)
HANDOFF_TOP_NETLIST := $(abspath $(TOP_RESULTS)/final.v)
HANDOFF_TOP_SPEF := $(abspath $(TOP_RESULTS)/final.spef)

$(HANDOFF_PART_DB) $(HANDOFF_PART_NETLIST) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_SPEF):
	@echo "handoff: no $@, so the layouts are not complete (make signoff builds them)"; exit 1

# PARTITION NETLIST WITH SUPPLY PINS
$(PART_RESULTS)/final_pg.v: $(HANDOFF_PART_DB) flow/handoff/part_pg.tcl flow/dar_part/settings.tcl
	$(PART_ENV) $(call pnr_run,flow/handoff/part_pg.tcl,$(PART_RESULTS)/final_pg.log) \
	    || { tail -n 30 $(PART_RESULTS)/final_pg.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "handoff: $@ not written"; exit 1; }

# DIE ABSTRACT
$(TOP_RESULTS)/views/dar_top.lef: $(HANDOFF_TOP_DB) flow/handoff/top_lef.tcl flow/dar_top/settings.tcl
	mkdir -p $(@D)
	$(TOP_ENV) $(call pnr_run,flow/handoff/top_lef.tcl,$(@D)/dar_top_lef.log) \
	    || { tail -n 30 $(@D)/dar_top_lef.log; rm -f $@; exit 1; }

# TOP PARASITICS BY CORNER
# One session a corner, with only that corner's libraries read.
$(TOP_RESULTS)/final_%.spef: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) flow/handoff/top_spef.tcl \
    flow/dar_part/parasitics.tcl flow/dar_top/settings.tcl flow/corners.tcl
	$(TOP_ENV) CORNER=$* $(call pnr_run,flow/handoff/top_spef.tcl,$(TOP_RESULTS)/final_$*_spef.log) \
	    || { tail -n 30 $(TOP_RESULTS)/final_$*_spef.log; rm -f $@; exit 1; }

# CONSTRAINTS OF THE LAYOUTS
# Written on the final databases with propagated clocks, one session a mode.
$(PART_RESULTS)/sdc/%.sdc: $(HANDOFF_PART_DB) $(HANDOFF_PART_NETLIST) constraints/dar_part.sdc constraints/clock_io.tcl \
    flow/handoff/sdc_layout.tcl
	mkdir -p $(@D)
	$(PART_ENV) KIT=ihp SIGNOFF_MODE=$* HANDOFF_LEVEL=dar_part DATABASE=$(PART_RESULTS)/13_final.odb SDC_OUT=$@ \
	    $(call pnr_run,flow/handoff/sdc_layout.tcl,$(@D)/$*.log) || { tail -n 30 $(@D)/$*.log; rm -f $@; exit 1; }

$(TOP_RESULTS)/sdc/%.sdc: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_NETLIST) constraints/dar_top.sdc constraints/clock_io.tcl \
    flow/handoff/sdc_layout.tcl
	mkdir -p $(@D)
	$(TOP_ENV) KIT=ihp SIGNOFF_MODE=$* HANDOFF_LEVEL=dar_top DATABASE=$(TOP_RESULTS)/9_final.odb SDC_OUT=$@ \
	    $(call pnr_run,flow/handoff/sdc_layout.tcl,$(@D)/$*.log) || { tail -n 30 $(@D)/$*.log; rm -f $@; exit 1; }

# CONSTRAINTS OF THE SKY130 REFERENCE
# The same constraint files on the synthesized netlists, with ideal clocks.
$(HANDOFF_REFERENCE)/dar_part/sdc/%.sdc: $(HANDOFF_REFERENCE)/dar_part/netlist.v constraints/dar_part.sdc \
    constraints/clock_io.tcl flow/handoff/sdc_reference.tcl
	mkdir -p $(@D)
	KIT=sky130 SIGNOFF_MODE=$* HANDOFF_LEVEL=dar_part SDC_FILE=constraints/dar_part.sdc SDC_OUT=$@ \
	    NETLISTS="$(HANDOFF_REFERENCE)/dar_part/netlist.v" \
	    $(call pnr_run,flow/handoff/sdc_reference.tcl,$(@D)/$*.log) || { tail -n 30 $(@D)/$*.log; rm -f $@; exit 1; }

$(HANDOFF_REFERENCE)/dar_top/sdc/%.sdc: $(HANDOFF_REFERENCE)/dar_top/netlist.v $(HANDOFF_REFERENCE)/dar_part/netlist.v \
    constraints/dar_top.sdc constraints/clock_io.tcl flow/handoff/sdc_reference.tcl
	mkdir -p $(@D)
	KIT=sky130 SIGNOFF_MODE=$* HANDOFF_LEVEL=dar_top SDC_FILE=constraints/dar_top.sdc SDC_OUT=$@ \
	    NETLISTS="$(HANDOFF_REFERENCE)/dar_part/netlist.v $(HANDOFF_REFERENCE)/dar_top/netlist.v" \
	    $(call pnr_run,flow/handoff/sdc_reference.tcl,$(@D)/$*.log) || { tail -n 30 $(@D)/$*.log; rm -f $@; exit 1; }

# PORT COMPARISON
HANDOFF_SYNTH_NETLISTS := $(foreach kit,ihp sky130,$(foreach design,dar_part dar_top,build/synth/$(kit)/$(design)/netlist.v))

$(HANDOFF_COMPARE)/%.txt: scripts/port_compare.py $(HANDOFF_SYNTH_NETLISTS)
	mkdir -p $(@D)
	$(PYTHON) scripts/port_compare.py $* > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	@grep -q '^PASS $*:' $@.new || { cat $@.new; echo "handoff: the port comparison of $* printed no PASS line"; rm -f $@.new; exit 1; }
	mv $@.new $@

# PACKAGE
HANDOFF_VIEWS := $(PART_RESULTS)/final_pg.v $(TOP_RESULTS)/views/dar_top.lef \
    $(TOP_RESULTS)/final_slow.spef $(TOP_RESULTS)/final_fast.spef \
    $(foreach mode,$(HANDOFF_MODES),$(PART_RESULTS)/sdc/$(mode).sdc $(TOP_RESULTS)/sdc/$(mode).sdc \
        $(HANDOFF_REFERENCE)/dar_part/sdc/$(mode).sdc $(HANDOFF_REFERENCE)/dar_top/sdc/$(mode).sdc) \
    $(HANDOFF_COMPARE)/dar_part.txt $(HANDOFF_COMPARE)/dar_top.txt

handoff: PNR_THREADS = $(HANDOFF_THREADS)
handoff: $(HANDOFF_VIEWS) pad-order-check
	$(PYTHON) scripts/handoff.py --build build --out $(HANDOFF_DIR)

.PHONY: handoff
