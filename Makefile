# ==========================================================================
# Makefile: build, check and sign-off targets of both blocks
# ==========================================================================

SHELL := /bin/bash

# Two blocks come from one RTL: vdec, with 256-word feature banks, and
# vdec_small, with 128-word ones. Each builds in a folder of its own, so
# that neither overwrites the other, and BLOCK names the one that the
# stage and check targets act on. signoff, ci and all run both.
BLOCKS := vdec vdec_small
BLOCK  ?= vdec
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK must be one of $(BLOCKS))
endif
export BLOCK

BUILD       := build/$(BLOCK)
DESIGN_FILE := $(if $(filter vdec_small,$(BLOCK)),design_small.json,design.json)
CONFIG      := signoff/$(BLOCK).toml
CONFIG_1200 := signoff/$(BLOCK)_1200.toml
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
MACROS      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')
export MACROS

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
SYNTH_NETLIST := $(SYNTH_DIR)/$(BLOCK).v
SYNTH_STAMP   := $(SYNTH_DIR)/inputs.sha256
SYNTH_INPUTS  := $(DESIGN_FILE) $(RTL_FILES) constraints/vdec_func.sdc tools/synth.tcl $(PERIOD_STAMP)

EQUIV_DIR := $(BUILD)/equiv

.PHONY: all synth bench sram-activity check-sram-gates check-bench-faults floorplan place equiv early ci block-ci ci-checks reference-rtl compare-bench compare-lef equiv-units equiv-units-faults FORCE
.DELETE_ON_ERROR:

all:
	@for block in $(BLOCKS); do $(MAKE) --no-print-directory BLOCK=$$block views || exit 1; done

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

# The stages run in this order, each from the one before:
#
#   synth      netlist at the slow corner      build/BLOCK/synth/BLOCK.v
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
	BENCH_BUILD_DIR=$(BUILD)/bench scripts/run_bench.sh

# Read, write and idle cycles of each SRAM in the workload run
sram-activity:
	scripts/sram_activity.sh $(BUILD)/bench/test_workload.sram

# A clock edge at each SRAM in exactly its access cycles, and a gate held
# open seen by that check
check-sram-gates:
	BENCH_RUNNER=$(SIM_BENCH) GATE_BUILD_DIR=$(BUILD)/sram_gates scripts/check_sram_gates.sh

# The bench as the sign-off command builds it, on the RTL and on copies
# with weight buffer 1's gate held open, with a SAT_COUNT read that
# includes its own cycle's increment and with a weight header of COUNT 0
# held while its buffer is full, each of which must fail it
check-bench-faults:
	FAULT_BUILD_DIR=$(BUILD)/bench_faults scripts/check_bench_faults.sh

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

# Release 3.0's RTL with the later fixes in tests/cases, against which the
# bench's logs and SRAM counts and the changed units are compared, and its
# LEF views by their recorded sums
REFERENCE_COMMIT := 9ca8c57
REFERENCE_DIR    := build/reference

reference-rtl:
	@rm -rf $(REFERENCE_DIR)
	@mkdir -p $(REFERENCE_DIR)
	git archive $(REFERENCE_COMMIT) rtl | tar -x -C $(REFERENCE_DIR)
	@for fix in tests/cases/release_3_0_*.patch; do patch -s -d $(REFERENCE_DIR) -p1 < $$fix || exit 1; done

compare-bench: reference-rtl
	scripts/compare_bench.sh $(BUILD)/bench_equal $(REFERENCE_DIR)/rtl

compare-lef: $(BUILD)/views/$(BLOCK).lef
	scripts/compare_lef.sh $< tests/cases/release_3_0_lef.sha256

# The two units changed in release 3.1 against release 3.0's, from reset,
# on the equivalence checker. Where it gives no answer, the formal miter of
# the two units stands in. The fault run takes a copy of the RTL whose
# prefetch registers refill a cycle late, which both must find.
UNITS_DIR := build/units

equiv-units:
	@mkdir -p $(UNITS_DIR)
	@for unit in vdec_result vdec_load; do \
	    (tools/unit_equiv.sh $(UNITS_DIR)/$$unit $$unit > $(UNITS_DIR)/$$unit.log 2>&1; echo $$? > $(UNITS_DIR)/$$unit.status) & \
	done; \
	wait
	@status=0; \
	for unit in vdec_result vdec_load; do \
	    result=$$(cat $(UNITS_DIR)/$$unit.status); \
	    tail -n 1 $(UNITS_DIR)/$$unit.log; \
	    if [ $$result -eq 2 ]; then \
	        scripts/unit_miter.sh $(UNITS_DIR)/$$unit-miter $$unit || status=1; \
	    elif [ $$result -ne 0 ]; then \
	        status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS    equiv_units: vdec_result and vdec_load equal to release 3.0, with its later fixes, from reset"; \
	else echo "FAIL    equiv_units: a changed unit is not shown equal to release 3.0"; fi; \
	exit $$status

equiv-units-faults:
	@rm -rf $(UNITS_DIR)/late_rtl
	@mkdir -p $(UNITS_DIR)
	@cp -r rtl $(UNITS_DIR)/late_rtl
	@patch -s -d $(UNITS_DIR)/late_rtl -p2 < tests/faults/late_refill.patch
	@status=0; \
	tools/unit_equiv.sh $(UNITS_DIR)/late vdec_result $(UNITS_DIR)/late_rtl > $(UNITS_DIR)/late.log 2>&1; result=$$?; \
	tail -n 1 $(UNITS_DIR)/late.log; \
	if [ $$result -ne 1 ]; then echo "FAIL    equiv_units_faults: the late refill was not found"; status=1; fi; \
	if MITER_CHECKS=64 scripts/unit_miter.sh $(UNITS_DIR)/late-miter vdec_result $(UNITS_DIR)/late_rtl; then \
	    echo "FAIL    equiv_units_faults: the miter proved the late refill equal"; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "PASS    equiv_units_faults: the checker found the late refill and the miter does not prove it"; \
	exit $$status

# Sign-off checks that need only the sources
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci-checks:
	signoff run $(CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# The layout flow adds its own floorplan and scan checks to CI_FLOW_CHECKS
# Every step runs, whatever the one before gave, and the last line counts
# them. ci runs the steps of both blocks.
block-ci:
	@passed=0; failed=0; \
	for step in ci-checks place equiv early check-sram-gates $(CI_FLOW_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $(BLOCK) $$step failed"; \
	    fi; \
	done; \
	echo "ci: $(BLOCK) $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci:
	@status=0; \
	for block in $(BLOCKS); do \
	    $(MAKE) --no-print-directory BLOCK=$$block block-ci || status=1; \
	done; \
	exit $$status
