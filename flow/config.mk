# DESIGN
export DESIGN_NAME ?= umbriel_pcr
export SDC_FILE ?= $(CURDIR)/constraints/func.sdc
export SDC_SHIFT_FILE ?= $(CURDIR)/constraints/shift.sdc
export SIGNOFF_SDC_DIR ?= /opt/signoff
export NUM_CORES ?= 8

# KIT
# Views come from the flow platform of the kit, which sign-off reads too. The
# 512x32 SRAM LEF is not in the platform and comes from the kit. The
# platform's SRAM Liberty files limit A_DOUT to 6.4e-14 pF, which no load
# meets, so all SRAM Liberty files come from the kit, which gives 0.064 pF.
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef) $(SRAM_DIR)/lef/$(1).lef)
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                     RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(call sram_lef,$(macro)))
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# SYNTHESIS
# Clock gates and the signal-hold cell are only instantiated by hand, and
# sg13g2_dfrbp_2 is barred as in the platform. Scan flops and latches are
# left to the scan steps, so that every mapped flop has exactly one scan twin.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
                        sg13g2_sdfbbp_1 sg13g2_dllrq_1 sg13g2_dllr_1 sg13g2_dlhq_1 \
                        sg13g2_dlhr_1 sg13g2_dlhrq_1

export SYNTH_KEEP_MODULES = umbriel_detector_lane umbriel_ring umbriel_sample_fetch umbriel_restart_ctrl

# FLOORPLAN
export PLACE_SITE = CoreSite
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 0.8
export CORE_MARGIN = 10.08
# The outline is fixed from the areas at RTL freeze: 2,621,826 um2 of routed
# cells and 753,417 um2 of macros at 63% give a 5:4 core of 2587.68 x
# 2067.66 um (547 rows) and a die of 2607.84 x 2090.34 um (5,451,270 um2).
# Without it the core is sized from the synthesized cells and CELL_GROWTH.
export FLOORPLAN_CORE ?= 2587.68 2067.66
# Scan, the clock trees and repair add about a quarter to the synthesized
# cell area.
export CELL_GROWTH = 1.25
export MACRO_HALO = 40
export MACRO_CORRIDOR_MIN = 200          # least opening between the rings
export SOUTH_BAND = 250
export LANE_BAND_DENSITY = 65
# The channel between the south macro rows holds the estimator's front end
# and the wrappers of the covariance memory and the CE bank, whose pins face
# each other across it at the east edge.
export SOUTH_CHANNEL = 400
# FFT buffer 1 stands two halos from the covariance, so no row is left
# between them.
export SOUTH_CORRIDOR = 80
export LANE_BAND_CELLS = g_lane* u_restart_ctrl*
export RING_MACROS = *u_ring*
export CE_BANK_MACROS = *u_channel_estimate*
export FFT_BUFFER0_MACRO = *u_fft.u_buffer*
export FFT_BUFFER1_MACRO = *u_estimator.u_fft_buffer*
export COVARIANCE_MACRO = *u_covariance*
export STREAM_STATE_MACRO = *u_synchronizer.u_state*

# PINS
export IO_LAYER = Metal2
export LANE_PIN_PITCH = 10
export SCAN_PIN_PITCH = 10
export MAC_PIN_PITCH = 6

# POWER
export PDN_RAIL_WIDTH = 0.44
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_PITCH = 75.6
export PDN_MACRO_STRAP_WIDTH = 2.0
export PDN_MACRO_STRAP_PITCH = 20.0

# PLACEMENT
export PLACE_DENSITY = 0.70
export ROUTABILITY_TARGET ?= 0.85
export PADDED_MASTERS = sg13g2_a22oi_1 sg13g2_a221oi_1
export REGION_DENSITY_TOLERANCE = 10
export UTILIZATION_TOLERANCE = 5

# SCAN
export SCAN_CHAINS = 8
export SCAN_FLOPS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export LOCKUP_LATCH = sg13g2_dllrq_1
export TIE_HIGH_CELL = sg13g2_tiehi

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export LANE_CLOCK_MUXES = u_lane0_clock_mux.u_mux u_lane1_clock_mux.u_mux
export LANE_SHIFT_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
export CTS_MAX_SKEW = 0.5
# Without a margin, setup read 0.2 to 0.5 ns worse at global route than
# after the tree, so the repair after the tree aims at 0.2 ns in hand.
export SETUP_SLACK_MARGIN = 0.2
# Hold into the SRAM pins needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Capacity kept back from the global route on each layer. Metal2 and Metal3
# carry the pin access and give most. The estimator's traffic to the west
# crosses a column of the TopMetal1 strap's via stacks at x = 1649 um, which
# take about four horizontal tracks from each gcell there. With 0.4 on
# Metal3 and 0.15 on Metal5, six gcell edges on that column overflowed by one
# track while the die as a whole used a quarter of its capacity.
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.1
# Share of the slew and capacitance limits kept in hand by the repair at
# global route, in percent
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Least hold slack on the extracted wires below which hold is repaired and
# the block routed again
export ECO_HOLD_SLACK_MARGIN = 0.08
# Least setup slack at the slow corner from which a detailed route starts
export ROUTE_LEAST_SETUP_SLACK = -0.1
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export DETAILED_ROUTE_END_ITERATION = 64
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# OVERRIDES
# LANE_BAND_HEIGHT fixes the band between macro rows A and B, in place of the
# height derived from the netlist.
export LANE_BAND_HEIGHT
