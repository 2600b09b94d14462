include tools/pnr.mk

# PARTITION
PART_NETLIST ?= build/synth/ihp/dar_part/netlist.v
PART_RESULTS ?= build/dar_part
PART_STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_place 7_check 8_repair 9_report
PART_COMMON := flow/dar_part/settings.tcl flow/dar_part/load.tcl constraints/dar_part.sdc constraints/clock_io.tcl
PART_CONFIG ?= signoff/dar_part.toml
PICTURE_TOOL ?= openroad
PYTHON_EXE ?= python3

PART_ENV = RESULTS_DIR=$(PART_RESULTS) NETLIST=$(PART_NETLIST)

# STAGES
# A stage runs again only when the content of its inputs changes: its stamp
# holds their hashes and is rewritten only when they differ. The inputs are
# the stage script, the common settings and constraints, the tool's version
# and the previous stage's database (the netlist for the first stage).
define part_stage
$(PART_RESULTS)/$(1).stamp: $(2) FORCE | $(PART_RESULTS)
	@{ echo '$(PNR_VERSION)'; sha256sum flow/dar_part/$(1).tcl $(PART_COMMON) $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(PART_RESULTS)/$(1).odb: $(PART_RESULTS)/$(1).stamp
	@echo "$(1): running, log in $(PART_RESULTS)/$(1).log"
	@start=$$$$(date +%s); \
	if $(PART_ENV) $$(call pnr_run,flow/dar_part/$(1).tcl,$(PART_RESULTS)/$(1).log); then \
	    echo "$(1): done in $$$$(($$$$(date +%s) - start)) s"; \
	else \
	    tail -n 30 $(PART_RESULTS)/$(1).log; rm -f $$@; exit 1; \
	fi
	@test -s $$@ || { echo "$(1): no database written"; exit 1; }

part-$(1): $(PART_RESULTS)/$(1).odb
.PHONY: part-$(1)
endef

PART_INPUTS := $(PART_NETLIST) $(patsubst %,$(PART_RESULTS)/%.odb,$(filter-out 9_report,$(PART_STAGES)))
$(foreach index,1 2 3 4 5 6 7 8 9,$(eval $(call part_stage,$(word $(index),$(PART_STAGES)),$(word $(index),$(PART_INPUTS)))))

$(PART_RESULTS):
	mkdir -p $@

# CONTINUOUS INTEGRATION
# Through global placement, with the checks of constraints, macros and
# supplies, the floorplan and scan targets, and the early sign-off of the
# placed DEF.
part-ci: part-floorplan-check
	signoff run $(PART_CONFIG) --early $(PART_RESULTS)/6_place.def

part-floorplan-check: $(PART_RESULTS)/7_check.odb
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(PART_RESULTS)/6_place.def \
	    --area-def $(PART_RESULTS)/4_scan.def --settings flow/dar_part/settings.tcl --pin-side north

# PICTURE
part-picture: $(PART_RESULTS)/9_report.odb
	PICTURE_DEF=$(PART_RESULTS)/9_report.def PICTURE_PNG=$(PART_RESULTS)/dar_part.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_init -exit flow/dar_part/picture.tcl > $(PART_RESULTS)/picture.log 2>&1
	@test -s $(PART_RESULTS)/dar_part.png || { tail -n 20 $(PART_RESULTS)/picture.log; exit 1; }

part: $(PART_RESULTS)/9_report.odb

FORCE:
.PHONY: part part-ci part-floorplan-check part-picture FORCE
