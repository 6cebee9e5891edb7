include = "signoff/umbriel_pcr12.limits.toml"
design = "designs/umbriel_pcr12.json"
patience = 4

[files]
synth = "build/umbriel_pcr12/results/1_synth.v"
def = "build/umbriel_pcr12/results/6_final.def"
gds = "build/umbriel_pcr12/results/6_final.gds"

# DECKS
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pcr12_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcr12_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "umbriel_lane_tile"
lef = "build/umbriel_lane_tile/views/umbriel_lane_tile.lef"
gds = "build/umbriel_lane_tile/results/6_final.gds"
lib = { slow = "build/umbriel_lane_tile/views/umbriel_lane_tile_slow.lib", typical = "build/umbriel_lane_tile/views/umbriel_lane_tile_typ.lib", fast = "build/umbriel_lane_tile/views/umbriel_lane_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "umbriel_lane_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow; the tiles' scan inputs, tied low in the RTL, are driven by the top's chains"

[[retimed]]
registers = ["u_synchronizer.*"]
reason = "the synchronizer's per-channel arrays (ifo_pending, drift_pending and the queues) are named by the check's reader by flattened index and by synthesis by element and bit, so their registers and the ones they feed cannot be paired by name at twelve channels; their fan-out rests on the random runs, and make top-equivalence proves the placed top against its RTL"

# SCAN PORT BUDGETS
# In functional mode the scan ports are held like the MAC ports. While
# shifting, the tester drives inputs from 2 ns after the scan clock edge and
# settles them within 40% of the 40 ns period, and strobes outputs 40% of the
# period before the next edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 16.0]

# CROSSINGS
# Each lane's capture runs on its forwarded clock and hands words to the core
# through an asynchronous FIFO with Gray pointers. Error counts cross as Gray
# counts, and the FIFO's unit reset as a request and acknowledge pair.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fe0_rst_n", "fe1_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_lane0_reset_sync.stage1",
      "u_lane0_reset_sync.stage2", "u_lane1_reset_sync.stage1", "u_lane1_reset_sync.stage2"]
reason = "each reset pin is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture0.u_fifo.write_gray", "u_capture0.u_fifo.read_gray", "u_capture0.u_fifo.write_request",
        "u_capture0.u_fifo.write_run", "u_capture0.u_fifo.read_ack", "u_capture0.drop_gray",
        "u_capture0.framing_gray", "u_capture0.tag_gray",
        "u_capture1.u_fifo.write_gray", "u_capture1.u_fifo.read_gray", "u_capture1.u_fifo.write_request",
        "u_capture1.u_fifo.write_run", "u_capture1.u_fifo.read_ack", "u_capture1.drop_gray",
        "u_capture1.framing_gray", "u_capture1.tag_gray"]
reason = "Gray pointers and Gray error counts, and the unit reset's request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_capture0.u_fifo.storage", "u_capture1.u_fifo.storage"]
to = ["u_capture0.u_fifo.rd_data", "u_capture1.u_fifo.rd_data"]
reason = "a FIFO entry is read only after the synchronized write pointer has passed it"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cmd_data[27]"]
reason = "bit 27 is zero in every command header and no register or data word has a bit 27"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
