include = "signoff/umbriel_pcr.limits.toml"
# Release 1.1: the RTL and bench of the frozen 1.0 design with the ECO's
# patches applied, in a copy that make builds (make eco-source)
design = "build/eco/source/design.json"
patience = 4

[files]
synth = "build/umbriel_pcr/results/1_synth.v"
def = "build/umbriel_pcr/results/6_final.def"
gds = "build/umbriel_pcr/results/6_final.gds"

# ECO
# Release 1.1 is the routed 1.0 layout, rebuilt from the frozen RTL, with the
# RTL change made as an ECO on it. Cells, pins, pin order, outline and clock trees
# of the base stay as they were. The names below are what the ECO adds to the
# trees: its 33 new registers, the clock buffers that feed them from the
# level above the full leaves of the core and lane trees, and the 24 spare
# flops, whose clock pins are tied low.
[frozen]
start = "build/base/umbriel_pcr/results/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_round_assembler.skew_*", "u_round_assembler.skip_*", "u_capture0.write_started*",
          "u_capture1.write_started*", "eco_clock_*", "spare_*"]
reason = "the ECO's new registers and their clock buffers join the trees of their clocks, and its spare flops have their clock pins tied low"

# An ECO adds cells in free sites and changes no cell of the base.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# DECKS
# The kit's extra rules run on one core and take over an hour on this die;
# they are left out as at a release of a block of this size.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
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
reason = "scan flops, chains and lockup latches are added by the layout flow"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cmd_data[27]"]
reason = "bit 27 is zero in every command header and no register or data word has a bit 27"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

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
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage2", "u_lane0_reset_sync.stage2", "u_lane1_reset_sync.stage2"]
reason = "a reset of either side clears the FIFO's synchronizers on the other side too, so that the FIFO resets as a unit; they hold zero against inputs that are zero in reset"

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

# COVERAGE
[[coverage.exclude]]
module = "umbriel_config_regs"
text = ["default: ;"]
reason = "the parser answers a WRITE outside 0x01 to 0x08 with an address error before any word is staged"

[[coverage.exclude]]
module = "umbriel_lane_metrics"
text = ["default:                   op_ready = 1'b0;"]
reason = "the operation counter restarts after operation 19, so no other code reaches the case"

[[coverage.exclude]]
module = "umbriel_synchronizer"
text = ["default: engine <= IDLE;"]
reason = "every one of the 13 engine states has its own arm"

# HAND-OFF VIEWS
# The pin table in doc/ is generated by flow/views/pin_table.py from the
# routed database and must equal the one just built.
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/views/pin_order.rst"
