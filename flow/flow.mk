include tools/pnr.mk

# PARTITION
PART_NETLIST ?= build/synth/ihp/dar_part/netlist.v
PART_RESULTS ?= build/dar_part
PART_COMMON := flow/corners.tcl flow/dar_part/settings.tcl flow/dar_part/load.tcl constraints/dar_part.sdc constraints/clock_io.tcl
PART_CONFIG ?= signoff/dar_part.toml
PICTURE_TOOL ?= openroad
PYTHON_EXE ?= python3

# Each stage with the stage whose database it starts from, and the scripts
# that it sources beside the common ones. The views are written from the
# final database, one session each.
PART_STAGES := 1_floorplan:netlist 2_macros:1_floorplan 3_pins:2_macros 4_scan:3_pins 5_grid:4_scan \
    6_place:5_grid 7_check:6_place 8_repair:7_check 9_report:8_repair 10_cts:8_repair \
    11_route:10_cts 12_detail:11_route 13_final:12_detail
PART_VIEWS := 14_lef:views/dar_part.lef 15_lib_slow:views/dar_part_slow.lib \
    15_lib_typ:views/dar_part_typ.lib 15_lib_fast:views/dar_part_fast.lib
PART_SOURCES_6_place := flow/dar_part/stitch.tcl flow/dar_part/scan_check.tcl
PART_SOURCES_10_cts := flow/dar_part/sram_clocks.tcl
PART_SOURCES_13_final := flow/dar_part/scan_check.tcl flow/dar_part/sram_clocks.tcl flow/dar_part/parasitics.tcl
PART_VIEW_SOURCES := flow/dar_part/timing_view.tcl flow/dar_part/parasitics.tcl
PART_SOURCES_15_lib_slow := $(PART_VIEW_SOURCES)
PART_SOURCES_15_lib_typ := $(PART_VIEW_SOURCES)
PART_SOURCES_15_lib_fast := $(PART_VIEW_SOURCES)

PART_ENV = RESULTS_DIR=$(PART_RESULTS) NETLIST=$(PART_NETLIST)

# STAGES
# A stage runs again only when the content of its inputs changes: its stamp
# holds their hashes and is rewritten only when they differ. The inputs are
# the stage script and the scripts it sources, the common settings and
# constraints, the tool's version and the database that the stage starts from
# (the netlist for the first stage). $(3) is the file that the stage writes.
define part_stage
$(PART_RESULTS)/$(1).stamp: $(2) FORCE | $(PART_RESULTS)
	@{ echo '$(PNR_VERSION)'; sha256sum flow/dar_part/$(1).tcl $(PART_COMMON) $(PART_SOURCES_$(1)) $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(3): $(PART_RESULTS)/$(1).stamp
	@echo "$(1): running, log in $(PART_RESULTS)/$(1).log"
	@start=$$$$(date +%s); \
	if $(PART_ENV) $$(call pnr_run,flow/dar_part/$(1).tcl,$(PART_RESULTS)/$(1).log); then \
	    echo "$(1): done in $$$$(($$$$(date +%s) - start)) s"; \
	else \
	    tail -n 30 $(PART_RESULTS)/$(1).log; rm -f $$@; exit 1; \
	fi
	@test -s $$@ || { echo "$(1): $(3) not written"; exit 1; }

part-$(1): $(3)
.PHONY: part-$(1)
endef

part_input = $(if $(filter netlist,$(1)),$(PART_NETLIST),$(PART_RESULTS)/$(1).odb)
$(foreach pair,$(PART_STAGES),$(eval $(call part_stage,$(word 1,$(subst :, ,$(pair))),$(call part_input,$(word 2,$(subst :, ,$(pair)))),$(PART_RESULTS)/$(word 1,$(subst :, ,$(pair))).odb)))
$(foreach pair,$(PART_VIEWS),$(eval $(call part_stage,$(word 1,$(subst :, ,$(pair))),$(PART_RESULTS)/13_final.odb,$(PART_RESULTS)/$(word 2,$(subst :, ,$(pair))))))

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

# GDS
# The final DEF is streamed with the layouts of the kit's cells and SRAMs.
# The bank's layout is the platform's copy, which differs from the kit's and
# is the one that the sign-off decks take.
PART_GDS_INPUTS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
    $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
PART_LEF_INPUTS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

$(PART_RESULTS)/final.gds: $(PART_RESULTS)/13_final.odb flow/dar_part/merge_gds.py
	$(PYTHON_EXE) flow/dar_part/merge_gds.py --def $(PART_RESULTS)/final.def --top dar_part \
	    $(addprefix --lef ,$(PART_LEF_INPUTS)) $(addprefix --gds ,$(PART_GDS_INPUTS)) \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --out $@.new > $(PART_RESULTS)/gds.log 2>&1 \
	    || { tail -n 20 $(PART_RESULTS)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

part-gds: $(PART_RESULTS)/final.gds
part-views: $(foreach pair,$(PART_VIEWS),$(PART_RESULTS)/$(word 2,$(subst :, ,$(pair))))

# FULL FLOW
# Routed database, DEF, netlist, GDS and the views for the top.
part-final: $(PART_RESULTS)/9_report.odb $(PART_RESULTS)/final.gds part-views

FORCE:
.PHONY: part part-ci part-floorplan-check part-picture part-gds part-views part-final FORCE
