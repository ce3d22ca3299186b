# ==========================================================================
# signoff.mk: sign-off run and the project's own checks
# ==========================================================================

OWN_DIR       := $(BUILD)/signoff/own
OWN_MISSES    := $(OWN_DIR)/misses
CHECK_THREADS ?= 4
SIGNOFF       ?= signoff

# The floorplan that the utilization target binds holds the scan flip-flops.
SCAN_FLOORPLAN = $(PNR_DIR)/$(if $(SCAN_SWAP_SCRIPT),2_scan_swap,1_floorplan).odb

# One layout check in its own session: key, script, environment
define layout_check
	@scripts/record_check.sh $(1) $(OWN_DIR)/$(1).log \
	    env THREADS=$(CHECK_THREADS) $(3) $(PNR) -exit -no_init -threads $(CHECK_THREADS) $(2) || echo $(1) >> $(OWN_MISSES)
endef

# One simulation check: key, script, environment
define simulation_check
	@scripts/record_check.sh $(1) $(OWN_DIR)/$(1).log env $(3) $(2) || echo $(1) >> $(OWN_MISSES)
endef

# Both grades sign off the same layout.
SIGNOFF_CONFIGS ?= $(CONFIG) $(CONFIG_1200)

.PHONY: signoff block-signoff

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Every check of a block runs, whatever the one before gave. Each miss of
# an own check is listed, and the target fails on any miss and on any
# verdict of the sign-off command but SIGNOFF PASS. signoff runs both
# blocks, and beside them the equivalence of the units that release 3.1
# changed, whose rows go to the pending list at the end.
signoff:
	@status=0; \
	mkdir -p build/units; \
	rm -f build/units/pending; \
	(PENDING_FILE=build/units/pending MITER_JOBS=5 scripts/record_check.sh equiv_units build/units/equiv_units.log \
	     $(MAKE) --no-print-directory equiv-units; \
	 PENDING_FILE=build/units/pending scripts/record_check.sh equiv_units_faults build/units/equiv_units_faults.log \
	     $(MAKE) --no-print-directory equiv-units-faults) > build/units/verdicts.log 2>&1 & units=$$!; \
	for block in $(BLOCKS); do \
	    $(MAKE) --no-print-directory BLOCK=$$block block-signoff || status=1; \
	done; \
	wait $$units; \
	cat build/units/verdicts.log; \
	if [ -s build/units/pending ]; then cat build/units/pending >> signoff/pending; status=1; fi; \
	grep -q "^FAIL" build/units/verdicts.log && status=1; \
	exit $$status

block-signoff: final gds views
	@rm -rf $(OWN_DIR)
	@mkdir -p $(OWN_DIR)
	@touch $(OWN_MISSES)

	@echo "own checks, logs in $(OWN_DIR)"
	$(call layout_check,fanout,scripts/check_fanout.tcl,CHECK_LAYOUT=$(FINAL_STAGE).odb)
	$(call layout_check,stage_spread,scripts/check_stage_spread.tcl,CORE_PERIOD=$(PERIOD_1000) CHECK_STAGE=routed CHECK_LAYOUT=$(FINAL_STAGE).odb CHECK_SPEF=$(PNR_DIR)/final_slow.spef)
	$(call layout_check,stage_spread_1200,scripts/check_stage_spread.tcl,CORE_PERIOD=$(PERIOD_1200) CHECK_KEY=stage_spread_1200 CHECK_STAGE=routed CHECK_LAYOUT=$(FINAL_STAGE).odb CHECK_SPEF=$(PNR_DIR)/final_slow.spef)
	$(call layout_check,vt_share,scripts/check_vt_share.tcl,CHECK_LAYOUT=$(FINAL_STAGE).odb)
	$(call layout_check,utilization,scripts/check_utilization.tcl,CHECK_STAGE=floorplan CHECK_LAYOUT=$(SCAN_FLOORPLAN))
	$(call layout_check,spare_cells,scripts/report_spare_cells.tcl,CHECK_LAYOUT=$(FINAL_STAGE).odb)
	$(call simulation_check,spare_faults,scripts/check_spare_faults.sh $(FINAL_STAGE).odb $(OWN_DIR)/spare_faults,PNR=$(PNR) THREADS=$(CHECK_THREADS))
	$(call simulation_check,latency,scripts/check_latency.sh,LATENCY_BUILD_DIR=$(OWN_DIR)/latency)
	$(call simulation_check,sram_gates,scripts/check_sram_gates.sh,BENCH_RUNNER=$(SIM_BENCH) GATE_BUILD_DIR=$(OWN_DIR)/sram_gates)
	$(call simulation_check,bench_faults,scripts/check_bench_faults.sh,FAULT_BUILD_DIR=$(OWN_DIR)/bench_faults BENCH_THREADS=$(CHECK_THREADS))
	$(call simulation_check,scan_shift,tools/scan_shift.sh,SCAN_NETLIST=$(PNR_DIR)/final.v SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt SCAN_BUILD_DIR=$(OWN_DIR)/scan_shift)
	$(call simulation_check,reset_xcheck,tools/reset_xcheck.sh,XCHECK_BUILD_DIR=$(OWN_DIR)/reset_xcheck)
	@scripts/record_check.sh views $(OWN_DIR)/views.log $(MAKE) --no-print-directory check-views || echo views >> $(OWN_MISSES)
	@scripts/record_check.sh views_1200 $(OWN_DIR)/views_1200.log $(MAKE) --no-print-directory check-views-1200 || echo views_1200 >> $(OWN_MISSES)
	@scripts/record_check.sh outline $(OWN_DIR)/outline.log $(MAKE) --no-print-directory check-outline || echo outline >> $(OWN_MISSES)
	@scripts/record_check.sh outline_faults $(OWN_DIR)/outline_faults.log $(MAKE) --no-print-directory check-outline-faults || echo outline_faults >> $(OWN_MISSES)
	@scripts/record_check.sh bench_equal $(OWN_DIR)/bench_equal.log $(MAKE) --no-print-directory compare-bench || echo bench_equal >> $(OWN_MISSES)
	@scripts/record_check.sh lef_equal $(OWN_DIR)/lef_equal.log $(MAKE) --no-print-directory compare-lef || echo lef_equal >> $(OWN_MISSES)

# Figures that are reported only
	@CHECK_NETLIST=$(SYNTH_NETLIST) $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/check_fanout.tcl \
	    > $(OWN_DIR)/fanout_synthesis.log 2>&1 || echo fanout_synthesis >> $(OWN_MISSES)
	@grep -h "^INFO" $(OWN_DIR)/fanout_synthesis.log || true
	@CHECK_STAGE=routed CHECK_LAYOUT=$(FINAL_STAGE).odb $(PNR) -exit -no_init -threads $(CHECK_THREADS) \
	    scripts/check_utilization.tcl > $(OWN_DIR)/utilization_routed.log 2>&1 || echo utilization_routed >> $(OWN_MISSES)
	@grep -h "^INFO" $(OWN_DIR)/utilization_routed.log || true

	@for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    echo "signoff run $$config"; \
	    $(SIGNOFF) run $$config --out $(BUILD)/signoff/$$name $(SIGNOFF_ARGS) 2>&1 | tee $(OWN_DIR)/signoff_$$name.log; \
	    grep -q "^SIGNOFF PASS" $(OWN_DIR)/signoff_$$name.log || echo signoff_$$name >> $(OWN_MISSES); \
	done

# The flow's extraction against the sign-off command's at the hold-critical
# ends, which sets the margin of the ECO stage; reported only
	@CHECK_LAYOUT=$(FINAL_STAGE).odb FLOW_SPEF=$(PNR_DIR)/final_fast.spef SIGNOFF_SPEF=$(BUILD)/signoff/$(BLOCK)/parasitics/FF.spef \
	    $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/report_hold_extraction.tcl \
	    > $(OWN_DIR)/hold_extraction.log 2>&1 || echo hold_extraction >> $(OWN_MISSES)
	@grep -h "^INFO" $(OWN_DIR)/hold_extraction.log || true

# Clock tree cells, leakage and insertion at each corner, one session a
# corner on the sign-off command's parasitics; reported only
	@for run in slow:SS:$(PERIOD_1000) slow:SS:$(PERIOD_1200) typical:TT:$(PERIOD_1000) fast:FF:$(PERIOD_1000); do \
	    IFS=: read -r corner tag period <<< "$$run"; \
	    CORE_PERIOD=$$period CHECK_CORNER=$$corner CHECK_LAYOUT=$(FINAL_STAGE).odb \
	    CHECK_SPEF=$(BUILD)/signoff/$(BLOCK)/parasitics/$$tag.spef REPORT_FILE=$(OWN_DIR)/clock_tree_$${corner}_$$period.rpt \
	    $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/report_clock_tree.tcl \
	    > $(OWN_DIR)/clock_tree_$${corner}_$$period.log 2>&1 || echo clock_tree_$${corner}_$$period >> $(OWN_MISSES); \
	    grep -h "^INFO" $(OWN_DIR)/clock_tree_$${corner}_$$period.log || true; \
	done

# Slack and clock arrival of the stream port groups at each grade, on the
# sign-off command's parasitics; reported only
	@for grade in :$(PERIOD_1000) _1200:$(PERIOD_1200); do \
	    IFS=: read -r suffix period <<< "$$grade"; \
	    CORE_PERIOD=$$period CHECK_LAYOUT=$(FINAL_STAGE).odb CHECK_SPEF_DIR=$(BUILD)/signoff/$(BLOCK)$$suffix/parasitics \
	    REPORT_FILE=$(OWN_DIR)/stream_ports_$$period.rpt THREADS=$(CHECK_THREADS) \
	    $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/report_stream_ports.tcl \
	    > $(OWN_DIR)/stream_ports_$$period.log 2>&1 || echo stream_ports_$$period >> $(OWN_MISSES); \
	    grep -h "^slack" $(OWN_DIR)/stream_ports_$$period.rpt || true; \
	done

# Clock window of each stream port register group at both grades, from
# those reports (Triglyph-VDEC Design Specification, section 21.5); a miss
# where a report does not parse or a window is empty
	@python3 scripts/port_windows.py $(OWN_DIR)/stream_ports_$(PERIOD_1200).rpt $(OWN_DIR)/stream_ports_$(PERIOD_1000).rpt \
	    > $(OWN_DIR)/port_windows.log 2>&1 || echo port_windows >> $(OWN_MISSES)
	@cat $(OWN_DIR)/port_windows.log

# SLVT cells by unit and stage on the routed layout, each classed by a
# what-if swap to LVT; reported only
	@$(MAKE) --no-print-directory slvt-report > $(OWN_DIR)/slvt.log 2>&1 || echo slvt >> $(OWN_MISSES)
	@grep -h "^slvt_summary\|^slvt_joint" $(OWN_DIR)/slvt.log || true

	@if [ -s $(OWN_MISSES) ]; then echo "Sign-off misses: $$(tr '\n' ' ' < $(OWN_MISSES))"; exit 1; fi
	@echo "Sign-off passed"

# --------------------------------------------------------------------------
# SLVT cells by unit and stage
# --------------------------------------------------------------------------

# Each SLVT cell of a layout is swapped to LVT in a timing session, the
# worst slack through it read against its path's target, and swapped back
# (scripts/report_slvt.tcl), in four slices side by side. The layout and
# its slow-corner parasitics may be named; without parasitics the cells are
# timed on placement estimates. The cells so classed free then go to LVT
# together, and those on paths that then miss go back, so that the rest are
# free together (scripts/slvt_joint.tcl).
SLVT_DIR    := $(BUILD)/slvt
SLVT_LAYOUT ?= $(FINAL_STAGE).odb
SLVT_SPEF   ?= $(PNR_DIR)/final_slow.spef

.PHONY: slvt-report
slvt-report:
	@mkdir -p $(SLVT_DIR)
	@rm -f $(SLVT_DIR)/slice_*
	@pids=""; for k in 1 2 3 4; do \
	    CHECK_LAYOUT=$(SLVT_LAYOUT) CHECK_SPEF=$(SLVT_SPEF) SLICE=$$k/4 REPORT_FILE=$(SLVT_DIR)/slice_$$k.tsv THREADS=2 \
	    $(PNR) -exit -no_init -threads 2 scripts/report_slvt.tcl > $(SLVT_DIR)/slice_$$k.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 3 $(SLVT_DIR)/slice_*.log; exit 1; fi
	python3 scripts/summarize_slvt.py $(SLVT_DIR)/slice_*.tsv \
	    --total $$(sed -n 's/^slvt_report: [0-9]* of \([0-9]*\) SLVT.*/\1/p' $(SLVT_DIR)/slice_1.log)
	CHECK_LAYOUT=$(SLVT_LAYOUT) CHECK_SPEF=$(SLVT_SPEF) JOINT_ROWS="$$(echo $(SLVT_DIR)/slice_*.tsv)" \
	    REPORT_FILE=$(SLVT_DIR)/joint_restored.txt THREADS=4 \
	    $(PNR) -exit -no_init -threads 4 scripts/report_slvt.tcl > $(SLVT_DIR)/joint.log 2>&1 \
	    || (tail -n 5 $(SLVT_DIR)/joint.log; exit 1)
	@grep -h "^slvt_joint" $(SLVT_DIR)/joint.log
