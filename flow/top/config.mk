# DESIGN
# The parent make exports the flat block's constraints, so these are set
# outright.
export DESIGN_NAME = umbriel_pcr
export SDC_FILE = $(CURDIR)/constraints/pcr12_func.sdc
export SDC_SHIFT_FILE = $(CURDIR)/constraints/pcr12_shift.sdc

# The kit, synthesis, scan, clock tree and routing settings are the flat
# block's. What differs at the top follows.
include $(CURDIR)/flow/config.mk

TOP_BUILD ?= $(CURDIR)/build/umbriel_pcr12
export VERILOG_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines") or []))')

# LANE TILE
# The tile is a hardened macro, kept as a black box in synthesis and timed by
# its Liberty. TOP_TILE_VIEWS=standin takes views written from the tile's
# ports and the planned size, for runs before the tile's own flow has written
# its views.
export TILE_MASTER = umbriel_lane_tile
TOP_TILE_VIEWS ?= abstract
ifeq ($(TOP_TILE_VIEWS),standin)
TILE_VIEW_DIR = $(TOP_BUILD)/tile_standin
else ifeq ($(TOP_TILE_VIEWS),abstract)
TILE_VIEW_DIR = $(CURDIR)/build/umbriel_lane_tile_abstract/views
else
TILE_VIEW_DIR = $(CURDIR)/build/umbriel_lane_tile/views
endif
export TILE_LEF = $(TILE_VIEW_DIR)/$(TILE_MASTER).lef
TILE_STANDIN_SIZE = 800 900
# The tile's own tree is kept near 0.8 ns, and the top's tree reaches the
# tile's clock pin that much earlier than its own registers.
export TILE_CLOCK_LATENCY = 0.8

export BLOCK_GDS_FILES = $(CURDIR)/build/umbriel_lane_tile/results/6_final.gds
export SYNTH_BLACKBOXES = $(TILE_MASTER)
export ADDITIONAL_LEFS += $(TILE_LEF)
export SLOW_LIB_FILES += $(TILE_VIEW_DIR)/$(TILE_MASTER)_slow.lib
export FAST_LIB_FILES += $(TILE_VIEW_DIR)/$(TILE_MASTER)_fast.lib
# Laid out against the tile abstract, the top's routed ECO is timed against
# the tile that is built, whose Liberty differs from the abstract's.
ifeq ($(TOP_TILE_VIEWS),abstract)
export ECO_SLOW_LIB_FILES = $(filter-out $(TILE_VIEW_DIR)/%,$(SLOW_LIB_FILES)) \
  $(CURDIR)/build/umbriel_lane_tile/views/$(TILE_MASTER)_slow.lib
export ECO_FAST_LIB_FILES = $(filter-out $(TILE_VIEW_DIR)/%,$(FAST_LIB_FILES)) \
  $(CURDIR)/build/umbriel_lane_tile/views/$(TILE_MASTER)_fast.lib
endif

# SCAN
# The tile's two chains join the top's eight as segments, from the chain list
# that the tile's own stitch wrote.
export SCAN_BLOCK_CHAINS = $(CURDIR)/build/umbriel_lane_tile/results/scan_chains.txt

# SYNTHESIS
# The channel's units are built in place as kept modules, so that the
# floorplan can count their area by name.
export SYNTH_KEEP_MODULES = umbriel_round_assembler umbriel_restart_ctrl umbriel_sample_merge

# FLOORPLAN
# The outline came from the tile's LEF and the top's own synthesized area at
# the RTL freeze of release 2.0, and is fixed since.
export FLOORPLAN_CORE = 3827.52 3054.24
export TILE_INSTANCES = *u_tile
export TILE_HALO = 40
export TILE_GAP = 80
export TILE_WEST_CORRIDOR = 20
# Rows for the core clock tree down the middle of the lower row's gaps
export TILE_SPINE = 30
# Cells along the covariance memory's pin edge, beyond its halo
export COVARIANCE_EDGE_DEPTH = 60
export COVARIANCE_EDGE_DENSITY = 55
export CE_BANK_MACROS = *u_channel_estimate*
# Cells along the west side of bank 2 and the covariance memory. At 50%
# the placer left both edge bands nearly empty and packed their cells in a
# band just outside, where 108 gcell edges went over capacity at global
# route (run 030).
export STACK_EDGE_DEPTH = 120
export STACK_EDGE_DENSITY = 55
# The channel between the tile rows holds these units at a lower density
# than the rest, since every tile pin reaches into it.
export CHANNEL_CELLS = u_round_assembler* u_restart_ctrl* u_sample_merge*
export CHANNEL_DENSITY = 60
export CHANNEL_MIN = 160
# Rows for the second back end, between bank 1 and the covariance, and for
# the estimator's output, between bank 2 and FFT buffer 1
export EAST_ROWS_MIN = 300
export CORNER_ROWS_MIN = 120
LEVEL_FLOORPLAN_SETTINGS = TILE_MASTER TILE_INSTANCES TILE_HALO TILE_GAP TILE_WEST_CORRIDOR TILE_SPINE \
                           COVARIANCE_EDGE_DEPTH COVARIANCE_EDGE_DENSITY STACK_EDGE_DEPTH STACK_EDGE_DENSITY CHANNEL_CELLS \
                           CHANNEL_DENSITY CHANNEL_MIN EAST_ROWS_MIN CORNER_ROWS_MIN MAC_PIN_PITCH

# EQUIVALENCE
# The final netlist, routed ECO included, is the one proved. The tiles are
# cells of their Liberty in the reference and in both netlists.
EQUIV_NETLIST_STAGE = 6_final
EQUIV_CLOCKS = core_clk fe0_clk fe1_clk scan_clk
EQUIV_RESETS = core_rst_n=0 fe0_rst_n=0 fe1_rst_n=0
EQUIV_CONSTANTS = scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS = scan_out
# The tiles' scan inputs, stitched into the block's chains at placement,
# are held off in functional mode by scan_en and tied low in the RTL.
EQUIV_TIED_BLOCK_PINS = umbriel_lane_tile.scan_in

# CLOCK TREE
# The top's core tree is about 0.7 ns longer than the flat block's, and lane
# 0's tree, beside its pins, about 1.1 ns long. With the flat block's two
# delay cells its shift clock came 1.4 ns before the core tree, and hold from
# its FIFO storage into the read registers missed by 0.85 ns in shift mode,
# where the repair could not add delay because the same paths bind setup in
# functional mode. Lane 1's FIFO stands in the channel, so its tree is longer
# and its shift clock comes later than the core tree's, on paths that hold
# repair can pad.
# The core clock pin is 1.8 mm from the clock mux in the channel.
# The tree's cells are named. Left to choose, the builder kept the tree of
# the top's synthesis against the scaled tile views (run 026) to buffers alone,
# and reached 3.87 ns of latency at the tree; with inverters and buffers
# named, as the tree of run 020 had them, it reached 3.25 ns.
export CTS_BUF_LIST = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 \
                      sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_ROOT_PORTS = core_clk
export CLOCK_ROOT_DRIVE = 8
export LANE_SHIFT_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1

# The routed-design check reads the top's pending rows with this suffix, so
# that a row of the top stands apart from the tile's and the flat block's.
export ROUTED_KEY_SUFFIX = _pcr12

# The lane report leaves the tiles' clock pins out of the core clock's skew
# and insertion: each stands for a tile's own tree.
export LANE_BLOCK_MASTERS = $(TILE_MASTER)

# ROUTING
# The congestion of the first global route was nine parts in ten vertical:
# along the west die edge beside tiles 0 and 3, where lane 1's FIFO write
# side climbs to the channel, and west of the stacked bank 2 and covariance
# memory. The vertical layers keep back less than in the flat block. What
# remained was horizontal, at the pin edges of bank 2 and the covariance
# memory, so Metal3 keeps back less as well.
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5 0.05
# With the clock spines the overflow left after three rounds of reroute and
# repair was one or two tracks at the covariance memory's north-west corner
# and on the die's east edge beside it. The horizontal layers keep back a
# little less, and the router gets more rounds to clear the rest.
export GLOBAL_ROUTE_ROUNDS = 200
# The reroute-and-repair rounds stop at the first accepted route. In run 030
# the fourth round was the first without an edge over capacity.
export GLOBAL_ROUTE_REPAIR_ROUNDS = 5
# The SRAM data inputs of bank 2 and the covariance memory lost 0.5 ns to
# detours at global route, so setup is repaired there too.
export GLOBAL_ROUTE_SETUP_MARGIN = 0.05
# Four accumulator bits of the estimator's front end (u_front.acc) read up to
# 0.22 ns short on the global route's estimates, which the repair there does
# not shorten. They met after the tree, and extraction reads them better
# again. In run 023 the last round's global route read -0.745 ns on bank 2's
# data inputs and the detailed route's extraction -0.305 ns, so the global
# route's estimates run about 0.45 ns pessimistic here, and a detailed route
# starts from -0.8 ns. Sign-off's slack target is unchanged.
export ROUTE_LEAST_SETUP_SLACK = -0.8
# Placement swells cells to 80% of each gcell's routing capacity here, not
# the 85% of the tile. At 85% the top's global route oscillated between 4
# and 73 gcell edges over capacity by one track, beside the covariance
# memory and in the gaps between the lower tiles, and never converged.
export ROUTABILITY_TARGET = 0.80
# After the detailed route, setup and hold are repaired on the extracted wires
# by the router's own routed repair (flow/route.tcl, tools/), for at most six
# rounds.
export ROUTED_REPAIR_ROUNDS = 6
# Sign-off reads the slow corner with 1.12 times the extracted capacitance
# (SPEF_SCALE_slow), which took the top's setup of run 023 from +0.028 ns
# to -0.243 ns in the flat timing, so the repair aims at 0.3 ns on the
# nominal extraction.
export ECO_SETUP_SLACK_MARGIN = 0.3
# After the repair in run 023 the estimator's weight registers still missed
# setup by up to 0.150 ns, on paths of some 45 gates from log_total_step and
# det_step that run 2.4 times their span round the bank 2 and covariance
# stack, with their capture clocks 0.08 to 0.13 ns early. The paths that
# these registers launch had 0.70 to 2.28 ns (determinant 0.19 ns) and their
# hold 0.26 ns at the fast corner, so their clocks are delayed. Two buffers
# took them to 2.93 ns of insertion, over the rest of the tree, so each gets
# one. quadratic, with 0.08 ns on the paths it launches, is left to the
# repair. The extracted tree reached bank 1, the stream-state memory, the
# covariance memory and FFT buffer 1 at 2.11 to 2.21 ns, 0.61 ns before the
# latest register (skew limit 0.6 ns over both levels); the paths that they
# launch had 0.65 ns or more, so they get one buffer each too.
export CLOCK_PIN_DELAYS = u_estimator.u_weights.log_determinant[*]*/CLK 1 u_estimator.u_weights.log_total[*]*/CLK 1 \
                          u_estimator.u_weights.recip[*]*/CLK 1 u_estimator.u_weights.determinant[*]*/CLK 1 \
                          u_estimator.g_bank[1].u_channel_estimate.g_512x64.u_macro/A_CLK 1 \
                          u_synchronizer.u_state.g_64x64.u_macro/A_CLK 1 \
                          u_estimator.u_covariance.g_256x64.u_macro/A_CLK 1 \
                          u_estimator.u_fft_buffer.g_512x32.u_macro/A_CLK 1
export CLOCK_PIN_DELAY_CELL = sg13g2_buf_2
# ECO on the routed top (flow/eco.tcl, stage 5_3_eco). In the flat timing of
# both routed levels with sign-off's scaled parasitics (run 028) the restart
# controller's abort registers missed setup by 0.117 ns into the tiles'
# fetch: each sg13g2_sdfrbpq_2 drove 0.26 pF of wire across the channel to
# two tiles, with 0.83 ns of slew, and the tile's Liberty view, which the
# route's repair times, reads these pins 0.12 ns more hopeful than the flat
# netlist at that slew. A buffer at each register takes the wire. The tiles'
# flag_valid pins drive the restart controller's queue across the channel
# the same way (72 fF and 0.46 ns of slew at tile 2 in run 030, which missed
# setup by 0.002 ns in sign-off), so each gets a buffer at the pin.
export ECO_DRIVER_BUFFERS = u_restart_ctrl.abort_lanes_channel[*]*/Q sg13g2_buf_16 \
                            g_lane[*].u_tile/flag_valid sg13g2_buf_8
# The covariance memory's byte-mask pins are tied high through the net that
# synthesis shares with the flops' constant inputs, and the repair draws that
# net as a tree of some twenty branches over long wires: 0.70 to 1.30 ns of
# slew at nine of these pins in run 032 against 0.595 ns (0.84 ns at three
# in run 030). Each branch reaches its pins through a buffer beside the
# memory.
export ECO_LOAD_BUFFERS = u_estimator.u_covariance.g_256x64.u_macro/A_BM[*] sg13g2_buf_4
# The tree reached the stream-state memory, FFT buffer 1 and bank 1 at 2.60
# to 2.66 ns over both levels in run 029, 0.62 ns or more before the latest
# sinks (skew limit 0.6 ns). The paths that these memories launch had
# 0.46 ns or more and their inputs' hold 0.11 ns, so they get one more
# delay. The weights' reciprocal registers, delayed too in run 029, meet
# setup without it on the layout of run 030 and would then be the latest
# sinks (skew 0.636 ns), so they are left alone.
export ECO_CLOCK_PIN_DELAYS = u_synchronizer.u_state.g_64x64.u_macro/A_CLK 1 \
                              u_estimator.u_fft_buffer.g_512x32.u_macro/A_CLK 1 \
                              u_estimator.g_bank[1].u_channel_estimate.g_512x64.u_macro/A_CLK 1
# The ECO's timing takes clock reconvergence pessimism off a path that starts
# or ends at a tile's pin, and sign-off, which times the tile through its
# Liberty view, does not (0.19 ns on tile 3's flag_valid into the restart
# controller's queue, which sign-off read at -0.005 ns after sizing to
# 0.1 ns in run 031). Sizing aims at 0.3 ns to cover it.
export ECO_SETUP_MARGIN = 0.3
# Sign-off read hold into the stream-state memory's data pins at -0.011 ns
# at the fast corner in run 032, where this timing read +0.006 ns, so hold
# is repaired to 0.05 ns.
export ECO_HOLD_MARGIN = 0.05
