# PLACE AND ROUTE TOOL
LAYPNR ?= laypnr
PNR_THREADS ?= 4
PNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null | head -n 1)

# $(call pnr_run,SCRIPT,LOG) runs one stage script in a fresh session.
pnr_run = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Script that has the session's later steps price the idle test's power.
PNR_POWER_HOOK := tools/pnr_power.tcl
