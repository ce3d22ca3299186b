# ==========================================================================
# Makefile: build, check and sign-off targets for vdec
# ==========================================================================

SHELL := /bin/bash

BUILD       := build
CONFIG      := signoff/vdec.toml
CONFIG_1200 := signoff/vdec_1200.toml
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Period of core_clk in ps at each speed grade, and the one that synthesis
# and the layout close against. That is the 1.2 GHz grade, and the 1.0 GHz
# grade signs off on the same layout. The stamp holds the value, so that a
# change of it redoes every stage.
PERIOD_1000  := 1000
PERIOD_1200  := 833
CORE_PERIOD  ?= $(PERIOD_1200)
PERIOD_STAMP := $(BUILD)/core_period.txt
export CORE_PERIOD

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vdec.v
SYNTH_STAMP   := $(SYNTH_DIR)/inputs.sha256
SYNTH_INPUTS  := design.json $(RTL_FILES) constraints/vdec_func.sdc tools/synth.tcl $(PERIOD_STAMP)

EQUIV_DIR := $(BUILD)/equiv

.PHONY: all synth bench sram-activity check-sram-gates floorplan place equiv early ci ci-checks FORCE
.DELETE_ON_ERROR:

all: views

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

# The stages run in this order, each from the one before:
#
#   synth      netlist at the slow corner      build/synth/vdec.v
#   floorplan  outline, macros, pins, grid     flow/flow.mk
#   place      scan, global placement          flow/flow.mk
#
# The layout flow defines floorplan and place, and may name the placed DEF
# and its last netlist for the checks below.
-include flow/flow.mk

PLACED_DEF    ?= $(BUILD)/pnr/placed.def
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAMP   := $(EQUIV_DIR)/inputs.sha256
EQUIV_INPUTS  := $(RTL_FILES) $(EQUIV_NETLIST) tools/equiv.sh tools/equiv.yaml

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# The stamp holds the sha256 of every input and is rewritten only when one
# of them differs, so its date moves only then.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(PERIOD_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(CORE_PERIOD) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_STAMP): $(PERIOD_STAMP) FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(EQUIV_STAMP): $(EQUIV_NETLIST) FORCE
	$(call content_stamp,$(EQUIV_INPUTS))

FORCE:

# --------------------------------------------------------------------------
# Tool commands and rules
# --------------------------------------------------------------------------

include tools/tools.mk
-include flow/signoff.mk

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

bench:
	scripts/run_bench.sh

# Read, write and idle cycles of each SRAM in the workload run
sram-activity:
	scripts/sram_activity.sh

# A clock edge at each SRAM in exactly its access cycles, and a gate held
# open seen by that check
check-sram-gates:
	BENCH_RUNNER=$(SIM_BENCH) scripts/check_sram_gates.sh

# The last netlist of the flow against the RTL, with scan held off
equiv: $(EQUIV_DIR)/pass

# Constraint checks on the placed DEF, or on the netlist before one exists,
# at both grades
early: $(SYNTH_NETLIST)
	@input=$(SYNTH_NETLIST); \
	if [ -f $(PLACED_DEF) ] && [ $(PLACED_DEF) -nt $(SYNTH_NETLIST) ]; then input=$(PLACED_DEF); fi; \
	status=0; \
	for config in $(CONFIG) $(CONFIG_1200); do \
	    name=$$(basename $$config .toml); \
	    echo "signoff run $$config --early $$input"; \
	    signoff run $$config --early $$input --out $(BUILD)/signoff/early_$$name || status=1; \
	done; \
	exit $$status

# Sign-off checks that need only the sources
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci-checks:
	signoff run $(CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# The layout flow adds its own floorplan and scan checks to CI_FLOW_CHECKS
# Every step runs, whatever the one before gave, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in ci-checks place equiv early check-sram-gates $(CI_FLOW_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step failed"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
