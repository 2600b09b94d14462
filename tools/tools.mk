GATESYN ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_KITS := ihp sky130
SYNTH_DESIGNS := dar_part dar_top

# SOURCES
RTL_COMMON ?= rtl/dar_pkg.sv rtl/dar_sync.sv
RTL_dar_part ?= $(RTL_COMMON) $(sort $(wildcard rtl/part/*.sv)) rtl/dar_part.sv
RTL_dar_top ?= $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/dar_top.sv rtl/dar_part.sv
KIT_RTL_ihp ?= $(addprefix rtl/kit/ihp/,$(shell cat rtl/kit/ihp/rtl.f))
KIT_RTL_sky130 ?= $(addprefix rtl/kit/sky130/,$(shell cat rtl/kit/sky130/rtl.f))
SDC_dar_part ?= constraints/dar_part.sdc
SDC_dar_top ?= constraints/dar_top.sdc

# SYNTHESIS
# One netlist per kit and design, in build/synth/KIT/DESIGN. The top reads
# the partition as a black box.
define synth_rule
build/synth/$(1)/$(2)/netlist.v: tools/synth.tcl $$(RTL_$(2)) $$(KIT_RTL_$(1)) $$(SDC_$(2)) constraints/clock_io.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	printf '%s\n' $$(RTL_$(2)) $$(KIT_RTL_$(1)) > $$(@D)/sources.f
	KIT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) TMPDIR=/tmp \
	  $(GATESYN) tools/synth.tcl $(1) $(2) $$(@D) $$(SDC_$(2)) $$(@D)/sources.f \
	  > $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; rm -f $$@; exit 1; }
	sed -n '/^=== $(2) ===$$$$/,/used for sequential/p' $$(@D)/synth.log > $$(@D)/cells.rpt
	grep -q 'used for sequential' $$(@D)/cells.rpt || { echo "no cell report in $$(@D)/synth.log"; rm -f $$@; exit 1; }

synth-$(1)-$(2): build/synth/$(1)/$(2)/netlist.v
endef

$(foreach kit,$(SYNTH_KITS),$(foreach design,$(SYNTH_DESIGNS),$(eval $(call synth_rule,$(kit),$(design)))))

synth-ihp: synth-ihp-dar_part synth-ihp-dar_top
synth-sky130: synth-sky130-dar_part synth-sky130-dar_top
synth: synth-ihp synth-sky130

.PHONY: synth synth-ihp synth-sky130 $(foreach kit,$(SYNTH_KITS),$(addprefix synth-$(kit)-,$(SYNTH_DESIGNS)))

# TOOL CHECK
# Continuous integration calls this before anything else, so that a missing
# tool stops the run with its name rather than halfway through a flow.
TOOLS_NEEDED := $(GATESYN) laypnr eqcheck poppy

tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	done

.PHONY: tools-check

# UNIT SIZES
# Each unit of the top synthesized alone, for the plan's size table. The
# flat netlist's count less the units and the pads is what synthesis adds
# between the units (buffers, mostly).
TOP_UNITS := dar_ctrl dar_detect dar_capture dar_bcast dar_symq dar_clkrst

build/synth/units/%.log: tools/unit_size.tcl $(RTL_dar_top) $(KIT_RTL_ihp)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_dar_top) $(KIT_RTL_ihp) > $(@D)/$*.f
	SYNTH_THREADS=$(SYNTH_THREADS) TMPDIR=/tmp $(GATESYN) tools/unit_size.tcl $* $(@D) $(@D)/$*.f > $@.new 2>&1 \
	    || { tail -n 30 $@.new; exit 1; }
	mv $@.new $@

unit-sizes: $(TOP_UNITS:%=build/synth/units/%.log) build/synth/ihp/dar_top/netlist.v
	@for unit in $(TOP_UNITS); do \
	    count=$$(sed -n "/^=== $$unit ===$$/,/cells$$/p" build/synth/units/$$unit.log | awk '/ cells$$/ {print $$1}'); \
	    test -n "$$count" || { echo "unit-sizes: no cell count for $$unit"; exit 1; }; \
	    printf '%-12s %6d\n' $$unit $$count; \
	done

.PHONY: unit-sizes
