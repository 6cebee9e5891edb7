# DESIGN
export DESIGN_NAME = umbriel_lane_tile
export SDC_FILE = $(CURDIR)/constraints/tile_func.sdc
export SDC_SHIFT_FILE = $(CURDIR)/constraints/tile_shift.sdc
export SIGNOFF_SDC_DIR ?= /opt/signoff
export NUM_CORES = 4

# KIT
# As for the flat block: cell views from the flow platform, SRAM Liberty
# from the kit, whose A_DOUT capacitance limit a load can meet.
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# SYNTHESIS
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
                        sg13g2_sdfbbp_1 sg13g2_dllrq_1 sg13g2_dllr_1 sg13g2_dlhq_1 \
                        sg13g2_dlhr_1 sg13g2_dlhrq_1
export SYNTH_KEEP_MODULES =

# FLOORPLAN
export PLACE_SITE = CoreSite
export CORE_UTILIZATION = 63
export CORE_MARGIN = 10.08
# The outline is sized from the synthesized cells until it is fixed here as
# "WIDTH HEIGHT" of the core. It is fixed at the size of the signed-off tile
# of release 2.0, which the top's outline was built around.
export FLOORPLAN_CORE = 784.80 1073.52
export CELL_GROWTH = 1.25
export MACRO_HALO = 40
export RING_MACROS = *u_ring*

# PINS
export IO_LAYER = Metal2

# POWER
export PDN_RAIL_WIDTH = 0.44
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_PITCH = 75.6
export PDN_MACRO_STRAP_WIDTH = 2.0
export PDN_MACRO_STRAP_PITCH = 20.0

# PLACEMENT
export PLACE_DENSITY = 0.70
export PADDED_MASTERS = sg13g2_a22oi_1 sg13g2_a221oi_1
export REGION_DENSITY_TOLERANCE = 10
export UTILIZATION_TOLERANCE = 5

# SCAN
export SCAN_CHAINS = 2
export SCAN_FLOPS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export LOCKUP_LATCH = sg13g2_dllrq_1
export TIE_HIGH_CELL = sg13g2_tiehi

# CLOCK TREE
# One tree from the clock pin. The tile has no lane clock of its own.
export LANE_CLOCK_MUXES =
export LANE_SHIFT_DELAY_CELLS =
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.3
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ECO_HOLD_SLACK_MARGIN = 0.08
export ROUTE_LEAST_SETUP_SLACK = -0.1
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export DETAILED_ROUTE_END_ITERATION = 64
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# EQUIVALENCE
# The tile has one clock pin, which carries scan_clk in shift mode only.
EQUIV_NETLIST_STAGE = 6_final
EQUIV_CLOCKS = core_clk
EQUIV_RESETS = rst_n=0
EQUIV_CONSTANTS = scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS = scan_out

# SETTINGS OF OTHER LEVELS
# A make called from the repository's root exports the flat block's
# settings. Those that the shared rules or synthesis read are cleared here,
# so that the tile's stamps and netlist do not depend on how make was called.
export VERILOG_DEFINES =
export SYNTH_BLACKBOXES =
export LEVEL_FLOORPLAN_SETTINGS =
export CORE_ASPECT_RATIO =
export MACRO_CORRIDOR_MIN =
export SOUTH_BAND =
export SOUTH_CHANNEL =
export SOUTH_CORRIDOR =
export LANE_BAND_DENSITY =
export LANE_BAND_CELLS =
export LANE_BAND_HEIGHT =
export CE_BANK_MACROS =
export FFT_BUFFER0_MACRO =
export FFT_BUFFER1_MACRO =
export COVARIANCE_MACRO =
export STREAM_STATE_MACRO =
export LANE_PIN_PITCH =
export SCAN_PIN_PITCH =
export MAC_PIN_PITCH =
