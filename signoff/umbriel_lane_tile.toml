include = "signoff/umbriel_lane_tile.limits.toml"
design = "designs/umbriel_lane_tile.json"
patience = 2

[files]
synth = "build/umbriel_lane_tile/results/1_synth.v"
def = "build/umbriel_lane_tile/results/6_final.def"
gds = "build/umbriel_lane_tile/results/6_final.gds"

# DECKS
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# MACROS
# The tile holds one 512x64 ring. Its bench simulates the whole top, so the
# top's other SRAMs need their entries too.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

# PORT BUDGETS
# Derived from the top's floorplan, each with its derivation in
# constraints/tile_func.sdc. Delays count from the mean clock arrival at
# the tile's registers.

# Abort and replay start from the restart controller's registers, not
# registered in the tile, and lane_id beside them
[[timing.port]]
name = ["abort_*", "seek_*", "lane_id*"]
modes = ["func"]
input_ns = [0.0, 2.5]

# The merge's ready, decoded at the top, and the reset from the top's
# synchronizer
[[timing.port]]
name = ["fetch_ready", "rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Flag loop through the top's arbiter within one cycle
[[timing.port]]
name = "flag_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 6.0]

# Registered at the pins
[[timing.port]]
name = ["ring_*", "cfg_*", "fetch_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# While shifting, the top's registers on scan_clk take 40% of the period on
# each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The top buffers each tile pin within about 100 um of it
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no clock mux and no reset synchronizer of its own: the top selects the scan clock and holds the tile's reset inactive in shift mode, so the pin only keeps the tile's test pins alike at both levels"

# TILE BENCH
# The tile's own bench drives its pins with cases from the lane model and
# checks flags, samples, drops and aborts at the pins (make tile-bench).
[[extra_bench]]
top = "umbriel_lane_tile_tb"
files = ["tb/tile/umbriel_lane_tile_tb.sv"]
plusargs = ["+case=tile_weak", "+case=tile_ramp", "+case=tile_hold", "+case=tile_queue", "+case=tile_skip", "+case=tile_watch", "+fetch"]
