# TOP LEVEL THROUGH PLACEMENT
# PNR_RUN is the command that runs one Tcl stage in the router, given by
# the make include in tools/.
TOP_RESULTS ?= build/dar_top
TOP_NETLIST ?= build/synth/ihp/dar_top/netlist.v
TOP_PART_LEF ?= build/dar_part/dar_part.lef
TOP_PART_LIB ?=
TOP_THREADS ?= 4

TOP_ENV = RESULTS_DIR=$(TOP_RESULTS) NETLIST=$(TOP_NETLIST) PART_LEF=$(TOP_PART_LEF) PART_LIB=$(TOP_PART_LIB)
TOP_SETTINGS = flow/dar_top/settings.tcl

define top_stage
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set"; exit 1; }
	mkdir -p $(TOP_RESULTS)/logs
	$(TOP_ENV) $(PNR_RUN) -threads $(TOP_THREADS) -exit flow/dar_top/$(1).tcl \
	  > $(TOP_RESULTS)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_RESULTS)/logs/$(1).log; exit 1; }
endef

$(TOP_RESULTS)/1_floorplan.odb: flow/dar_top/floorplan.tcl flow/dar_top/pad_order.csv $(TOP_SETTINGS) $(TOP_NETLIST) $(TOP_PART_LEF)
	$(call top_stage,floorplan)

$(TOP_RESULTS)/2_pdn.odb: flow/dar_top/pdn.tcl $(TOP_SETTINGS) $(TOP_RESULTS)/1_floorplan.odb
	$(call top_stage,pdn)

$(TOP_RESULTS)/3_place.odb: flow/dar_top/place.tcl $(TOP_SETTINGS) $(TOP_RESULTS)/2_pdn.odb
	$(call top_stage,place)

# PICTURES
# Drawn by OpenROAD itself offscreen, from the DEF of each stage.
$(TOP_RESULTS)/%.png: $(TOP_RESULTS)/%.odb flow/dar_top/picture.tcl
	$(TOP_ENV) PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/dar_top/picture.tcl \
	  > $(TOP_RESULTS)/logs/$*_picture.log 2>&1 || { tail -n 30 $(TOP_RESULTS)/logs/$*_picture.log; exit 1; }

top-floorplan: $(TOP_RESULTS)/2_pdn.odb $(TOP_RESULTS)/2_pdn.png
top-place: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.png

# PAD ORDER
pad-order-doc:
	python3 flow/dar_top/pad_order_doc.py --write doc/pad_order.rst

pad-order-check:
	python3 flow/dar_top/pad_order_doc.py --check doc/pad_order.rst

.PHONY: top-floorplan top-place pad-order-doc pad-order-check
