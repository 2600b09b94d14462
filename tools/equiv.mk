EQCHECK ?= eqcheck
PYTHON ?= python3
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900
EQUIV_DIR ?= build/equiv

# INPUTS
# The placed netlist is that of the last stage that part-ci builds. The
# reference is read from the same sources as the synthesis, and the hints come
# from the synthesis run that the flow placed.
EQUIV_PART_STAGE ?= 7_check
EQUIV_PART_NETLIST ?= $(PART_RESULTS)/$(EQUIV_PART_STAGE).v
EQUIV_SYNTH_NETLIST ?= $(PART_NETLIST)
EQUIV_HINTS ?= $(dir $(PART_NETLIST))hints
EQUIV_SOURCES = $(RTL_dar_part) $(KIT_RTL_ihp)

EQUIV_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(EQUIV_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(EQUIV_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(EQUIV_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# PLACED NETLIST
$(PART_RESULTS)/%.v: $(PART_RESULTS)/%.odb flow/dar_part/netlist.tcl
	NETLIST_STAGE=$* $(PART_ENV) $(call pnr_run,flow/dar_part/netlist.tcl,$(PART_RESULTS)/$*_netlist.log) \
	    || { tail -n 20 $(PART_RESULTS)/$*_netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$*: no netlist written"; exit 1; }

# JOB
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with every input in in/. The scan
# outputs are taken off both sides, because the RTL ties them low and the
# netlist drives them from its chains.
# $(call equiv_job,FILE,CONTROL_RULE)
define equiv_job
	printf '%s\n' \
	    'input_paths:' \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'dar_part'" \
	    "verilog_design2_top: 'dar_part'" \
	    'liberty_files:' \
	    $(foreach lib,$(realpath $(EQUIV_LIBS)),"  - '$(lib)'") \
	    'mode: replace' \
	    'golden_x: free' \
	    'coarse_cells: true' \
	    "clock: ['clk']" \
	    'clock_gates: as_enables' \
	    'constants: {scan_en: 0, test_mode: 0}' \
	    'control_rule: $(2)' \
	    "hints: ['in/hints']" \
	    'threads: $(EQUIV_THREADS)' \
	    'budget_wall_s: $(EQUIV_BUDGET_S)' \
	    'budget_rss_gb: 8' \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)
endef

# $(call equiv_rule,NAME,NETLIST,CONTROL_RULE) proves NETLIST equal to the RTL
# in $(EQUIV_DIR)/dar_part_NAME, and leaves the file pass there only on exit 0.
define equiv_rule
$(EQUIV_DIR)/dar_part_$(1)/pass: $(2) $(EQUIV_SOURCES) $(PART_NETLIST) tools/equiv.mk tools/equiv_ports.py
	@$(foreach lib,$(EQUIV_LIBS),test -f $(lib) || { echo "dar_part_$(1): no library $(lib)"; exit 1; };)
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "dar_part_$(1): no hints in $(EQUIV_HINTS)"; exit 1; }
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(GATESYN) ref --top dar_part $$(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $$(@D)/in/findings.txt -o $$(@D)/in/ref.v $(EQUIV_SOURCES) \
	    > $$(@D)/ref.log 2>&1 || { tail -n 20 $$(@D)/ref.log; exit 1; }
	$(PYTHON) tools/equiv_ports.py $(2) $$(@D)/in/net.v dar_part scan_out
	cp -r $(EQUIV_HINTS) $$(@D)/in/hints
	$$(call equiv_job,$$(@D)/job.yaml,$(3))
	@cd "$$$$(realpath $$(@D))" || exit 1; start=$$$$(date +%s); status=0; \
	timeout $$$$(($(EQUIV_BUDGET_S) + 120)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$$$?; \
	grep -h 'Verdict:' eqcheck.out; \
	echo "dar_part_$(1): exit $$$$status in $$$$(($$$$(date +%s) - start)) s, log in $$(@D)/eqcheck.out"; \
	if [ $$$$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then \
	    tail -n 20 eqcheck.out; exit 1; \
	fi
	touch $$@
endef

# CHECKS
# The lockup latches of the scan chains have no partner in the RTL, and the
# control rule refuses them. The placed netlist is therefore checked without
# the rule, so glitches on clocks and resets are looked for in the synthesized
# netlist only.
$(eval $(call equiv_rule,placed,$(EQUIV_PART_NETLIST),off))
$(eval $(call equiv_rule,synth,$(EQUIV_SYNTH_NETLIST),on))

equiv-part: $(EQUIV_DIR)/dar_part_placed/pass
equiv-part-synth: $(EQUIV_DIR)/dar_part_synth/pass

.PHONY: equiv-part equiv-part-synth
