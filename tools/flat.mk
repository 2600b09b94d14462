ifndef pnr_run
include tools/pnr.mk
endif
PYTHON ?= python3

# FLAT TIMING
# The top's final netlist with the partition's netlist in every copy, each
# level with its own SPEF, one session for each mode and corner. A % in
# FLAT_PART_SPEF stands for the corner. It may list one file for each copy.
FLAT_RESULTS ?= build/flat
FLAT_TOP_NETLIST ?= build/dar_top/final.v
FLAT_TOP_SPEF ?= build/dar_top/final.spef
FLAT_PART_NETLIST ?= build/dar_part/final.v
FLAT_PART_SPEF ?= build/dar_part/final_%.spef
FLAT_SDC ?= constraints/dar_top.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= 4
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat-timing:
	@mkdir -p $(FLAT_RESULTS)
	@rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_RESULTS)/$(session).tsv $(FLAT_RESULTS)/$(session).status)
	@sha256sum $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PART_NETLIST) \
	    $(sort $(foreach corner,$(FLAT_CORNERS),$(subst %,$(corner),$(FLAT_PART_SPEF)))) \
	    $(FLAT_SDC) $(dir $(FLAT_SDC))clock_io.tcl > $(FLAT_RESULTS)/inputs.sha256
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    session=$${mode}_$${corner}; start=$$(date +%s); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_RESULTS=$(FLAT_RESULTS) FLAT_SDC=$(FLAT_SDC) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF="$(subst %,$$corner,$(FLAT_PART_SPEF))" \
	        $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit flow/flat/timing.tcl > $(FLAT_RESULTS)/$$session.log 2>&1; \
	    echo $$? > $(FLAT_RESULTS)/$$session.status; \
	    echo "flat timing $$session: exit $$(cat $(FLAT_RESULTS)/$$session.status) in $$(($$(date +%s) - start)) s, log in $(FLAT_RESULTS)/$$session.log"; \
	done; done
	@sha256sum --quiet -c $(FLAT_RESULTS)/inputs.sha256 || { echo "flat timing: inputs changed during the run"; exit 1; }
	$(PYTHON) scripts/flat_timing.py $(FLAT_RESULTS) $(FLAT_SESSIONS)

.PHONY: flat-timing
