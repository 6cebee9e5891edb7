# BASE LAYOUT
# The base is the 1.0 layout, built by this flow from the frozen RTL in rtl/.
BASE_BUILD = $(CURDIR)/build/base
BASE_FLOW_BUILD = $(BASE_BUILD)/$(DESIGN_NAME)
BASE_RESULTS = $(BASE_FLOW_BUILD)/results

# make base-TARGET runs TARGET of the flow on the base, such as base-final
# or base-check-floorplan.
BASE_MAKE = $(MAKE) --no-print-directory ECO=0 FLOW_BUILD=$(BASE_FLOW_BUILD) SIGNOFF_CONFIG=$(BASE_SIGNOFF_CONFIG) \
  VIEWS_DIR=$(BASE_BUILD)/views SIGNOFF_OUT=$(BASE_BUILD)/signoff
.PHONY: base base-%
base: base-final
base-%:
	$(BASE_MAKE) $*

# ECO
# The plan compares the synthesized 1.1 netlist with the base layout and
# writes the odb edits: new cells, rewired base pins, new registers on their
# clock trees and in the scan chains, and the spare clusters. The layout step
# applies them to the routed base, repairs what they touch and routes the
# touched nets again.
global-route route: $(RESULTS_DIR)/5_route.def $(REPORTS_DIR)/5_route.rpt $(REPORTS_DIR)/5_route.png

ECO_PLAN = $(SCRIPTS_DIR)/eco_plan.py
ECO_FORCED = $(CURDIR)/eco/forced_points.txt
ECO_SPARES = $(CURDIR)/eco/spares.txt
ECO_HOLD = scan_en=0 scan_mode=0
ECO_SKIPPED_PORTS = scan_out.*
ECO_MAX_FANOUT = 8
ECO_BASE_DB = $(BASE_RESULTS)/6_final.odb
ECO_DIR = $(FLOW_BUILD)/eco
ECO_PATCH = $(ECO_DIR)/patch.tcl
ECO_SPARES_PATCH = $(ECO_DIR)/spares.tcl
ECO_ADDED = $(ECO_DIR)/added.txt
ECO_REPORT = $(REPORTS_DIR)/eco_plan.rpt
export ECO_BASE_DB ECO_PATCH ECO_SPARES_PATCH

ECO_PLAN_SETTINGS = SCAN_FLOPS ECO_HOLD ECO_SKIPPED_PORTS ECO_MAX_FANOUT
$(STAMP_DIR)/eco_plan.sha: $(RESULTS_DIR)/1_synth.v base-final FORCE
	$(call content_stamp,$(RESULTS_DIR)/1_synth.v $(BASE_RESULTS)/1_synth.v $(BASE_RESULTS)/6_final.v \
	  $(BASE_RESULTS)/6_final.def $(ECO_PLAN) $(ECO_FORCED) $(ECO_SPARES) $(SLOW_LIB_FILES),$(call settings,$(ECO_PLAN_SETTINGS)))

$(ECO_PATCH) $(ECO_SPARES_PATCH) $(ECO_ADDED) $(ECO_REPORT) &: $(STAMP_DIR)/eco_plan.sha
	@mkdir -p $(ECO_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(PYTHON) $(ECO_PLAN) --base-synth $(BASE_RESULTS)/1_synth.v --new-synth $(RESULTS_DIR)/1_synth.v \
	  --base-netlist $(BASE_RESULTS)/6_final.v --base-def $(BASE_RESULTS)/6_final.def --liberty $(SLOW_LIB_FILES) \
	  --scan-flops $(SCAN_FLOPS) --hold $(ECO_HOLD) --skip-ports '$(ECO_SKIPPED_PORTS)' --max-fanout $(ECO_MAX_FANOUT) \
	  --forced $(ECO_FORCED) --whole-cones --spares $(ECO_SPARES) --spares-patch $(ECO_SPARES_PATCH) \
	  --patch $(ECO_PATCH) --added $(ECO_ADDED) --report $(ECO_REPORT) > $(LOG_DIR)/eco_plan.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/eco_plan.log; exit 1; }

ECO_SETTINGS = ECO_ROUTING_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLEW_MARGIN CAP_MARGIN \
               SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN FILL_CELLS DETAILED_ROUTE_END_ITERATION \
               NUM_CORES
$(STAMP_DIR)/5_route.sha: $(ECO_PATCH) $(ECO_SPARES_PATCH) FORCE
	$(call content_stamp,$(ECO_BASE_DB) $(ECO_PATCH) $(ECO_SPARES_PATCH) $(SCRIPTS_DIR)/eco.tcl \
	  $(SCRIPTS_DIR)/route_report.tcl $(LAYOUT_KIT) $(FAST_LIB_FILES) $(SDC_SHIFT_FILE) $(RCX_RULES),$(call settings,$(ECO_SETTINGS)))

$(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def $(REPORTS_DIR)/5_route.rpt &: $(STAMP_DIR)/5_route.sha
	@mkdir -p $(REPORTS_DIR)
	$(call run_layout,$(SCRIPTS_DIR)/eco.tcl,$(LOG_DIR)/5_route.log)

# PICTURE
# The routed ECO layout with every cell that the base lacks in red and the
# spares in green
.PHONY: eco-picture
eco-picture: $(REPORTS_DIR)/6_final_eco.png

$(REPORTS_DIR)/6_final_eco.png: $(RESULTS_DIR)/6_final.def $(BASE_RESULTS)/6_final.def $(SCRIPTS_DIR)/eco_picture.py
	IMAGE_BASE_DEF=$(BASE_RESULTS)/6_final.def IMAGE_DEF=$(RESULTS_DIR)/6_final.def IMAGE_FILE=$@ \
	  IMAGE_SPARE_CELLS='spare_*' $(PYTHON) $(SCRIPTS_DIR)/eco_picture.py > $(LOG_DIR)/6_final_eco_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_final_eco_picture.log; exit 1; }
	@test -s $@
