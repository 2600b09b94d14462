SHELL := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/dar_top/top.mk
include tools/equiv.mk
include tools/sim.mk
include tools/flat.mk
include tools/power.mk
include flow/handoff.mk
-include model/murphi/model.mk

# TESTBENCH AND RTL CHECKS
# Each sign-off run gets its own folder, since a run empties the one it writes.
CI_CHECKS ?= lock,design,bench,coverage,mutants

bench-part:
	signoff run signoff/dar_part.toml --only $(CI_CHECKS) --out build/ci/dar_part

bench-top:
	signoff run signoff/dar_top.toml --only $(CI_CHECKS) --out build/ci/dar_top

bench: bench-part bench-top

# PORT COMPARISON
# Both kits are synthesized from the same tree before the flop counts are compared.
compare: synth
	$(PYTHON) scripts/port_compare.py dar_part
	$(PYTHON) scripts/port_compare.py dar_top

# EARLY SIGN-OFF
# The partition is judged on its placed DEF, the top on its synthesized netlist.
early-part: part-floorplan-check
	signoff run signoff/dar_part.toml --early build/dar_part/6_place.def --out build/ci/early_dar_part

early-top: build/synth/ihp/dar_top/netlist.v
	signoff run signoff/dar_top.toml --early build/synth/ihp/dar_top/netlist.v --out build/ci/early_dar_top

# CONTINUOUS INTEGRATION
ci: bench unit-part unit-part-cases unit-detect unit-detect-lockstep unit-ctrl unit-datapath early-part equiv-part early-top pad-order-check

.PHONY: detect-reference bench bench-part bench-top compare early-part early-top ci

# SIGN-OFF
# Every level from a clean checkout to GDS, then the project's own checks,
# then the sign-off command on the partition (whose whole run the top's
# levels check reads) and on the top. The own checks come first because the
# sign-off runs plant faults in copies of their results. Each step runs even
# when an earlier check fails, and the target fails at the end if any did.
OWN_CHECKS := compare unit-part unit-part-cases unit-part-netlist unit-detect unit-detect-lockstep reset-check reset-check-netlist scan-check flat-timing \
    power-check power-other-idle ir-check pad-order-check part-floorplan-check top-supply-drc

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures. A release run cannot write the record.
SIGNOFF_ARGS ?=

signoff: part-final top-final top-fill
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	signoff run signoff/dar_part.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/dar_top.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

.PHONY: signoff

# RELEASE
# The whole sign-off with the sign-off command's release bars, which compare
# the figures with runs/signoff.csv, then the hand-off package from the same
# build. The package is built even when a check failed, and the target fails
# at the end.
release:
	status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

.PHONY: release

# DETECTOR REFERENCE
# The lockstep run compares the detector with that of release 1.1, kept as
# tests/unit/dar_detect_ref.sv and written from the release's commit here.
DETECT_REF_COMMIT := da330cb

detect-reference:
	git show $(DETECT_REF_COMMIT):rtl/top/dar_detect.sv \
	    | sed -e '1s|^//.*|// Arrival detector of release 1.1 ($(DETECT_REF_COMMIT)), the lockstep reference, written by make detect-reference.|' \
	        -e 's/^module dar_detect$$/module dar_detect_ref/' > tests/unit/dar_detect_ref.sv.new
	grep -q '^module dar_detect_ref$$' tests/unit/dar_detect_ref.sv.new
	mv tests/unit/dar_detect_ref.sv.new tests/unit/dar_detect_ref.sv

# CELL COUNT
# Standard cells of the top and of each partition copy, synthesized and as
# placed in the final layouts.
cell-count:
	$(PYTHON) scripts/cell_count.py --top build/synth/ihp/dar_top/netlist.v build/dar_top/final.v \
	    --part build/synth/ihp/dar_part/netlist.v build/dar_part/final.v

.PHONY: cell-count

# DRC MARKERS IN BLACK BOXES
# The top's sign-off DRC leaves markers inside partitions and pads uncounted.
# Clips around them are checked again with the kit's deck, on the view that
# the DRC read and on the merged GDS. Status 3 means markers were found.
TOP_DRC := build/signoff/dar_top/drc
MARKER_RUNS := view-metal2:checked.gds:metal2 merged-metal2:merged:metal2 \
    planted-metal2:merged:metal2-planted view-pad:checked.gds:pad merged-pad:merged:pad

top-drc-markers:
	mkdir -p build/drc_markers
	for run in $(MARKER_RUNS); do \
	    name=$${run%%:*}; source=$$(echo $$run | cut -d: -f2); kind=$$(echo $$run | cut -d: -f3); \
	    gds=$(TOP_DRC)/checked.gds; [ $$source = merged ] && gds=build/dar_top/final_fill.gds; \
	    case $$kind in \
	        metal2) options="--rules M2\..*" ;; \
	        metal2-planted) options="--rules M2\..* --plant" ;; \
	        pad) options="--rules Pad\.fR_.* --size 150 --margin 20" ;; \
	    esac; \
	    $(PYTHON) scripts/drc_clips.py --gds $$gds --top dar_top --markers $(TOP_DRC)/back.lyrdb $$options \
	        --work build/drc_markers/$$name --threads 2 > build/drc_markers/$$name.txt; \
	    status=$$?; echo "$$name: status $$status"; tail -n 1 build/drc_markers/$$name.txt; \
	    [ $$status = 0 ] || [ $$status = 3 ] || exit 1; \
	done

.PHONY: top-drc-markers

# EXTRA RULES AROUND THE CORE SUPPLY PADS
# A release run of the top leaves the kit's extra rules out. Its extra deck
# runs here, flat, on squares of 400 um around each core supply pad, which
# hold the pad's stub to the ring, cut from the merged and filled GDS. A
# marker counts unless the kit's cells make it alone, as placed
# (scripts/drc_tiles.py). The planted run adds a square of TopMetal2 over the
# kit's width limit for metal without slits in the first square, and must
# find it (status 3). The sign-off's DRC outside a release checks the whole
# die with the extra rules.
SUPPLY_DRC_RUNS := extra:0: extra-planted:3:--plant,--areas,1

top-supply-drc:
	mkdir -p build/supply_drc
	for run in $(SUPPLY_DRC_RUNS); do \
	    name=$$(echo $$run | cut -d: -f1); expected=$$(echo $$run | cut -d: -f2); \
	    options=$$(echo $$run | cut -d: -f3 | tr , ' '); \
	    $(PYTHON) scripts/drc_tiles.py --gds build/dar_top/final_fill.gds --top dar_top --deck extra \
	        --around build/dar_top/final.def --masters sg13g2_IOPadVdd sg13g2_IOPadVss --reach 200 --tile 400 \
	        --jobs 6 --threads 1 $$options --work build/supply_drc/$$name > build/supply_drc/$$name.txt; \
	    status=$$?; echo "$$name: status $$status, expected $$expected"; tail -n 3 build/supply_drc/$$name.txt; \
	    [ $$status = $$expected ] || exit 1; \
	done

.PHONY: top-supply-drc

# DOCUMENT PICTURES
# The layout pictures in doc/images are the flows' own, scaled down.
doc-pictures: part-picture $(TOP_RESULTS)/8_route.png
	convert build/dar_part/dar_part.png -resize 640x -colors 256 doc/images/dar_part.png
	convert $(TOP_RESULTS)/8_route.png -resize 800x -colors 256 doc/images/dar_top.png

.PHONY: doc-pictures
