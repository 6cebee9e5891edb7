# SYNTHESIS
# $(call run_synth,LOG)
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = $(CURDIR)/tools/synth.tcl
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# PLACE AND ROUTE
# $(call run_layout,SCRIPT,LOG)
LAYOUT_TOOL = laypnr
run_layout = $(LAYOUT_TOOL) -no_splash -exit -threads $(NUM_CORES) -log $(2) $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }

# SIMULATION
# $(call run_sim,FILELIST,TOP,SEED)
SIM_TOOL = poppy
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# $(call run_equiv,JOB)
EQUIV_TOOL = eqcheck
run_equiv = $(EQUIV_TOOL) --config $(1)

# VERSIONS
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
