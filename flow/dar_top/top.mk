ifndef pnr_run
include tools/pnr.mk
endif

# TOP LEVEL
# The partition's views and GDS are made by the partition's own targets.
TOP_RESULTS ?= build/dar_top
TOP_NETLIST ?= build/synth/ihp/dar_top/netlist.v
TOP_PART_VIEWS ?= build/dar_part/views
TOP_PART_LEF ?= $(TOP_PART_VIEWS)/dar_part.lef
TOP_PART_LIBS ?= $(TOP_PART_VIEWS)/dar_part_slow.lib $(TOP_PART_VIEWS)/dar_part_typ.lib $(TOP_PART_VIEWS)/dar_part_fast.lib
TOP_PART_GDS ?= build/dar_part/final.gds
TOP_THREADS ?= 8
TOP_STAGES := 1_floorplan 2_scan 3_grid 4_place 5_cts 6_global_route 7_shift 8_route 8_eco 8_hold 8_setup 9_final
TOP_COMMON := flow/corners.tcl flow/dar_top/settings.tcl flow/dar_top/load.tcl constraints/dar_top.sdc constraints/clock_io.tcl \
    $(TOP_PART_LEF) $(TOP_PART_LIBS)
# The idle test's activity, simulated on the RTL, which placement and the
# repairs on global routes price.
TOP_POWER_TEST ?= build/power/idle_rtl.vcd
TOP_SCRIPTS_4_place := flow/dar_top/stitch.tcl $(TOP_POWER_TEST) $(PNR_POWER_HOOK)
TOP_SCRIPTS_6_global_route := flow/dar_top/pin_repair.tcl $(TOP_POWER_TEST) $(PNR_POWER_HOOK)
TOP_SCRIPTS_7_shift := flow/dar_top/pin_repair.tcl
TOP_SCRIPTS_8_eco := flow/dar_top/pin_repair.tcl
TOP_SCRIPTS_8_hold := flow/dar_top/pin_repair.tcl
TOP_SCRIPTS_8_setup := flow/dar_top/pin_repair.tcl
PYTHON_EXE ?= python3

TOP_ENV = RESULTS_DIR=$(TOP_RESULTS) NETLIST=$(TOP_NETLIST) PART_LEF=$(TOP_PART_LEF) PART_LIBS="$(TOP_PART_LIBS)" \
    POWER_TEST=$(TOP_POWER_TEST) POWER_HOOK=$(PNR_POWER_HOOK)

# STAGES
# As for the partition, a stage runs again only when the content of its
# inputs changes: the stage script, the common settings, constraints and
# partition views, the tool's version and the previous stage's database (the
# netlist and the pad table for the first stage).
define top_stage
$(TOP_RESULTS)/$(1).stamp: $(2) $(TOP_SCRIPTS_$(1)) $(TOP_COMMON) FORCE | $(TOP_RESULTS)
	@{ echo '$(PNR_VERSION)'; sha256sum flow/dar_top/$(1).tcl $(TOP_SCRIPTS_$(1)) $(TOP_COMMON) $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi

$(TOP_RESULTS)/$(1).odb: $(TOP_RESULTS)/$(1).stamp
	@echo "top $(1): running, log in $(TOP_RESULTS)/$(1).log"
	@start=$$$$(date +%s); \
	if $(TOP_ENV) $$(call pnr_run,flow/dar_top/$(1).tcl,$(TOP_RESULTS)/$(1).log); then \
	    echo "top $(1): done in $$$$(($$$$(date +%s) - start)) s"; \
	else \
	    tail -n 30 $(TOP_RESULTS)/$(1).log; rm -f $$@; exit 1; \
	fi
	@test -s $$@ || { echo "top $(1): no database written"; exit 1; }

top-$(1): $(TOP_RESULTS)/$(1).odb
.PHONY: top-$(1)
endef

TOP_INPUTS := $(TOP_NETLIST)__flow/dar_top/pad_order.csv \
    $(patsubst %,$(TOP_RESULTS)/%.odb,$(filter-out 9_final,$(TOP_STAGES)))
$(foreach index,1 2 3 4 5 6 7 8 9 10 11 12,$(eval $(call top_stage,$(word $(index),$(TOP_STAGES)),$(subst __, ,$(word $(index),$(TOP_INPUTS))))))

$(TOP_RESULTS)/%.odb: private PNR_THREADS = $(TOP_THREADS)

$(TOP_RESULTS):
	mkdir -p $@

FORCE:

# CORNER REPORTS
# Each corner is timed in a session of its own, as sign-off does, because a
# forwarded clock's latency mixes the corners of one session.
$(TOP_RESULTS)/reports/9_final_%.rpt: $(TOP_RESULTS)/9_final.odb flow/dar_top/corner_report.tcl
	$(TOP_ENV) CORNER=$* $(call pnr_run,flow/dar_top/corner_report.tcl,$(TOP_RESULTS)/corner_$*.log) \
	    || { tail -n 30 $(TOP_RESULTS)/corner_$*.log; exit 1; }

# CLOCK TREE REPORT
# Every clock cell of the top with its level, load and sinks, a summary by
# level and sink group, and the cells' power where both power runs have left
# their cell reports. The stage's database is taken as it is and not rebuilt.
TREE_STAGE ?= 9_final
POWER_DIR ?= build/power
TREE_REPORT = $(TOP_RESULTS)/reports/tree_$(TREE_STAGE)
TREE_CELLS = $(POWER_DIR)/idle_cells.rpt $(POWER_DIR)/workload_cells.rpt

top-tree-report:
	@test -s $(TOP_RESULTS)/$(TREE_STAGE).odb || { echo "tree report: no $(TOP_RESULTS)/$(TREE_STAGE).odb"; exit 1; }
	@mkdir -p $(TOP_RESULTS)/reports
	@rm -f $(TREE_REPORT).tsv $(TREE_REPORT)_summary.txt $(TREE_REPORT)_power.txt
	@start=$$(date +%s); \
	if TREE_STAGE=$(TREE_STAGE) $(TOP_ENV) $(call pnr_run,flow/dar_top/tree_report.tcl,$(TOP_RESULTS)/tree_$(TREE_STAGE).log); then \
	    echo "tree report $(TREE_STAGE): done in $$(($$(date +%s) - start)) s"; \
	else \
	    tail -n 30 $(TOP_RESULTS)/tree_$(TREE_STAGE).log; exit 1; \
	fi
	@test -s $(TREE_REPORT).tsv && test -s $(TREE_REPORT)_summary.txt || { echo "tree report: no report written"; exit 1; }
	@cat $(TREE_REPORT)_summary.txt
	@present=$(words $(wildcard $(TREE_CELLS))); \
	if [ $$present -eq 2 ]; then \
	    $(PYTHON_EXE) scripts/tree_power.py --tree $(TREE_REPORT).tsv --idle $(POWER_DIR)/idle_cells.rpt \
	        --workload $(POWER_DIR)/workload_cells.rpt > $(TREE_REPORT)_power.txt.new \
	        || { cat $(TREE_REPORT)_power.txt.new; rm -f $(TREE_REPORT)_power.txt.new; exit 1; }; \
	    mv $(TREE_REPORT)_power.txt.new $(TREE_REPORT)_power.txt; cat $(TREE_REPORT)_power.txt; \
	elif [ $$present -eq 0 ]; then \
	    echo "tree report: no cell power reports in $(POWER_DIR), power not reported"; \
	else \
	    echo "tree report: only one of $(TREE_CELLS) exists"; exit 1; \
	fi

.PHONY: top-tree-report

# GDS
# The router's DEF is streamed and merged with the layouts of the cells, pads,
# memories and partition by KLayout.
TOP_KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_CELL_LEFS = $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
    $(TOP_PLATFORM)/lef/bondpad_70x70.lef $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT_REF)/sg13g2_sram/lef/$(memory).lef) \
    $(TOP_PART_LEF)
TOP_GDS_INPUTS = $(TOP_KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(TOP_KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
    $(TOP_PLATFORM)/gds/bondpad_70x70.gds $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT_REF)/sg13g2_sram/gds/$(memory).gds) \
    $(TOP_PART_GDS)

$(TOP_RESULTS)/final.gds: $(TOP_RESULTS)/9_final.odb scripts/merge_gds.py $(TOP_GDS_INPUTS)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TOP_RESULTS)/final.def --top dar_top \
	    --tech-lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	    --layer-map $(TOP_PLATFORM)/sg13g2.map --out $@.new $(TOP_GDS_INPUTS) > $(TOP_RESULTS)/gds.log 2>&1 \
	    || { tail -n 30 $(TOP_RESULTS)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# FILL
# Density fill goes into the merged GDS alone, as shapes of the top cell. The
# log ends with the script's own estimate of each layer's density.
TOP_FILL_DIR ?= build/fill

$(TOP_RESULTS)/final_fill.gds: $(TOP_RESULTS)/final.gds flow/dar_top/fill.py
	mkdir -p $(TOP_FILL_DIR)
	$(PYTHON_EXE) flow/dar_top/fill.py $< --top dar_top --threads $(TOP_THREADS) --out $@.new \
	    --report $(TOP_FILL_DIR)/density.json > $(TOP_FILL_DIR)/fill.log 2>&1 \
	    || { tail -n 30 $(TOP_FILL_DIR)/fill.log; rm -f $@.new; exit 1; }
	mv $@.new $@

top-fill: $(TOP_RESULTS)/final_fill.gds

# PICTURES
# Drawn by OpenROAD itself offscreen, from the DEF of each stage.
$(TOP_RESULTS)/%.png: $(TOP_RESULTS)/%.odb flow/dar_top/picture.tcl
	$(TOP_ENV) PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/dar_top/picture.tcl \
	  > $(TOP_RESULTS)/$*_picture.log 2>&1 || { tail -n 30 $(TOP_RESULTS)/$*_picture.log; exit 1; }

top-floorplan: $(TOP_RESULTS)/3_grid.odb $(TOP_RESULTS)/3_grid.png
top-place: $(TOP_RESULTS)/4_place.odb $(TOP_RESULTS)/4_place.png
top-route: $(TOP_RESULTS)/8_route.odb
top-final: $(TOP_RESULTS)/final.gds $(TOP_RESULTS)/8_route.png \
    $(TOP_RESULTS)/reports/9_final_slow.rpt $(TOP_RESULTS)/reports/9_final_fast.rpt

# PAD ORDER
pad-order-doc:
	$(PYTHON_EXE) flow/dar_top/pad_order_doc.py --write doc/pad_order.rst

pad-order-check:
	$(PYTHON_EXE) flow/dar_top/pad_order_doc.py --check doc/pad_order.rst

.PHONY: top-floorplan top-place top-route top-final top-fill pad-order-doc pad-order-check
