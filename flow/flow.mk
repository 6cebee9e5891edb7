FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
# Each level of the design has its own settings file; the flat two-lane
# block's is the default.
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
include $(FLOW_CONFIG)

# FOLDERS
FLOW_BUILD ?= $(CURDIR)/build/$(DESIGN_NAME)
export RESULTS_DIR = $(FLOW_BUILD)/results
export REPORTS_DIR = $(FLOW_BUILD)/reports
export LOG_DIR = $(FLOW_BUILD)/logs
export SYNTH_DIR = $(FLOW_BUILD)/synth
export SCRIPTS_DIR ?= $(CURDIR)/flow
STAMP_DIR = $(FLOW_BUILD)/stamps

# SOURCES
# The RTL list comes from the level's design file, so that synthesis,
# simulation and sign-off read the same files.
DESIGN_FILE ?= design.json
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["$(1)"]))' 2>/dev/null)
VERILOG_FILES := $(call design_list,files)
VERILOG_INCLUDE_DIRS := $(call design_list,inc)
export VERILOG_FILES VERILOG_INCLUDE_DIRS

include $(CURDIR)/tools/tools.mk

# CONTENT STAMPS
# A stage reruns only when the content of its inputs or settings changes. The
# stamp is rewritten only then, so its date is what make compares.
settings = $(foreach name,$(1),$(name)=$($(name)))
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts global-route route final flow-clean FORCE
FORCE:

LAYOUT_KIT = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(RC_FILE) $(SCRIPTS_DIR)/load.tcl \
             $(SDC_FILE) $(wildcard $(SIGNOFF_SDC_DIR)/sdc.tcl)

# SYNTHESIS
synth: $(RESULTS_DIR)/1_synth.v

$(STAMP_DIR)/1_synth.sha: FORCE
	$(call content_stamp,$(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SLOW_LIB_FILES) $(TECH_LEF),$(call settings,DESIGN_NAME DONT_USE_CELLS VERILOG_INCLUDE_DIRS SYNTH_KEEP_MODULES VERILOG_DEFINES SYNTH_BLACKBOXES))

$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.sha
	@test -n "$(VERILOG_FILES)" || { echo "synthesis: $(DESIGN_FILE) gives no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR) $(RESULTS_DIR) $(REPORTS_DIR)
	$(call run_synth,$(LOG_DIR)/1_synth.log)
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $@

# FLOORPLAN
floorplan: $(RESULTS_DIR)/2_4_pdn.odb

FLOORPLAN_SETTINGS = PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CELL_GROWTH MACRO_HALO \
                     MACRO_CORRIDOR_MIN SOUTH_BAND SOUTH_CHANNEL SOUTH_CORRIDOR LANE_BAND_DENSITY LANE_BAND_CELLS \
                     FLOORPLAN_CORE LANE_BAND_HEIGHT RING_MACROS CE_BANK_MACROS FFT_BUFFER0_MACRO \
                     FFT_BUFFER1_MACRO COVARIANCE_MACRO STREAM_STATE_MACRO $(LEVEL_FLOORPLAN_SETTINGS)
$(STAMP_DIR)/2_1_floorplan.sha: $(RESULTS_DIR)/1_synth.v FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/floorplan.tcl $(LAYOUT_KIT),$(call settings,$(FLOORPLAN_SETTINGS)))

$(RESULTS_DIR)/2_1_floorplan.odb $(RESULTS_DIR)/floorplan_regions.txt &: $(STAMP_DIR)/2_1_floorplan.sha
	$(call run_layout,$(SCRIPTS_DIR)/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log)

PINS_SETTINGS = IO_LAYER LANE_PIN_PITCH SCAN_PIN_PITCH MAC_PIN_PITCH MACRO_HALO
$(STAMP_DIR)/2_2_pins.sha: $(RESULTS_DIR)/2_1_floorplan.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/pins.tcl $(LAYOUT_KIT),$(call settings,$(PINS_SETTINGS)))

$(RESULTS_DIR)/2_2_pins.odb: $(STAMP_DIR)/2_2_pins.sha
	$(call run_layout,$(SCRIPTS_DIR)/pins.tcl,$(LOG_DIR)/2_2_pins.log)

$(STAMP_DIR)/2_3_scan_replace.sha: $(RESULTS_DIR)/2_2_pins.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/scan_replace.tcl $(LAYOUT_KIT),$(call settings,SCAN_FLOPS))

$(RESULTS_DIR)/2_3_scan_replace.odb: $(STAMP_DIR)/2_3_scan_replace.sha
	$(call run_layout,$(SCRIPTS_DIR)/scan_replace.tcl,$(LOG_DIR)/2_3_scan_replace.log)

PDN_SETTINGS = PDN_RAIL_WIDTH PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_MACRO_STRAP_WIDTH PDN_MACRO_STRAP_PITCH
$(STAMP_DIR)/2_4_pdn.sha: $(RESULTS_DIR)/2_3_scan_replace.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/pdn.tcl $(wildcard $(SCRIPTS_DIR)/clock_spines.tcl) $(LAYOUT_KIT),$(call settings,$(PDN_SETTINGS)))

$(RESULTS_DIR)/2_4_pdn.odb: $(STAMP_DIR)/2_4_pdn.sha
	$(call run_layout,$(SCRIPTS_DIR)/pdn.tcl,$(LOG_DIR)/2_4_pdn.log)

# PLACEMENT
place: $(RESULTS_DIR)/3_place.def $(REPORTS_DIR)/3_1_global_place.rpt $(REPORTS_DIR)/3_place.rpt \
       $(REPORTS_DIR)/3_place_shift.rpt $(REPORTS_DIR)/3_place.png

$(STAMP_DIR)/3_1_global_place.sha: $(RESULTS_DIR)/2_4_pdn.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/global_place.tcl $(LAYOUT_KIT),$(call settings,PLACE_DENSITY ROUTABILITY_TARGET PADDED_MASTERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER))

$(RESULTS_DIR)/3_1_global_place.odb: $(STAMP_DIR)/3_1_global_place.sha
	$(call run_layout,$(SCRIPTS_DIR)/global_place.tcl,$(LOG_DIR)/3_1_global_place.log)

$(STAMP_DIR)/3_2_scan_stitch.sha: $(RESULTS_DIR)/3_1_global_place.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/scan_stitch.tcl $(SCAN_BLOCK_CHAINS) $(LAYOUT_KIT),$(call settings,SCAN_CHAINS SCAN_FLOPS LOCKUP_LATCH TIE_HIGH_CELL))

$(RESULTS_DIR)/3_2_scan_stitch.odb: $(STAMP_DIR)/3_2_scan_stitch.sha
	$(call run_layout,$(SCRIPTS_DIR)/scan_stitch.tcl,$(LOG_DIR)/3_2_scan_stitch.log)

$(STAMP_DIR)/3_3_place.sha: $(RESULTS_DIR)/3_2_scan_stitch.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/place.tcl $(LAYOUT_KIT),$(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER))

$(RESULTS_DIR)/3_3_place.odb $(RESULTS_DIR)/3_place.def &: $(STAMP_DIR)/3_3_place.sha
	$(call run_layout,$(SCRIPTS_DIR)/place.tcl,$(LOG_DIR)/3_3_place.log)

# PLACEMENT REPORTS
REPORT_SETTINGS = MACRO_HALO
$(STAMP_DIR)/3_1_global_place_report.sha: $(RESULTS_DIR)/3_1_global_place.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/report_place.tcl $(RESULTS_DIR)/floorplan_regions.txt $(LAYOUT_KIT),$(call settings,$(REPORT_SETTINGS)))

$(REPORTS_DIR)/3_1_global_place.rpt: $(STAMP_DIR)/3_1_global_place_report.sha
	@mkdir -p $(@D)
	REPORT_DB=$(RESULTS_DIR)/3_1_global_place.odb REPORT_FILE=$@ REPORT_SDC= \
	  $(call run_layout,$(SCRIPTS_DIR)/report_place.tcl,$(LOG_DIR)/3_1_global_place_report.log)

$(STAMP_DIR)/3_place_report.sha: $(RESULTS_DIR)/3_3_place.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/report_place.tcl $(RESULTS_DIR)/floorplan_regions.txt $(LAYOUT_KIT) $(SDC_SHIFT_FILE),$(call settings,$(REPORT_SETTINGS)))

$(REPORTS_DIR)/3_place.rpt: $(STAMP_DIR)/3_place_report.sha
	@mkdir -p $(@D)
	REPORT_DB=$(RESULTS_DIR)/3_3_place.odb REPORT_FILE=$@ REPORT_SDC=$(SDC_FILE) \
	  $(call run_layout,$(SCRIPTS_DIR)/report_place.tcl,$(LOG_DIR)/3_place_report.log)

$(REPORTS_DIR)/3_place_shift.rpt: $(STAMP_DIR)/3_place_report.sha
	@mkdir -p $(@D)
	REPORT_DB=$(RESULTS_DIR)/3_3_place.odb REPORT_FILE=$@ REPORT_SDC=$(SDC_SHIFT_FILE) \
	  $(call run_layout,$(SCRIPTS_DIR)/report_place.tcl,$(LOG_DIR)/3_place_shift_report.log)

# The picture is drawn by OpenROAD's GUI from the DEF.
$(STAMP_DIR)/3_place_image.sha: $(RESULTS_DIR)/3_place.def FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/image.tcl,)

$(REPORTS_DIR)/3_place.png: $(STAMP_DIR)/3_place_image.sha
	IMAGE_DEF=$(RESULTS_DIR)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(SCRIPTS_DIR)/image.tcl > $(LOG_DIR)/3_place_image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/3_place_image.log; exit 1; }
	@test -s $@

# CLOCK TREE
cts: $(RESULTS_DIR)/4_cts.odb $(REPORTS_DIR)/4_cts.rpt

CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_BUF_LIST CLOCK_ROOT_PORTS CLOCK_ROOT_DRIVE LANE_CLOCK_MUXES LANE_SHIFT_DELAY_CELLS CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(STAMP_DIR)/4_cts.sha: $(RESULTS_DIR)/3_3_place.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/cts.tcl $(wildcard $(SCRIPTS_DIR)/clock_spines.tcl) $(LAYOUT_KIT) $(FAST_LIB_FILES) $(SDC_SHIFT_FILE),$(call settings,$(CTS_SETTINGS)))

$(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.def $(REPORTS_DIR)/4_cts.rpt &: $(STAMP_DIR)/4_cts.sha
	@mkdir -p $(REPORTS_DIR)
	$(call run_layout,$(SCRIPTS_DIR)/cts.tcl,$(LOG_DIR)/4_cts.log)

# ROUTING
# global-route stops after the global route and its antenna repair, so that
# a change can be judged there before a detailed route is spent on it.
global-route: $(RESULTS_DIR)/5_1_global_route.odb $(REPORTS_DIR)/5_1_global_route.rpt
route: $(RESULTS_DIR)/5_route.def $(REPORTS_DIR)/5_route.rpt $(REPORTS_DIR)/5_route.png

ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS SLEW_MARGIN CAP_MARGIN HOLD_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN ECO_SETUP_SLACK_MARGIN ROUTED_REPAIR_ROUNDS CLOCK_PIN_DELAYS CLOCK_PIN_DELAY_CELL ANTENNA_DIODE ANTENNA_RATIO_MARGIN \
                 FILL_CELLS DETAILED_ROUTE_END_ITERATION ROUTE_LEAST_SETUP_SLACK GLOBAL_ROUTE_SETUP_MARGIN GLOBAL_ROUTE_ROUNDS GLOBAL_ROUTE_REPAIR_ROUNDS NUM_CORES
$(STAMP_DIR)/5_route.sha: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/route.tcl $(SCRIPTS_DIR)/route_report.tcl $(ROUTED_REPAIR_SCRIPT) $(wildcard $(SCRIPTS_DIR)/block_antennas.tcl) $(LAYOUT_KIT) $(FAST_LIB_FILES) $(SDC_SHIFT_FILE) $(RCX_RULES),$(call settings,$(ROUTE_SETTINGS)))

$(RESULTS_DIR)/5_1_global_route.odb $(RESULTS_DIR)/5_1_global_route.def $(REPORTS_DIR)/5_1_global_route.rpt &: $(STAMP_DIR)/5_route.sha
	@mkdir -p $(REPORTS_DIR)
	ROUTE_GLOBAL_ONLY=1 $(call run_layout,$(SCRIPTS_DIR)/route.tcl,$(LOG_DIR)/5_1_global_route.log)

$(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def $(REPORTS_DIR)/5_route.rpt &: $(STAMP_DIR)/5_route.sha
	@mkdir -p $(REPORTS_DIR)
	$(call run_layout,$(SCRIPTS_DIR)/route.tcl,$(LOG_DIR)/5_route.log)

$(STAMP_DIR)/5_route_image.sha: $(RESULTS_DIR)/5_route.def FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/image.tcl,)

$(REPORTS_DIR)/5_route.png: $(STAMP_DIR)/5_route_image.sha
	IMAGE_DEF=$(RESULTS_DIR)/5_route.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(SCRIPTS_DIR)/image.tcl > $(LOG_DIR)/5_route_image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/5_route_image.log; exit 1; }
	@test -s $@

# ECO ON THE ROUTED DESIGN
# A level that names changes in ECO_DRIVER_BUFFERS, ECO_LOAD_BUFFERS or
# ECO_CLOCK_PIN_DELAYS gets them on the routed database in a stage of its own (flow/eco.tcl),
# timed on the route's extraction scaled as sign-off scales each corner
# (SPEF_SCALE_slow, SPEF_SCALE_fast). ROUTED_STAGE names the routed database
# that the final stage and the routed checks read: 5_3_eco on such a level,
# 5_route on any other.
ROUTED_STAGE = $(if $(strip $(ECO_DRIVER_BUFFERS)$(ECO_LOAD_BUFFERS)$(ECO_CLOCK_PIN_DELAYS)),5_3_eco,5_route)
export ROUTED_STAGE
ECO_SETTINGS = ECO_DRIVER_BUFFERS ECO_LOAD_BUFFERS ECO_CLOCK_PIN_DELAYS ECO_SETUP_MARGIN ECO_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN CLOCK_PIN_DELAY_CELL FILL_CELLS DETAILED_ROUTE_END_ITERATION \
               SPEF_SCALE_slow SPEF_SCALE_fast NUM_CORES
ECO_DIR = $(FLOW_BUILD)/eco
export ECO_SPEF_SLOW = $(ECO_DIR)/5_route_slow.spef
export ECO_SPEF_FAST = $(ECO_DIR)/5_route_fast.spef
.PHONY: eco
eco: $(RESULTS_DIR)/$(ROUTED_STAGE).odb

$(ECO_DIR)/5_route_%.spef: $(RESULTS_DIR)/5_route.spef
	@mkdir -p $(@D)
	@test -n "$(SPEF_SCALE_$*)" || { echo "eco: no capacitance scale for corner $*"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	@grep -qx '\*C_UNIT $(SPEF_SCALE_$*) PF' $@ || { echo "eco: $< has no '*C_UNIT 1 PF' line"; rm -f $@; exit 1; }

$(STAMP_DIR)/5_3_eco.sha: $(RESULTS_DIR)/5_route.odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) FORCE
	$(call content_stamp,$(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.spef $(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/route_report.tcl $(LAYOUT_KIT) $(FAST_LIB_FILES) $(ECO_SLOW_LIB_FILES) $(ECO_FAST_LIB_FILES) $(SDC_SHIFT_FILE) $(RCX_RULES),$(call settings,$(ECO_SETTINGS)))

$(RESULTS_DIR)/5_3_eco.odb $(RESULTS_DIR)/5_3_eco.def $(RESULTS_DIR)/5_3_eco.spef $(REPORTS_DIR)/5_3_eco.rpt &: $(STAMP_DIR)/5_3_eco.sha
	@mkdir -p $(REPORTS_DIR)
	$(call run_layout,$(SCRIPTS_DIR)/eco.tcl,$(LOG_DIR)/5_3_eco.log)

# FINAL
# The routed design is written as DEF and Verilog, and the GDS is merged from
# the DEF and the kit's cell and SRAM layouts.
final: $(RESULTS_DIR)/6_final.gds

export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export BLOCK_GDS_FILES
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt

$(STAMP_DIR)/6_final.sha: $(RESULTS_DIR)/$(ROUTED_STAGE).odb FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/final.tcl $(LAYOUT_KIT),)

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: $(STAMP_DIR)/6_final.sha
	$(call run_layout,$(SCRIPTS_DIR)/final.tcl,$(LOG_DIR)/6_final.log)

$(STAMP_DIR)/6_final_gds.sha: $(RESULTS_DIR)/6_final.def FORCE
	$(call content_stamp,$< $(SCRIPTS_DIR)/gds.py $(GDS_FILES) $(BLOCK_GDS_FILES) $(KLAYOUT_TECH_FILE),)

$(RESULTS_DIR)/6_final.gds: $(STAMP_DIR)/6_final_gds.sha
	GDS_DEF=$(RESULTS_DIR)/6_final.def GDS_OUT=$@ $(PYTHON) $(SCRIPTS_DIR)/gds.py > $(LOG_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_final_gds.log; exit 1; }

# CHECKS
PYTHON = $(or $(PYTHON_EXE),python3)
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(RESULTS_DIR)/3_place.def
	$(PYTHON) $(CURDIR)/checks/floorplan_check.py $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/floorplan_regions.txt

# Faulty copies of the placed DEF, each of which the check must fail
check-floorplan-bad: $(RESULTS_DIR)/3_place.def
	$(PYTHON) $(CURDIR)/tests/cases/floorplan_bad/make_bad_defs.py $(RESULTS_DIR)/3_place.def \
	  $(RESULTS_DIR)/floorplan_regions.txt $(FLOW_BUILD)/floorplan_bad

flow-clean:
	rm -rf $(FLOW_BUILD)

# An including Makefile keeps its own first target as the default.
.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
