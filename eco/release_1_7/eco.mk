# ==========================================================================
# eco.mk: overrun flag ECO on the release 1.6 layout
# ==========================================================================

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCH     := eco/irq_overrun.patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/vdec.v
ECO_PNR_DIR   := $(ECO_DIR)/pnr
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CONFIGS   := signoff/vdec_eco.toml signoff/vdec_eco_1200.toml
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# The layout tool's own commands of the ECO
ECO_SETTINGS := tools/eco_settings.tcl

ECO_CHANGE := $(ECO_PNR_DIR)/9_overrun
ECO_FINAL  := $(ECO_PNR_DIR)/10_final
ECO_FILES  := $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final_slow.spef $(ECO_PNR_DIR)/final_fast.spef

.PHONY: eco-copy eco-synth eco eco-views eco-bench

eco-copy:  $(ECO_SRC)/design.json
eco-synth: $(ECO_NETLIST)
eco:       $(ECO_FINAL).odb $(ECO_FILES) $(ECO_PNR_DIR)/final.gds
eco-views: $(addprefix $(ECO_VIEWS_DIR)/vdec,.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef \
               _func.sdc _shift.sdc _1200_func.sdc _1200_shift.sdc)

# --------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# --------------------------------------------------------------------------

ECO_COPY_INPUTS := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) tests/bench.list $(ECO_PATCH) eco/copy_design.sh

$(ECO_DIR)/copy.sha256: FORCE
	$(call content_stamp,$(ECO_COPY_INPUTS))

$(ECO_SRC)/design.json: $(ECO_DIR)/copy.sha256
	eco/copy_design.sh $(ECO_SRC) $(ECO_PATCH)

# The bench of the copy at both grades
eco-bench: $(ECO_SRC)/design.json
	BENCH_RTL_DIR=$(ECO_SRC)/rtl BENCH_TB_DIR=$(ECO_SRC)/tb BENCH_LIST=$(ECO_SRC)/tests/bench.list \
	    BENCH_BUILD_DIR=$(ECO_DIR)/bench scripts/run_bench.sh
	PERIOD_NS=0.833 BENCH_RTL_DIR=$(ECO_SRC)/rtl BENCH_TB_DIR=$(ECO_SRC)/tb BENCH_LIST=$(ECO_SRC)/tests/bench.list \
	    BENCH_BUILD_DIR=$(ECO_DIR)/bench_1200 scripts/run_bench.sh

# The SRAM gate check on the copy, which the sign-off fault run plants a
# gate held open in
.PHONY: check-eco-sram-gates
check-eco-sram-gates: $(ECO_SRC)/design.json
	BENCH_RUNNER=$(SIM_BENCH) GATE_RTL_DIR=$(ECO_SRC)/rtl BENCH_TB_DIR=$(ECO_SRC)/tb GATE_BUILD_DIR=$(ECO_DIR)/sram_gates \
	    scripts/check_sram_gates.sh

# Sign-off checks of both ECO configurations that need only the sources
ECO_CI_CHECKS ?= lock,design,bench,mutants

# Both configurations run side by side, each with its own log, which is
# printed once both have ended.
.PHONY: ci-eco
ci-eco: $(ECO_SRC)/design.json
	@mkdir -p $(BUILD)/signoff; \
	for config in $(ECO_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    (signoff run $$config --only $(ECO_CI_CHECKS) --out $(BUILD)/signoff/ci_$$name \
	        > $(BUILD)/signoff/ci_$$name.log 2>&1; echo $$? > $(BUILD)/signoff/ci_$$name.status) & \
	done; \
	wait; \
	status=0; \
	for config in $(ECO_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    cat $(BUILD)/signoff/ci_$$name.log; \
	    [ "$$(cat $(BUILD)/signoff/ci_$$name.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

# One ECO stage: output, input database, script, extra inputs, environment
define eco_stage
$(1).sha256: $(2) $(4) $(PERIOD_STAMP) FORCE
	$$(call content_stamp,$(2) $(3) $(4) $(PNR_COMMON) $$(PNR_SETTINGS))

$(1).odb: $(1).sha256
	@mkdir -p $(ECO_PNR_DIR)
	@echo "ECO stage $$(notdir $(1))"
	@STAGE_IN=$(2) STAGE_OUT=$$@ THREADS=$(PNR_THREADS) CORNERS="slow fast" CLOCK_TREE_BUILT=1 $(5) \
	    $$(PNR) -exit -no_init -threads $(PNR_THREADS) $(3) > $(1).log 2>&1 \
	    || (tail -30 $(1).log; rm -f $$@; exit 1)
endef

# The spare cells take the new logic and only signal wires change. The
# final stage adds no filler, since every cell keeps its place, and writes
# the netlist and parasitics.
$(eval $(call eco_stage,$(ECO_CHANGE),$(FINAL_STAGE).odb,eco/overrun_eco.tcl,$(ECO_SETTINGS),\
    ECO_SETTINGS=$(ECO_SETTINGS) ECO_CHAINS_OUT=$(ECO_PNR_DIR)/scan_chains.txt))
$(eval $(call eco_stage,$(ECO_FINAL),$(ECO_CHANGE).odb,flow/finish.tcl,,))

$(ECO_PNR_DIR)/scan_chains.txt $(ECO_PNR_DIR)/spare_binding.txt: $(ECO_CHANGE).odb
	@test -f $@

$(ECO_FILES): $(ECO_FINAL).odb
	@test -f $@

$(ECO_PNR_DIR)/final_gds.sha256: $(ECO_PNR_DIR)/final.def FORCE
	$(call content_stamp,$(ECO_PNR_DIR)/final.def flow/stream_gds.py)

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final_gds.sha256
	@echo "ECO stage final.gds"
	@$(KLAYOUT) -b -r flow/stream_gds.py -rd def_file=$(ECO_PNR_DIR)/final.def \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	    -rd gds_files="$(GDS_CELLS)" -rd out_file=$@ > $(ECO_PNR_DIR)/final_gds.log 2>&1 \
	    || (tail -30 $(ECO_PNR_DIR)/final_gds.log; rm -f $@; exit 1)

# --------------------------------------------------------------------------
# Hand-off views of release 1.7
# --------------------------------------------------------------------------

$(ECO_VIEWS_DIR)/vdec.gds: $(ECO_PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/vdec.v: $(ECO_PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/vdec_%.spef: $(ECO_PNR_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# One view session: output, script, extra environment
define eco_view_session
	@mkdir -p $(ECO_VIEWS_DIR)
	@echo "view $(notdir $(1))"
	@STAGE_IN=$(ECO_FINAL).odb STAGE_OUT=$(1) THREADS=$(PNR_THREADS) CLOCK_TREE_BUILT=1 $(3) \
	    $(PNR) -exit -no_init -threads $(PNR_THREADS) $(2) > $(1).log 2>&1 \
	    || (tail -30 $(1).log; rm -f $(1); exit 1)
endef

$(ECO_VIEWS_DIR)/vdec.lef: $(ECO_FINAL).odb flow/abstract.tcl $(PNR_COMMON)
	$(call eco_view_session,$@,flow/abstract.tcl,)

$(ECO_VIEWS_DIR)/vdec_%.lib: $(ECO_FINAL).odb $(ECO_PNR_DIR)/final_%.spef $(VIEW_SDC) flow/timing_view.tcl $(PNR_COMMON)
	$(call eco_view_session,$@,flow/timing_view.tcl,CORNERS=$* CORE_PERIOD=$(PERIOD_1000) SDC_FILE=$(VIEW_SDC) SPEF_FILE=$(ECO_PNR_DIR)/final_$*.spef)

$(ECO_VIEWS_DIR)/vdec_%.sdc: $(ECO_FINAL).odb constraints/vdec_%.sdc flow/mode_constraints.tcl $(PNR_COMMON)
	$(call eco_view_session,$@,flow/mode_constraints.tcl,CORE_PERIOD=$(PERIOD_1000) SCAN_ENABLE_FREE=0 SDC_FILE=constraints/vdec_$*.sdc SPEF_FILE=$(ECO_PNR_DIR)/final_slow.spef)

$(ECO_VIEWS_DIR)/vdec_1200_%.sdc: $(ECO_FINAL).odb constraints/vdec_%.sdc flow/mode_constraints.tcl $(PNR_COMMON)
	$(call eco_view_session,$@,flow/mode_constraints.tcl,CORE_PERIOD=$(PERIOD_1200) SCAN_ENABLE_FREE=0 SDC_FILE=constraints/vdec_$*.sdc SPEF_FILE=$(ECO_PNR_DIR)/final_slow.spef)

define eco_port_slack_rule
$(ECO_PNR_DIR)/port_slack$(1)_slow.rpt: $(ECO_FINAL).odb $(ECO_PNR_DIR)/final_slow.spef $(ECO_VIEWS_DIR)/vdec$(1)_func.sdc scripts/report_port_slack.tcl $(PNR_COMMON)
	@CHECK_LAYOUT=$(ECO_FINAL).odb CHECK_SPEF=$(ECO_PNR_DIR)/final_slow.spef CHECK_SDC=$(ECO_VIEWS_DIR)/vdec$(1)_func.sdc \
	    REPORT_FILE=$$@ THREADS=$(PNR_THREADS) $$(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/report_port_slack.tcl \
	    > $(ECO_PNR_DIR)/port_slack$(1).log 2>&1 || (tail -30 $(ECO_PNR_DIR)/port_slack$(1).log; rm -f $$@; exit 1)
endef

$(eval $(call eco_port_slack_rule,))
$(eval $(call eco_port_slack_rule,_1200))

.PHONY: check-eco-views check-eco-views-1200 check-eco-outline check-eco-layers check-eco-layers-faults signoff-eco
.PHONY: check-eco-floorplan check-eco-floorplan-faults eco-spare-table

# Spare cells in use and free, for the integration notes, written by the
# spare report from the ECO'd database and its binding list
eco-spare-table: $(ECO_FINAL).odb $(ECO_PNR_DIR)/spare_binding.txt
	CHECK_LAYOUT=$(ECO_FINAL).odb SPARE_BINDING=$(ECO_PNR_DIR)/spare_binding.txt SPARE_USE_TABLE=doc/spare_use_table.rst \
	    $(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/report_spare_cells.tcl > $(ECO_PNR_DIR)/spare_table.log 2>&1 \
	    || (tail -30 $(ECO_PNR_DIR)/spare_table.log; exit 1)

# Floorplan and scan targets on the ECO'd cells, whose places are those of
# release 1.6, and on its chains. The spare flip-flop in use is the one
# that the binding list names.
$(ECO_PNR_DIR)/cells.def: $(ECO_FINAL).odb scripts/write_cell_def.tcl
	@CHECK_LAYOUT=$(ECO_FINAL).odb DEF_FILE=$@ $(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/write_cell_def.tcl \
	    > $(ECO_PNR_DIR)/cells_def.log 2>&1 || (tail -30 $(ECO_PNR_DIR)/cells_def.log; rm -f $@; exit 1)

check-eco-floorplan: $(ECO_PNR_DIR)/cells.def $(ECO_NETLIST)
	@CHECK_DEF=$(ECO_PNR_DIR)/cells.def CHECK_NETLIST=$(ECO_NETLIST) THREADS=$(PNR_THREADS) \
	    $(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/check_floorplan.tcl > $(ECO_DIR)/check_floorplan.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL|PENDING|INFO|Error)" $(ECO_DIR)/check_floorplan.log; \
	if [ $$status -eq 0 ] && grep -q "^Floorplan check passed" $(ECO_DIR)/check_floorplan.log; then \
	    echo "PASS    floorplan: every floorplan and scan target met on the ECO'd cells"; \
	else \
	    echo "FAIL    floorplan: $$(grep -c '^FAIL' $(ECO_DIR)/check_floorplan.log) misses, see $(ECO_DIR)/check_floorplan.log"; \
	    exit 1; \
	fi

check-eco-floorplan-faults: $(ECO_PNR_DIR)/cells.def $(ECO_NETLIST) $(ECO_PNR_DIR)/spare_binding.txt
	@PNR=$(PNR) THREADS=$(PNR_THREADS) scripts/check_floorplan_faults.sh $(ECO_PNR_DIR)/cells.def $(ECO_NETLIST) \
	    $(ECO_DIR)/floorplan_faults $$(awk '$$2 == "flop" { print $$3 }' $(ECO_PNR_DIR)/spare_binding.txt)

check-eco-views: eco-views $(ECO_PNR_DIR)/port_slack_slow.rpt
	python3 scripts/check_views.py --views $(ECO_VIEWS_DIR) --def $(ECO_PNR_DIR)/final.def --slack $(ECO_PNR_DIR)/port_slack_slow.rpt \
	    --pin-table doc/pin_table.rst --core-period $(PERIOD_1000) --key views

check-eco-views-1200: eco-views $(ECO_PNR_DIR)/port_slack_1200_slow.rpt
	python3 scripts/check_views.py --views $(ECO_VIEWS_DIR) --def $(ECO_PNR_DIR)/final.def --slack $(ECO_PNR_DIR)/port_slack_1200_slow.rpt \
	    --pin-table doc/pin_table.rst --core-period $(PERIOD_1200) --sdc $(ECO_VIEWS_DIR)/vdec_1200_func.sdc --key views_1200

check-eco-outline: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.def
	$(PYTHON_EXE) scripts/check_outline.py --gds $(ECO_PNR_DIR)/final.gds --def $(ECO_PNR_DIR)/final.def

# Shapes added and removed on each GDS layer against release 1.6. Only the
# masks of the ECO, M1 to M4 and the vias between them, may change.
check-eco-layers: $(PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.gds
	$(PYTHON_EXE) scripts/compare_gds_layers.py --before $(PNR_DIR)/final.gds --after $(ECO_PNR_DIR)/final.gds \
	    --report $(ECO_DIR)/gds_layers.rpt

check-eco-layers-faults: $(PNR_DIR)/final.gds
	PYTHON_EXE=$(PYTHON_EXE) scripts/compare_gds_layers_faults.sh $(PNR_DIR)/final.gds $(ECO_DIR)/gds_layer_faults

# --------------------------------------------------------------------------
# Sign-off of the ECO
# --------------------------------------------------------------------------

ECO_OWN_DIR    := $(BUILD)/signoff/own_eco
ECO_OWN_MISSES := $(ECO_OWN_DIR)/misses

# The checks keep their keys, and a miss stands in the pending list under
# the key with the prefix eco_.
define eco_layout_check
	@ROW_PREFIX=eco_ scripts/record_check.sh $(1) $(ECO_OWN_DIR)/$(1).log \
	    env THREADS=$(CHECK_THREADS) $(3) $(PNR) -exit -no_init -threads $(CHECK_THREADS) $(2) || echo eco_$(1) >> $(ECO_OWN_MISSES)
endef

define eco_simulation_check
	@ROW_PREFIX=eco_ scripts/record_check.sh $(1) $(ECO_OWN_DIR)/$(1).log env $(3) $(2) || echo eco_$(1) >> $(ECO_OWN_MISSES)
endef

define eco_make_check
	@ROW_PREFIX=eco_ scripts/record_check.sh $(1) $(ECO_OWN_DIR)/$(1).log $(MAKE) --no-print-directory $(2) || echo eco_$(1) >> $(ECO_OWN_MISSES)
endef

# The own checks of release 1.6 on the ECO'd database and the patched
# copy, the checks of the change itself, then both ECO configurations of
# the sign-off command
signoff-eco: eco eco-views $(ECO_PNR_DIR)/spare_binding.txt $(ECO_NETLIST)
	@rm -rf $(ECO_OWN_DIR)
	@mkdir -p $(ECO_OWN_DIR)
	@touch $(ECO_OWN_MISSES)

	@echo "own checks of the ECO, logs in $(ECO_OWN_DIR)"
	$(call eco_layout_check,fanout,scripts/check_fanout.tcl,CHECK_LAYOUT=$(ECO_FINAL).odb)
	$(call eco_layout_check,stage_spread,scripts/check_stage_spread.tcl,CORE_PERIOD=$(PERIOD_1000) CHECK_STAGE=routed CHECK_LAYOUT=$(ECO_FINAL).odb CHECK_SPEF=$(ECO_PNR_DIR)/final_slow.spef)
	$(call eco_layout_check,stage_spread_1200,scripts/check_stage_spread.tcl,CORE_PERIOD=$(PERIOD_1200) CHECK_KEY=stage_spread_1200 CHECK_STAGE=routed CHECK_LAYOUT=$(ECO_FINAL).odb CHECK_SPEF=$(ECO_PNR_DIR)/final_slow.spef)
	$(call eco_layout_check,vt_share,scripts/check_vt_share.tcl,CHECK_LAYOUT=$(ECO_FINAL).odb)
	$(call eco_layout_check,spare_cells,scripts/report_spare_cells.tcl,CHECK_LAYOUT=$(ECO_FINAL).odb SPARE_BINDING=$(ECO_PNR_DIR)/spare_binding.txt)
	$(call eco_simulation_check,spare_faults,scripts/check_spare_faults.sh $(ECO_FINAL).odb $(ECO_OWN_DIR)/spare_faults $(ECO_PNR_DIR)/spare_binding.txt,PNR=$(PNR) THREADS=$(CHECK_THREADS))
	$(call eco_make_check,floorplan,check-eco-floorplan)
	$(call eco_make_check,floorplan_faults,check-eco-floorplan-faults)
	$(call eco_simulation_check,latency,scripts/check_latency.sh,RTL_DIR=$(ECO_SRC)/rtl LATENCY_BUILD_DIR=$(ECO_OWN_DIR)/latency)
	$(call eco_simulation_check,sram_gates,scripts/check_sram_gates.sh,BENCH_RUNNER=$(SIM_BENCH) GATE_RTL_DIR=$(ECO_SRC)/rtl BENCH_TB_DIR=$(ECO_SRC)/tb GATE_BUILD_DIR=$(ECO_OWN_DIR)/sram_gates)
	$(call eco_simulation_check,scan_shift,tools/scan_shift.sh,SCAN_NETLIST=$(ECO_PNR_DIR)/final.v SCAN_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt SCAN_BUILD_DIR=$(ECO_OWN_DIR)/scan_shift)
	$(call eco_simulation_check,reset_xcheck,tools/reset_xcheck.sh,RTL_DIR=$(ECO_SRC)/rtl XCHECK_BUILD_DIR=$(ECO_OWN_DIR)/reset_xcheck)
	$(call eco_make_check,views,check-eco-views)
	$(call eco_make_check,views_1200,check-eco-views-1200)
	$(call eco_make_check,outline,check-eco-outline)
	$(call eco_make_check,gds_layers,check-eco-layers)
	$(call eco_make_check,gds_layers_faults,check-eco-layers-faults)

# Figures that are reported only
	@CHECK_STAGE=routed CHECK_LAYOUT=$(ECO_FINAL).odb $(PNR) -exit -no_init -threads $(CHECK_THREADS) \
	    scripts/check_utilization.tcl > $(ECO_OWN_DIR)/utilization_routed.log 2>&1 || echo eco_utilization_routed >> $(ECO_OWN_MISSES)
	@grep -h "^INFO" $(ECO_OWN_DIR)/utilization_routed.log || true

	@for config in $(ECO_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    echo "signoff run $$config"; \
	    $(SIGNOFF) run $$config $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_OWN_DIR)/signoff_$$name.log; \
	    grep -q "^SIGNOFF PASS" $(ECO_OWN_DIR)/signoff_$$name.log || echo signoff_$$name >> $(ECO_OWN_MISSES); \
	done

	@for run in slow:SS:$(PERIOD_1000) slow:SS:$(PERIOD_1200) typical:TT:$(PERIOD_1000) fast:FF:$(PERIOD_1000); do \
	    IFS=: read -r corner tag period <<< "$$run"; \
	    CORE_PERIOD=$$period CHECK_CORNER=$$corner CHECK_LAYOUT=$(ECO_FINAL).odb \
	    CHECK_SPEF=$(BUILD)/signoff/vdec_eco/parasitics/$$tag.spef REPORT_FILE=$(ECO_OWN_DIR)/clock_tree_$${corner}_$$period.rpt \
	    $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/report_clock_tree.tcl \
	    > $(ECO_OWN_DIR)/clock_tree_$${corner}_$$period.log 2>&1 || echo eco_clock_tree_$${corner}_$$period >> $(ECO_OWN_MISSES); \
	    grep -h "^INFO" $(ECO_OWN_DIR)/clock_tree_$${corner}_$$period.log || true; \
	done

	@if [ -s $(ECO_OWN_MISSES) ]; then echo "ECO sign-off misses: $$(tr '\n' ' ' < $(ECO_OWN_MISSES))"; exit 1; fi
	@echo "ECO sign-off passed"
