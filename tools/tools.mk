# ==========================================================================
# tools.mk: tool commands and their make rules
# ==========================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Bench runner in the simulator, for the checks that run the bench
SIM_BENCH := tools/run_bench_sim.sh

SYNTH_THREADS ?= 4

# Options of the layout tool beyond OpenROAD's, sourced by every stage
PNR_SETTINGS := tools/pnr_settings.tcl

export SYNTH PNR SIM EQUIV PNR_SETTINGS

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

$(EQUIV_DIR)/pass: $(EQUIV_STAMP)
	@rm -f $@
	@mkdir -p $(EQUIV_DIR)
	tools/equiv.sh $(EQUIV_DIR) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES) > $(EQUIV_DIR)/equiv.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/equiv.log; exit 1)
	@grep -h "Verdict" $(EQUIV_DIR)/equiv.log | tee $@
