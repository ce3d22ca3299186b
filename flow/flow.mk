# ==========================================================================
# flow.mk: layout stages from floorplan to detailed placement
# ==========================================================================

PNR_DIR     := $(BUILD)/pnr

# Documents and figures of vdec_small carry this suffix.
SMALL_SUFFIX := $(if $(filter vdec_small,$(BLOCK)),_small)
PNR_THREADS ?= 4
OPENROAD    ?= openroad

# Every stage reads the platform, the constraints and the band geometry,
# and the layout tool's settings file that the tool include names.
PNR_COMMON := flow/setup.tcl flow/stage_table.tcl flow/bands.tcl flow/outline.tcl flow/pin_plan.tcl constraints/vdec_func.sdc $(PERIOD_STAMP)

# The scan stages join the chain once their scripts exist.
SCAN_SWAP_SCRIPT   := $(wildcard flow/scan_swap.tcl)
SCAN_STITCH_SCRIPT := $(wildcard flow/scan_stitch.tcl)
GLOBAL_PLACE_IN    := $(PNR_DIR)/$(if $(SCAN_SWAP_SCRIPT),2_scan_swap,1_floorplan).odb
SPARE_IN           := $(PNR_DIR)/$(if $(SCAN_STITCH_SCRIPT),4_scan_stitch,3_global_place).odb
DETAIL_PLACE_IN    := $(PNR_DIR)/4_spare_cells.odb
PLACED_STAGE       := $(PNR_DIR)/5_detail_place

# Results that the checks in the Makefile read
PLACED_DEF    := $(PLACED_STAGE).def
EQUIV_NETLIST := $(PNR_DIR)/placed.v
CI_FLOW_CHECKS += check-floorplan check-floorplan-faults

.PHONY: floorplan place layout-pictures check-floorplan check-floorplan-faults readme-picture

# Placement runs on to the legal placement, which the checks read.
floorplan:       $(PNR_DIR)/1_floorplan.odb
place:           $(PLACED_STAGE).odb $(PLACED_DEF)
layout-pictures: $(PNR_DIR)/layout.png $(PNR_DIR)/density.png

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# One stage: name, input database or netlist, script. It is run again when
# the content of its input, its script or the common files changes, and
# leaves no database behind when it fails.
define pnr_stage
$(PNR_DIR)/$(1).sha256: $(2) $(PERIOD_STAMP) FORCE
	$$(call content_stamp,$(2) $(3) $(PNR_COMMON) $$(PNR_SETTINGS))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	@mkdir -p $(PNR_DIR)
	@echo "layout stage $(1)"
	@STAGE_IN=$(2) STAGE_OUT=$$@ THREADS=$(PNR_THREADS) \
	    $$(PNR) -exit -no_init -threads $(PNR_THREADS) $(3) > $(PNR_DIR)/$(1).log 2>&1 \
	    || (tail -30 $(PNR_DIR)/$(1).log; rm -f $$@ $(PNR_DIR)/$(1).def; exit 1)

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb
	@test -f $$@
endef

$(eval $(call pnr_stage,1_floorplan,$(SYNTH_NETLIST),flow/floorplan.tcl))
$(if $(SCAN_SWAP_SCRIPT),$(eval $(call pnr_stage,2_scan_swap,$(PNR_DIR)/1_floorplan.odb,$(SCAN_SWAP_SCRIPT))))
$(eval $(call pnr_stage,3_global_place,$(GLOBAL_PLACE_IN),flow/global_place.tcl))
$(if $(SCAN_STITCH_SCRIPT),$(eval $(call pnr_stage,4_scan_stitch,$(PNR_DIR)/3_global_place.odb,$(SCAN_STITCH_SCRIPT))))
$(eval $(call pnr_stage,4_spare_cells,$(SPARE_IN),flow/spare_cells.tcl))
$(eval $(call pnr_stage,5_detail_place,$(DETAIL_PLACE_IN),flow/detail_place.tcl))

# Netlist of the last placed stage, for the equivalence check
$(EQUIV_NETLIST): $(PLACED_STAGE).odb flow/write_netlist.tcl
	@STAGE_IN=$< STAGE_OUT=$@ THREADS=$(PNR_THREADS) \
	    $(PNR) -exit -no_init -threads $(PNR_THREADS) flow/write_netlist.tcl > $(PNR_DIR)/placed_netlist.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/placed_netlist.log; rm -f $@; exit 1)

# --------------------------------------------------------------------------
# Checks and pictures
# --------------------------------------------------------------------------

# Floorplan, density and scan targets on the placed design
check-floorplan: $(PLACED_DEF) $(SYNTH_NETLIST)
	@set -o pipefail; CHECK_DEF=$(PLACED_DEF) CHECK_NETLIST=$(SYNTH_NETLIST) BAND_DEF=$(PNR_DIR)/3_global_place.def THREADS=$(PNR_THREADS) \
	    $(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(PNR_DIR)/check_floorplan.log | grep -E "^(PASS|FAIL|PENDING|INFO|Floorplan|Error)"

# The floorplan check run on a copy of the placed DEF with one pin moved
# along its edge. The target passes only when the pin check fails there.
check-floorplan-faults: $(PLACED_DEF) $(SYNTH_NETLIST)
	@PNR=$(PNR) THREADS=$(PNR_THREADS) \
	    scripts/check_floorplan_faults.sh $(PLACED_DEF) $(SYNTH_NETLIST) $(PNR_DIR)/floorplan_faults

# Pictures are drawn from the DEF by OpenROAD's viewer, without a display.
$(PNR_DIR)/layout.png $(PNR_DIR)/density.png &: $(PLACED_DEF) flow/report.tcl
	@PICTURE_DEF=$< PICTURE_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/report.tcl > $(PNR_DIR)/report.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/report.log; exit 1)

# Global route, timing by class and the congestion map of the placed
# layout, read before the first detailed route of a new floorplan
STUDY_DIR := $(PNR_DIR)/study

.PHONY: placement-study study-pictures

placement-study: $(PLACED_STAGE).odb $(PLACED_DEF) flow/placement_study.tcl flow/study_picture.tcl flow/congestion_picture.py
	@mkdir -p $(STUDY_DIR)
	@STAGE_IN=$(PLACED_STAGE).odb STAGE_OUT=$(STUDY_DIR)/study.odb THREADS=$(PNR_THREADS) SCAN_ENABLE_FREE=0 \
	    $(PNR) -exit -no_init -threads $(PNR_THREADS) flow/placement_study.tcl > $(STUDY_DIR)/study.log 2>&1 \
	    || (tail -30 $(STUDY_DIR)/study.log; exit 1)
	@PICTURE_DEF=$(PLACED_DEF) PICTURE_DIR=$(STUDY_DIR) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -exit -no_init -threads $(PNR_THREADS) flow/study_picture.tcl > $(STUDY_DIR)/picture.log 2>&1 \
	    || (tail -30 $(STUDY_DIR)/picture.log; exit 1)
	@python3 flow/congestion_picture.py $(STUDY_DIR)/congestion.csv $(STUDY_DIR)/congestion.png
	@PICTURE_DEF=$(PLACED_DEF) PICTURE_DIR=$(STUDY_DIR) PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/report.tcl > $(STUDY_DIR)/report.log 2>&1 \
	    || (tail -30 $(STUDY_DIR)/report.log; exit 1)
	@sed -n '/^Row fragments/,/^Global route/p;/^core_clk sinks/p;/^Setup at the slow/,/^$$/p;/^class /,/^$$/p;/^bank read stage/,/^$$/p' $(STUDY_DIR)/study.log
	@sed -n '/^region /,$$p' $(STUDY_DIR)/picture.log

# The study's pictures for its run record, committed with it
study-pictures: placement-study
	@mkdir -p doc/figures
	cp $(STUDY_DIR)/density.png doc/figures/study$(SMALL_SUFFIX)_density.png
	cp $(STUDY_DIR)/congestion.png doc/figures/study$(SMALL_SUFFIX)_congestion.png

# The stream port registers along the west edge of the placed layout, for
# the run record of the placement study
.PHONY: west-picture
west-picture: $(PLACED_DEF)
	@mkdir -p doc/figures
	$(KLAYOUT) -zz -r flow/west_picture.py -rd def_file=$(PLACED_DEF) -rd out_file=doc/figures/$(BLOCK)_west.png \
	    -rd lef_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach master,$(MACROS),$(PLATFORM_DIR)/lef/$(master).lef)"

# --------------------------------------------------------------------------
# Clock tree, routing and final layout
# --------------------------------------------------------------------------

CTS_STAGE   := $(PNR_DIR)/6_cts
ROUTE_STAGE := $(PNR_DIR)/7_route
ECO_STAGE   := $(PNR_DIR)/7_eco
FINAL_STAGE := $(PNR_DIR)/8_final
FINAL_FILES := $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef

.PHONY: cts route final gds views pin-table spare-table

cts:   $(CTS_STAGE).odb
route: $(ROUTE_STAGE).odb
final: $(FINAL_STAGE).odb $(FINAL_FILES) $(PNR_DIR)/final.png
gds:   $(PNR_DIR)/final.gds

# From the tree on, setup is repaired at the slow corner and hold at the
# fast one, and the stages after it read propagated clocks. The settings
# are private, so that the stages before stay with the slow corner.
$(CTS_STAGE).odb $(ROUTE_STAGE).odb $(ECO_STAGE).odb $(FINAL_STAGE).odb: private export CORNERS := slow fast
$(ROUTE_STAGE).odb $(ECO_STAGE).odb $(FINAL_STAGE).odb: private export CLOCK_TREE_BUILT := 1

$(eval $(call pnr_stage,6_cts,$(PLACED_STAGE).odb,flow/cts.tcl))
$(eval $(call pnr_stage,7_route,$(CTS_STAGE).odb,flow/route.tcl))
$(eval $(call pnr_stage,7_eco,$(ROUTE_STAGE).odb,flow/eco.tcl))
$(eval $(call pnr_stage,8_final,$(ECO_STAGE).odb,flow/finish.tcl))

$(FINAL_FILES): $(FINAL_STAGE).odb
	@test -f $@

# --------------------------------------------------------------------------
# GDS and picture
# --------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach master,$(MACROS),$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT      ?= klayout

# The SRAMs have no layout of their own and stay empty cells in the GDS.
$(PNR_DIR)/final_gds.sha256: $(PNR_DIR)/final.def FORCE
	$(call content_stamp,$(PNR_DIR)/final.def flow/stream_gds.py)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final_gds.sha256
	@echo "layout stage final.gds"
	@$(KLAYOUT) -b -r flow/stream_gds.py -rd def_file=$(PNR_DIR)/final.def \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	    -rd gds_files="$(GDS_CELLS)" -rd out_file=$@ > $(PNR_DIR)/final_gds.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/final_gds.log; rm -f $@; exit 1)

$(PNR_DIR)/final_picture.sha256: $(PNR_DIR)/final.def FORCE
	$(call content_stamp,$(PNR_DIR)/final.def flow/final_picture.tcl)

# Small copy of the routed picture for the README, with the spare modules
# marked, and the pin plan drawn from the final DEF, committed with their run
readme-picture: $(PNR_DIR)/final.def
	@mkdir -p doc/figures $(PNR_DIR)/small
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_FILE=$(PNR_DIR)/small/routed.png PICTURE_RESOLUTION=0.25 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/final_picture.tcl \
	    > $(PNR_DIR)/readme_picture.log 2>&1 || (tail -30 $(PNR_DIR)/readme_picture.log; exit 1)
	$(KLAYOUT) -zz -r flow/spare_picture.py -rd def_file=$(PNR_DIR)/final.def -rd image_file=$(PNR_DIR)/small/routed.png \
	    -rd resolution=0.25 -rd out_file=doc/figures/$(BLOCK)_layout.png \
	    -rd lef_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	    >> $(PNR_DIR)/readme_picture.log 2>&1 || (tail -30 $(PNR_DIR)/readme_picture.log; exit 1)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_DIR=$(PNR_DIR)/small PICTURE_RESOLUTION=0.25 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/report.tcl \
	    > $(PNR_DIR)/readme_placed.log 2>&1 || (tail -30 $(PNR_DIR)/readme_placed.log; exit 1)
	cp $(PNR_DIR)/small/layout.png doc/figures/$(BLOCK)_placed.png
	cp $(PNR_DIR)/small/density.png doc/figures/$(BLOCK)_density.png
	$(KLAYOUT) -zz -r flow/pin_picture.py -rd def_file=$(PNR_DIR)/final.def -rd out_file=doc/figures/$(BLOCK)_pins.png \
	    -rd lef_files="$(foreach master,$(MACROS),$(PLATFORM_DIR)/lef/$(master).lef)" \
	    > $(PNR_DIR)/pin_picture.log 2>&1 || (tail -30 $(PNR_DIR)/pin_picture.log; exit 1)

# Both blocks' routed pictures side by side for the README, from the
# pictures that readme-picture wrote for each block
.PHONY: pair-picture
pair-picture:
	$(KLAYOUT) -zz -r flow/pair_picture.py -rd picture_files="doc/figures/vdec_layout.png doc/figures/vdec_small_layout.png" \
	    -rd out_file=doc/figures/blocks_layout.png

$(PNR_DIR)/final.png: $(PNR_DIR)/final_picture.sha256
	@PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) flow/final_picture.tcl > $(PNR_DIR)/final_picture.log 2>&1 \
	    || (tail -30 $(PNR_DIR)/final_picture.log; rm -f $@; exit 1)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

VIEWS_DIR   := $(BUILD)/views
PIN_TABLE   := doc/pin_table$(SMALL_SUFFIX).rst
SPARE_TABLE := doc/spare_table$(SMALL_SUFFIX).rst
VIEW_FILES  := $(addprefix $(VIEWS_DIR)/$(BLOCK),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef \
                   _func.sdc _shift.sdc _1200_func.sdc _1200_shift.sdc)
VIEW_SDC    := $(VIEWS_DIR)/timing_model.sdc

views: $(VIEW_FILES)

# Pin table of the datasheet, written from the final DEF
pin-table: $(PNR_DIR)/final.def
	python3 scripts/pin_table.py --design $(BLOCK) --def $< --output $(PIN_TABLE)

# Spare module table of the integration notes, written from the final
# database by the spare report
spare-table: $(FINAL_STAGE).odb
	CHECK_LAYOUT=$< SPARE_TABLE=$(SPARE_TABLE) $(PNR) -exit -no_init -threads $(PNR_THREADS) \
	    scripts/report_spare_cells.tcl > $(PNR_DIR)/spare_table.log 2>&1 || (tail -30 $(PNR_DIR)/spare_table.log; exit 1)

$(VIEWS_DIR)/$(BLOCK).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(BLOCK).v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(BLOCK)_%.spef: $(PNR_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# One view session: output, script, extra environment
define view_session
	@mkdir -p $(VIEWS_DIR)
	@echo "view $(notdir $(1))"
	@STAGE_IN=$(FINAL_STAGE).odb STAGE_OUT=$(1) THREADS=$(PNR_THREADS) CLOCK_TREE_BUILT=1 $(3) \
	    $(PNR) -exit -no_init -threads $(PNR_THREADS) $(2) > $(1).log 2>&1 \
	    || (tail -30 $(1).log; rm -f $(1); exit 1)
endef

$(VIEWS_DIR)/$(BLOCK).lef: $(FINAL_STAGE).odb flow/abstract.tcl $(PNR_COMMON)
	$(call view_session,$@,flow/abstract.tcl,)

# The models are timed without the driving cells of the inputs, which
# write_timing_model would count into every arc. Their arcs do not depend
# on the period, and they are written at the 1.0 GHz grade.
$(VIEW_SDC): constraints/vdec_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(BLOCK)_%.lib: $(FINAL_STAGE).odb $(PNR_DIR)/final_%.spef $(VIEW_SDC) flow/timing_view.tcl $(PNR_COMMON)
	$(call view_session,$@,flow/timing_view.tcl,CORNERS=$* CORE_PERIOD=$(PERIOD_1000) SDC_FILE=$(VIEW_SDC) SPEF_FILE=$(PNR_DIR)/final_$*.spef)

# Constraints of each mode at each grade, the 1.0 GHz grade without a
# suffix as in earlier releases
$(VIEWS_DIR)/$(BLOCK)_%.sdc: $(FINAL_STAGE).odb constraints/vdec_%.sdc flow/mode_constraints.tcl $(PNR_COMMON)
	$(call view_session,$@,flow/mode_constraints.tcl,CORE_PERIOD=$(PERIOD_1000) SCAN_ENABLE_FREE=0 SDC_FILE=constraints/vdec_$*.sdc SPEF_FILE=$(PNR_DIR)/final_slow.spef)

$(VIEWS_DIR)/$(BLOCK)_1200_%.sdc: $(FINAL_STAGE).odb constraints/vdec_%.sdc flow/mode_constraints.tcl $(PNR_COMMON)
	$(call view_session,$@,flow/mode_constraints.tcl,CORE_PERIOD=$(PERIOD_1200) SCAN_ENABLE_FREE=0 SDC_FILE=constraints/vdec_$*.sdc SPEF_FILE=$(PNR_DIR)/final_slow.spef)

# --------------------------------------------------------------------------
# View checks
# --------------------------------------------------------------------------

FAULT_DIR := $(BUILD)/view_faults

.PHONY: check-views check-views-1200 check-views-faults

# Setup and hold slack at each port of the routed layout, under the
# hand-off constraints of the functional mode at one grade. Each corner
# has a session of its own, because with both loaded the fast corner is
# timed with slow delays.
define port_slack_rule
$(PNR_DIR)/port_slack$(1)_$(2).rpt: $(FINAL_STAGE).odb $(PNR_DIR)/final_$(2).spef $(VIEWS_DIR)/$(BLOCK)$(1)_func.sdc scripts/report_port_slack.tcl $(PNR_COMMON)
	@echo "port slack $$(notdir $$@)"
	@CHECK_CORNER=$(2) CHECK_LAYOUT=$(FINAL_STAGE).odb CHECK_SPEF=$(PNR_DIR)/final_$(2).spef CHECK_SDC=$(VIEWS_DIR)/$(BLOCK)$(1)_func.sdc \
	    REPORT_FILE=$$@ THREADS=$(PNR_THREADS) $$(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/report_port_slack.tcl \
	    > $(PNR_DIR)/port_slack$(1)_$(2).log 2>&1 || (tail -30 $(PNR_DIR)/port_slack$(1)_$(2).log; rm -f $$@; exit 1)
endef

$(eval $(call port_slack_rule,,slow))
$(eval $(call port_slack_rule,,fast))
$(eval $(call port_slack_rule,_1200,slow))
$(eval $(call port_slack_rule,_1200,fast))

check-views: $(VIEW_FILES) $(PNR_DIR)/port_slack_slow.rpt $(PNR_DIR)/port_slack_fast.rpt
	python3 scripts/check_views.py --design $(BLOCK) --views $(VIEWS_DIR) --def $(PNR_DIR)/final.def \
	    --slack $(PNR_DIR)/port_slack_slow.rpt --slack-fast $(PNR_DIR)/port_slack_fast.rpt \
	    --pin-table $(PIN_TABLE) --core-period $(PERIOD_1000) --key views

check-views-1200: $(VIEW_FILES) $(PNR_DIR)/port_slack_1200_slow.rpt $(PNR_DIR)/port_slack_1200_fast.rpt
	python3 scripts/check_views.py --design $(BLOCK) --views $(VIEWS_DIR) --def $(PNR_DIR)/final.def \
	    --slack $(PNR_DIR)/port_slack_1200_slow.rpt --slack-fast $(PNR_DIR)/port_slack_1200_fast.rpt \
	    --pin-table $(PIN_TABLE) --core-period $(PERIOD_1200) --sdc $(VIEWS_DIR)/$(BLOCK)_1200_func.sdc --key views_1200

# The check run on a LEF without one pin, on a Liberty view without one
# arc and on a fast-corner port report with one hold slack shifted by
# 30 ps. The target passes only when each copy fails its own check.
check-views-faults: $(VIEW_FILES) $(PNR_DIR)/port_slack_slow.rpt $(PNR_DIR)/port_slack_fast.rpt
	scripts/check_views_faults.sh $(VIEWS_DIR) $(PNR_DIR)/final.def $(PNR_DIR)/port_slack_slow.rpt \
	    $(PNR_DIR)/port_slack_fast.rpt $(FAULT_DIR) $(PIN_TABLE)

# --------------------------------------------------------------------------
# Outline checks
# --------------------------------------------------------------------------

PYTHON_EXE        ?= python3
OUTLINE_FAULT_DIR := $(BUILD)/outline_faults

.PHONY: check-outline check-outline-faults

# Every GDS shape and DEF object inside the die area of the final DEF
check-outline: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def
	$(PYTHON_EXE) scripts/check_outline.py --gds $(PNR_DIR)/final.gds --def $(PNR_DIR)/final.def

# The check run on a GDS with one shape moved past the north edge and on a
# DEF with one pin moved past the west edge. The target passes only when
# each copy fails with exactly one shape more than the layout.
check-outline-faults: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def
	PYTHON_EXE=$(PYTHON_EXE) scripts/check_outline_faults.sh $(PNR_DIR)/final.gds $(PNR_DIR)/final.def $(OUTLINE_FAULT_DIR)
