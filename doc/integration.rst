Integration notes
=================

UMBRIEL-PCR is one flat hard block, ``umbriel_pcr``, built with ``LANES`` = 2
(four channels, seven SRAM macros) on IHP SG13G2. The SoC top places it as a
macro, feeds it three functional clocks and a scan clock, and joins its
supply straps to the SoC grid. These notes give what the top must provide
and what it can rely on. The ports and packet formats are in the interface
specification (``doc/interface.rst``).

The views and the figures below come from the release run of release 1.1,
commit ``02d5c4e``, which is ``make signoff`` on a clean checkout of that
commit, unless a figure names another source. The sign-off status is in ``README.rst``
(Status).

Outline and pins
----------------

The die is 2607.84 x 2090.34 um, a 5:4 rectangle with its long edge south.
The core is 2587.68 x 2067.66 um (547 rows) and stands 10.08 um in from the
west and east edges and 11.34 um in from the south and north edges, because
the vertical margin is rounded up to whole rows. The outline is fixed in
``flow/config.mk`` (``FLOORPLAN_CORE``), so it does not move with the
synthesized area.

Every signal pin sits on the south edge on Metal2, 0.20 um wide and 0.72 um
deep. West to east they run lane 0, lane 1, the scan pins and then the MAC
bus channel (``core_clk``, ``core_rst_n``, command, event and FEC). Within a
lane the pins run ``rst_n``, ``frame``, ``data[7:5]``, ``clk``,
``data[4:0]``, so the clock sits in the middle of its nine data and frame
pins. Lane and scan pins are 10 um apart and MAC pins 6 um. The order follows
the pad-ring segment and the MAC bus channel of the previous collector, so
the package and board routing carry over. The MAC segment starts at the
``core_clk`` pin, which lines up under the core clock root at the middle of
the core. Each pin's offset is in ``doc/pin_order.rst``, which is generated
from the routed database and names it.

Signals use Metal1 to Metal5 inside the block. TopMetal1 and TopMetal2 carry
power only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source and use
   * - ``core_clk``
     - ``core_clk``
     - 7.8125 ns
     - SoC PLL at 96 times the sample rate, for everything but capture
   * - ``fe_clk0``, ``fe_clk1``
     - ``fe0_clk``, ``fe1_clk``
     - 20 ns
     - forwarded by each front end, asynchronous to the core and to each
       other, for the capture flops and FIFO write sides
   * - ``scan_clk``
     - ``scan_clk``
     - 40 ns
     - tester, for shift mode only

Each functional clock passes a clock mux at its root, which selects
``scan_clk`` while ``scan_mode`` is 1. The core clock mux is fixed at the
middle of the seam between the lane band and the south region, with the
``core_clk`` pin directly under it, so the core tree starts at the centre of
its registers. Each lane clock mux and its inverter are fixed just above the
lane clock pin and drive a small local tree. Flops under the inverter
capture on the falling edge.

Insertion is the largest late latency of a clock's sinks, 5% derate
included, counted from the clock port. The port budgets count from the
reference arrival, which is the clock's arrival at the one register that
lies nearest the mean arrival over all registers of that clock at each
corner, so the reference register can differ between corners. The
insertion and skew of the core and lane clocks at the slow and fast
corners are in the lane report (``doc/lane_report.rst``), which names the
database it was measured on and the earliest and latest clock pin that set
each skew. The reference arrivals of the rising edge,
from ``build/views/work/func_*.arrivals`` and ``shift_*.arrivals`` of the
release run, are these:

.. list-table::
   :header-rows: 1

   * - Reference arrival, early and late (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 2.109, 2.331
     - 1.327, 1.467
     - 0.876, 0.968
   * - ``scan_clk``
     - 3.690, 4.079
     - 2.189, 2.419
     - 1.385, 1.531

Every slow-corner insertion and skew in the lane report is within the
specification's limits. The top must balance its own ``core_clk`` tree to
the block's insertion at the MAC and the FEC decoder. The timing model carries that latency, without derate, in its arcs, so a top
that times against the model, or flat with the netlist and SPEF, sees it
without further settings. The lane clocks need no balancing at the top,
because they are source-synchronous and captured at the pins.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
     - Counted from
   * - ``cmd_valid``, ``cmd_last``, ``cmd_data``, ``evt_ready``
     - func
     - 0.0, 3.5
     -
     - ``core_clk`` reference arrival
   * - ``cmd_ready``, ``evt_valid``, ``evt_last``, ``evt_data``
     - func
     -
     - 0.0, 3.5
     - ``core_clk`` reference arrival
   * - ``fec_ready``
     - func
     - 0.0, 3.1
     -
     - ``core_clk`` reference arrival
   * - ``fec_valid``, ``fec_last``, ``fec_data``
     - func
     -
     - 0.0, 3.1
     - ``core_clk`` reference arrival
   * - ``scan_in``, ``scan_out``
     - func
     - 0.0, 3.5
     - 0.0, 3.5
     - ``core_clk`` reference arrival
   * - ``fe0_frame``, ``fe0_data``, ``fe1_frame``, ``fe1_data``
     - func
     - 3.0, 7.0 on both edges
     -
     - the lane's clock pin
   * - every data input, every output
     - shift
     - 2.0, 16.0
     - 0.0, 16.0
     - ``scan_clk`` reference arrival

The budgets are set in ``constraints/func.sdc`` and ``constraints/shift.sdc``
and held by the port entries of ``signoff/umbriel_pcr_eco.toml``. Every input is
driven by the equivalent of ``sg13g2_buf_2``, every output carries 20 fF, and
every port is registered at the pin. ``scan_mode`` and ``scan_en`` are static
and held by case analysis in each mode. In shift mode the tester drives
inputs from 2 ns after the scan clock edge, settles them within 40% of the
period, and strobes outputs 40% of the period before the next edge.

The three reset pins have no budget against a clock. Inside the block the
wire from each pin to its synchronizer is bounded to one ``core_clk`` period
with clock latency ignored, and the pins have no hold check.

Lane window
~~~~~~~~~~~

Each lane is center-aligned DDR. At the block pins, frame and data must be
valid from 3.0 ns before to 3.0 ns after every edge of the lane clock, which
is what the input delays of 3.0 and 7.0 ns on both edges state. The pads, the
package and the top's wires from the pads to the pins take the rest of the
10 ns bit. The top must therefore route each lane's clock, frame and eight
data wires from the pad-ring segment to the pins as a matched group. Inside
the block the capture flops hold the lane's own budget of 0.5 ns of clock
skew and 0.5 ns of data spread from pin to flop. The lane report gives the
measured skew, spread and capture slack of each lane at both corners.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-flop synchronizer in that domain. No port accepts a
transfer while the logic behind it is in reset. The reset pins can be driven
from any domain.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect and SoC action
   * - ``core_rst_n``
     - Clears all core state except the SRAM contents. ``cmd_ready``,
       ``evt_valid`` and ``fec_valid`` are low while it is asserted and until
       two ``core_clk`` edges after its release. Packets in flight on every
       stream are cut, configuration registers return to their reset values
       and every channel is idle. The lane FIFO write sides are held in
       reset meanwhile, so lane words that arrive are dropped and counted.
   * - ``fe0_rst_n``, ``fe1_rst_n``
     - Clears the lane's capture and both sides of its FIFO. The write side
       leaves reset only after the core side has acknowledged, so
       ``core_clk`` must run and the core must be out of reset for a lane to
       come up. The core aborts every open channel with LANE_ABORT events and
       FEC ABORT packets and resumes on the first complete round. The SoC
       takes no action.

Around every core reset the MAC and the FEC decoder must do the following
(review rows R3-2 and R4-9 in ``doc/design_review.rst``):

* The MAC's event receiver and the FEC decoder's input are reset together
  with ``core_rst_n``. A packet that the reset cuts has no ``*_last``, and a
  receiver that is not reset would join it to the next packet.
* The MAC's command sender abandons a packet that the reset cuts and never
  completes it after the release.
* After the release the MAC sends one word with ``cmd_last`` set (any value)
  before its first command. The block cannot tell a command stream cut in
  mid-packet from an idle one, so it discards words up to and including the
  next ``cmd_last``. That word gets no response, and the command after it
  does.
* The MAC writes the configuration again, because the registers are back at
  their reset values.

Each front end must send exactly ``CHANNELS`` words per round, tags 0 to 3 in
order at two lanes (review row R4-10). A tag at or above ``CHANNELS`` or out
of order is counted as a tag error and its round is dropped on both
antennas. The idle lane cycles that a front end may leave within a round
are bounded in the interface specification (Sample lanes).

In shift mode every asynchronous reset is held inactive and the flops hold
scan data afterwards. The top must assert all three resets before the block
is used in functional mode after a scan test.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``scan_mode``
     - 0
     - 1, every clock mux passes ``scan_clk`` and every reset is held off
   * - ``scan_en``
     - 0
     - 1, every flop takes its scan input and every clock gate is open
   * - ``scan_clk``
     - may stop
     - 25 MHz
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - idle, timed like the MAC ports
     - one chain each

The eight chains are stitched by location after global placement and
balanced. A chain stays on one clock tree or crosses to another through a
lockup latch, and no chain ends on a synchronizer's first stage.
``make scan-shift`` traces each chain from the routed DEF, prints its length
and shift delay, and shifts patterns through all eight. In the release run it
traced 23,732 scan flops in eight chains of 2,962 to 2,987 flops, and
shifted 3,243 bits of each of two seeds through every chain. The 24 spare
flops of the ECO are listed as non-scan and stay off the chains.
Chains 0 and 1 start with nine lane capture flops that take ``scan_clk``
through the lane's inverter and shift on its falling edge, so their shift
delay is the chain length less one. Each of them holds one lockup latch, and
the other six chains hold none.

Only shift is simulated. Scan capture, ATPG and fault coverage were not
run.

SRAM test and delay pins
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro is instantiated in ``rtl/umbriel_sram.sv`` with its test and
delay pins tied inside the block. None of them reaches a block port, so the
SRAM arrays have no test access from the SoC, and scan does not cover them.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Tied to
     - Reason
   * - ``A_DLY``
     - 1
     - as the kit's SRAM datasheet asks, although the simulation model
       ignores it
   * - ``A_BM``
     - all ones
     - every write writes the whole word
   * - ``A_BIST_EN``
     - 0
     - the BIST port is never selected
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - unused while ``A_BIST_EN`` is 0

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Inside it, Metal1 rails
run under TopMetal1 vertical and TopMetal2 horizontal straps, 2.2 um wide at
a pitch of 75.6 um per net with an offset of 13.6 um, and VDD and VSS
straps alternate 37.8 um apart (``flow/pdn.tcl``, ``flow/config.mk``).
Metal5 stripes cross each SRAM's Metal4 supply pins every 20 um and join the
TopMetal1 straps. The SRAM array supply joins VDD inside the block.

The supply pins are the TopMetal2 straps, which span the core width. The
abstract of commit ``a6a9542`` has 27 VDD and 28 VSS straps, as has the DEF
of its release run. No layer lies above TopMetal2, so the top joins them on
TopMetal2 itself, either with its own horizontal straps laid over each of
the block's straps on the same net, or by reaching each strap at its west
and east ends. The top must place no
other TopMetal2 shape over the block, because a vertical strap or a signal
there would cross straps of both nets.

The sign-off ``power`` and ``ir`` checks of the release run of 1.1
measured 135.5 mW on the sustained workload at the typical corner, and a
static drop of 0.14% on VDD (1.67 mV) and 0.11% on VSS (1.36 mV). The
``ir`` check feeds each net over the whole length of its TopMetal2 straps.
The drop of the SoC grid down to the straps, and along them where the top feeds
them only at their ends, adds to the block's, and the sum must stay within
3% per rail. On those figures the top keeps about 2.86% on VDD and 2.89% on
VSS. Current density is not judged by the sign-off command.

Keep-outs and blockages
-----------------------

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole die, so
the top routes no signal over the block. TopMetal2 is left open for the
supply pins. The signal pins are reached from the south on Metal2. The
block asks for no halo at the top, because its core already stands 10.08 um
(west and east) and 11.34 um (south and north) inside the die edge.

Inside the block, which the top does not see, these keep-outs are set by
``flow/floorplan.tcl``:

* Every macro has a 40 um halo. The rows are cut around it and a hard
  placement blockage covers the macro and its halo.
* A 250 um band along the south core edge holds no macro. It keeps the lane
  capture, the port registers and the pin fan-in.
* A soft placement blockage covers the south band under FFT buffer 1, from
  its west halo to the east core edge. Port buffers and the legalizer may
  still use it.
* The stream state stands one halo in from the west core edge, and the
  strip beside it is a routing channel without rows.

Antennas
--------

The block passes its own antenna check, and the sign-off ``antenna`` check
of the release run of ``a6a9542`` found no net and no pin over the rule. A
net that crosses the block's edge is only checked whole at the top. The
abstract of commit ``a6a9542`` lists, for 179 of the 180 signal pins, the
partial metal area inside the block and the gate area behind an input (70
pins) or the diffusion area behind an output (109 pins). ``cmd_data[27]``
has none, since nothing reads it. We have not compared those figures with
the GDS, and the abstract lists no diode behind any input pin. Before its
global route, the top must therefore place an ``sg13g2_antennanp`` diode
beside each of the block's input pins and beside each gate that a block
output drives, and then connect and legalize them.
The top then checks antennas on the merged GDS with a rule deck that gives
no credit to a diffusion joined to the gate only through a higher metal,
because the kit's standard antenna deck gives that credit and misses most
of these nets.

Hand-off views
--------------

``make views`` builds every view from one routed database
(``6_final.odb``) and the GDS streamed from it, into ``build/views/``. It
stops when the database is missing and builds nothing in the flow. Each
timing view is written in a session with only its own corner loaded. The
corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C, with the SRAM views at -55 C).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``umbriel_pcr.gds``
     - copy of ``6_final.gds``
   * - netlist
     - ``umbriel_pcr.v``, ``umbriel_pcr_power.v``
     - without and with supply pins
   * - abstract
     - ``umbriel_pcr.lef``
     - CLASS BLOCK, die size, signal pins on Metal2, supply pins on
       TopMetal2, blockages as above
   * - parasitics
     - ``umbriel_pcr_{slow,typ,fast}.spef``
     - one nominal extraction with its capacitance scaled by 1.12, 1 and
       0.88, as sign-off scales it
   * - timing model
     - ``umbriel_pcr_{slow,typ,fast}.lib``
     - functional mode only, without derates, clock uncertainty and input
       driver
   * - constraints
     - ``umbriel_pcr_{func,shift}_{slow,typ,fast}.sdc``
     - standalone, port delays as numbers from the clock port, with the
       block's derates and clock uncertainties
   * - pin order
     - ``pin_order.rst``
     - every signal pin with edge, offset, layer and width, which
       ``make pin-order`` copies to ``doc/pin_order.rst``

``make lane-report`` writes ``doc/lane_report.rst`` from the same database.
``make signoff`` builds the lane report and the views after the layout
checks and before the whole sign-off run.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The project constraints count the MAC, FEC and scan budgets from the
reference arrival, which exists only inside the block. The standalone files
write each budget as a number from the clock port. An input delay adds the
reference arrival (late for the maximum, early for the minimum), and an
output delay subtracts it (early for the maximum, late for the minimum).
The lane inputs are unchanged.

The standalone files keep every other constraint of the block, the 5%
derates and the clock uncertainties among them. They are meant for a top
that times the block flat with its netlist and SPEF, and they are not the
constraints of the timing model.

``make views`` times each standalone file on the block and compares it
port by port with the project constraints. Every input agrees to 1 ps.
Outputs come out pessimistic, because the timer credits an output with the
common clock path between its launching register and the reference
register, and a plain number cannot carry that credit. The check allows
the loss up to the late less early arrival at the reference register
(0.221 ns func and 0.385 ns shift at the slow corner) and never an
optimistic difference over 1 ps. The results are in
``build/views/check_sdc_*.txt``. In the release run of ``a6a9542`` the
largest losses were these:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - func
     - 0.107
     - 0.080
     - 0.051
   * - shift
     - 0.270
     - 0.157
     - 0.095

Timing model
~~~~~~~~~~~~

Each Liberty model holds the block's own timing at its corner and nothing
that the top adds. Its arcs contain:

* the cell and wire delays inside the block, from the corner's Liberty and
  the SPEF view of the same corner,
* the clock latency inside the block, from the clock pin to each register,
  in the setup, hold, minimum pulse width and clock-to-output arcs.

The arcs contain no OCV derate, no clock uncertainty and no input driver.
The top applies its own derates and clock uncertainties to the model as to
any other cell, and its own drivers and loads reach the arcs through the
input slew and output load of the tables. The model is written from the
standalone functional constraints less every ``set_driving_cell``,
``set_timing_derate`` and ``set_clock_uncertainty`` command
(``flow/views/model_sdc.py``), and ``checks/model_constraints.py`` fails
when one of them is left (``build/views/check_model_sdc_*.txt``).

The models of the release run of ``a6a9542`` were written with the block's
derates. Their setup, hold and minimum pulse width arcs held the 5% derate,
and table entries were 0.09 to 0.28 ns above the new ones at the slow
corner and 0.04 to 0.12 ns above them at the fast corner, so a top that
applied its own derate counted it twice there. The clock-to-output and
clock tree arcs are the same in the old and new models, and neither held
the clock uncertainty.

Each model is placed alone in a wrapper with the block's port names, timed
with the model constraints, and compared at every port, setup and hold,
with the block timed with the same constraints. Neither side therefore has
a derate or an uncertainty. The tolerance is 10 ps, because the model's
tables interpolate slew and load. In the release run of 1.1 each corner
compared 336 port checks, and the largest difference was 2.7 ps at the slow
corner (``fec_data[48]`` hold, model pessimistic), 0.2 ps at the typical
and 0.3 ps at the fast corner, as on the 1.0 database with the same model
constraints. The results are in
``build/views/check_model_*.txt``. ``make views-bad`` feeds the comparison
spoilt copies of the model's slacks, and the constraints check spoilt
copies of the model constraints, the standalone constraints and a missing
file, all of which must be rejected.

Five checks per corner are left out of the comparison, because the block's
worst path there runs under a ``set_max_delay -ignore_clock_latency``
bound, which a model cannot carry:

* The setup of ``core_rst_n``, ``fe0_rst_n`` and ``fe1_rst_n``, whose wires
  to the reset synchronizers are bounded to one ``core_clk`` period.
* The setup of ``scan_in[0]`` and ``scan_in[1]``, whose chains start at lane
  capture flops, so that in functional mode these inputs reach an
  ``fe_clk`` flop from a ``core_clk`` budget under the crossing bound.

The model times them as ordinary setup against the clock pin with its
latency, and in the same run it read 0.71 to 2.16 ns more slack than the
block's bound (``build/views/work/*.model_slacks`` against
``*.block_slacks``). The top must keep these five paths under exceptions of
its own, treating the reset pins as asynchronous and ``scan_in[0]`` and
``scan_in[1]`` as static in functional mode, and must not read their slack
from the model.

Release 1.1 and its ECO
-----------------------

Release 1.1 is the 1.0 layout with the RTL change of 1.1 made as a
functional ECO, so the outline, the pins and their order, every cell of 1.0
and its place, and the clock trees stay as they were. The sign-off
command's ``frozen`` check compares the final layout with the routed 1.0
base and passes with placement, pins, pin order, outline and clock trees
kept. Only the ECO's new registers and spare flops are listed as changes to
the trees. A top that integrated the 1.0 views takes the 1.1 netlists,
GDS, SPEF, Liberty models and constraints in their place. The abstract
keeps its outline and pins, and only its obstructions follow the new wires.

The base is built by this flow from the frozen 1.0 RTL in ``rtl/``, and
RTL 1.1 is that RTL with ``eco/rtl_1_1.patch`` applied to a copy in
``build/eco/source``. The ECO stage
(``flow/eco_plan.py``, ``flow/eco.tcl``) then works as follows:

* The synthesized 1.1 netlist is compared with the routed base at every
  register, macro and port pin by 4,096 random patterns over the registers,
  macros and ports. A pin whose value differs on any pattern is changed.
  ``eco/forced_points.txt`` adds the pins that only rare inputs reach, each
  named from a line of the RTL change.
* Each changed pin gets its whole cone of 1.1 cells, rebuilt back to
  registers, macros and ports, and reads them from the nearest buffer of
  their net in the base. No base cell is removed, so the old cones stay in
  place, unread.
* New registers keep their names and are built as scan flops. The leaves of
  the trees near them were full at the fanout limit of 8, so registers
  within 60 um of each other share a new clock buffer, of the nearest leaf
  buffer's master, on that leaf buffer's input net, one level up. Nine such
  buffers feed the 33 new registers. Each new register joins a scan chain
  next to a flop of its own tree.
* Every base cell is locked and untouchable while the new cells are
  legalized and repaired. Repair sizes and buffers the new cells and may
  buffer a base net. The touched nets are routed again, the fill is placed
  again around the new cells, and extracted hold is repaired once more if it
  falls under 0.08 ns.

The ECO's figures, from the plan report and from the sign-off command's
``frozen`` check of the release run, are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Register, macro and port pins compared
     - 49,229
   * - Changed register pins
     - 448 (360 found by the patterns, 88 forced)
   * - New registers
     - 33 (31 on ``core_clk``, one on each lane clock)
   * - Cells of the plan
     - 1,530, new clock buffers included, 15,713 um\ :sup:`2`
   * - Spare cells
     - 252, 3,222 um\ :sup:`2`
   * - Base pins rewired
     - 481
   * - Cells added, removed, resized and moved (``frozen``)
     - 2,050, 0, 0 and 0
   * - Nets rerouted (``frozen``)
     - 3,879

Spare cells
~~~~~~~~~~~

The ECO adds twelve clusters of spare cells for later metal-only changes.
A cluster sits at the median place of the cells of the units that
``eco/spares.txt`` names, near those most likely to change and spread over
the rest. Each holds 15 cells (two ``nand2``, two ``nor2``, two ``inv_2``,
``and2``, ``or2``, ``xor2``, ``a21oi``, ``o21ai``, ``mux2``, ``buf_4`` and two
``dfrbpq`` flops) and six ``tielo`` cells that hold every input low, six
pins each. Outputs are open, the flops' clock and reset pins are tied low, and no
spare is on a clock tree or in a scan chain. The 252 cells take
3,222 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Units
     - Place (um)
   * - ``command``
     - command parser, registers, command pins
     - 1349, 1074
   * - ``capture0``, ``capture1``
     - lane captures
     - 1654, 1841 and 2250, 1618
   * - ``assembler``
     - round assembler
     - 1909, 1671
   * - ``restart``
     - restart controller
     - 1169, 1157
   * - ``detector0``, ``detector1``
     - detector lanes
     - 519, 1663 and 1445, 1644
   * - ``fetch``
     - sample fetch of both lanes
     - 966, 1368
   * - ``sync``, ``fft``, ``estimator``
     - synchronizer, FFT, estimator
     - 521, 987; 562, 329; 1834, 726
   * - ``ports``
     - event and FEC ports
     - 1699, 57

A metal-only change cuts a spare's input from its tie net and wires it to
the logic, which takes new wires and vias only. The places above are the
cluster centres before legalization, and a cell lies within a few rows of
them (two spares of ``capture1`` moved 62 um).

Lane tile port budgets
----------------------

Release 2.0 hardens one lane as ``umbriel_lane_tile`` and places it six
times, in two rows of three with the lower row flipped, so that the pins of
both rows face one channel between them. That channel holds the round
assembler, the restart controller and the sample merge. The tile's signal
pins all sit on its south edge on Metal2, and its supply pins are TopMetal1
straps. The budgets below follow from that floorplan. Every delay counts
from the mean clock arrival at the tile's registers, which the top's tree
sets level with its own registers.

We size the top's side from a register in the channel to the farthest tile
pin, about 1.5 mm away. At the slow corner that takes 0.5 ns of clock to
output, about 0.9 ns of buffered wire and the 5% derate, about 1.5 ns in
all, and about 1.8 ns with the fanout to six tiles.

* Registered ports get 5.5 ns at the top, 70% of the period, so the tile
  keeps 2.06 ns after uncertainty for its port buffer, a short wire and the
  register's setup or clock to output.
* ``abort_`` and ``seek_`` drive the tile's logic with no register between,
  so that an abort still reaches the lane in one cycle (DR-17 of the design
  review). They arrive at 2.5 ns, the 1.8 ns above and 0.7 ns in hand, and
  the tile has 5.06 ns for the channel compare, the flush gating and the
  ring request. ``lane_id`` is tied at the top and is compared beside the
  abort channel, so it takes the same budget.
* The flag loop closes within one cycle through the top's arbiter. The tile
  must launch ``flag_`` outputs within 1.56 ns, the top has 3.94 ns for up
  to 3 mm of wire there and back and the six-way arbiter, and
  ``flag_ready`` leaves the tile 2.06 ns.
* ``fetch_ready`` is decoded at the top from the merge's registers and the
  synchronizer's ready, about 1 ns more than a register alone.
* ``rst_n`` comes from the top's reset synchronizer, whose release is timed
  as recovery and removal. It reaches every register of the top as well,
  so its tree gets 3.5 ns. In shift mode the top holds it high.
* In shift mode every data port gets 16 ns on each side (40% of the
  40 ns period), as the block gives its tester.

Each input is driven by ``sg13g2_buf_2`` and each output drives 20 fF,
which assumes that the top buffers every tile pin within about 100 um. The
least delay of every port is 0 ns.

.. list-table:: Functional mode, ``core_clk`` 7.8125 ns, uncertainty 0.25 ns
   :header-rows: 1

   * - Ports
     - Input delay, max (ns)
     - Output delay, max (ns)
     - Left to the tile (ns)
     - Slack placed (ns)
   * - ``ring_*``, ``cfg_*``, ``flag_open``, ``fetch_seek_*``, ``fetch_grant``
     - 5.5
     -
     - 2.06
     - +0.846
   * - ``abort_*``, ``seek_*``, ``lane_id``
     - 2.5
     -
     - 5.06
     - +0.478
   * - ``fetch_ready``, ``rst_n``
     - 3.5
     -
     - 4.06
     - +1.266
   * - ``flag_ready``
     - 5.5
     -
     - 2.06
     - +0.522
   * - ``flag_*`` outputs
     -
     - 6.0
     - 1.56
     - +0.795
   * - ``fetch_*`` outputs
     -
     - 5.5
     - 2.06
     - +0.827
   * - ``scan_in``, ``scan_out``
     - 5.5
     - 5.5
     - 2.06
     - +1.338

The slack column is the worst of each row at the slow corner on the placed
tile of ``runs/014_tile_placement.rst``, with ideal clocks and wires
estimated from the placement. The budgets stand in
``constraints/tile_func.sdc`` and ``constraints/tile_shift.sdc`` and, as
limits, in ``signoff/umbriel_lane_tile.toml``. ``make tile-views`` writes
the tile's LEF and its slow, typical and fast timing views, each corner in
a session of its own, into ``build/umbriel_lane_tile/views/``. By default
they come from the routed tile, with the tree's latency (0.62 to 0.92 ns at
the slow corner in run 014) and its extraction with the capacitance scaled
as sign-off scales it at each corner (1.12 slow, 1 typical, 0.88 fast;
``runs/026_top_views_tree.rst``). With
``TILE_VIEW_STAGE=3_3_place`` they come from the placed database, hold no
tree latency and rest on estimated wires, so their figures are estimates. The LEF blocks Metal1 to Metal5 over the whole tile and
TopMetal1 everywhere but on the supply straps.

Six-lane clocks and static drop
-------------------------------

The tile's own tree gives a mean clock arrival of 0.785 ns at the slow
corner with 0.111 ns of skew inside the tile (whole tile sign-off run,
``runs/019_tile_signoff.rst``). The top's tree takes each tile's clock pin
early by the insertion that the tile's timing view gives, and the top's
constraints set no latency on the pins, so the tile's tree is not counted
twice. Over every core sink of both levels together the top's tree of run
020 gave 0.477 ns of skew and 2.886 ns of insertion at the slow corner on
the tree's own estimates, and after routing, with both levels' extracted
wires read at sign-off's 1.12 times the capacitance, 0.589 ns of skew and
2.895 ns of insertion (``runs/023_top_route.rst``). The top rebuilt on the
tile views at sign-off's capacitance (run 026) gives 0.567 ns of skew,
within 0.6 ns, and 3.328 ns of insertion, over the 3.0 ns (``make
top-clock-tree TOP_CLOCK_TREE_STAGE=route``; open, ``signoff/pending``):
its tree is about 0.4 ns longer from the root on.
The extracted tree reached bank 1, the stream-state memory, the covariance
memory and FFT buffer 1 first, and each of their clock pins has one buffer
in front of it after the first detailed route; the estimator's weight
registers have one each for useful skew (``CLOCK_PIN_DELAYS`` in
``flow/top/config.mk``).

The static drop is split between the levels: at most 1% inside a tile from
its TopMetal1 pins and 2% at the top from the block's pins to the tiles'.
The tile measured 0.071% (0.852 mV on VDD) in runs 019 and 022.
On the top of run 026, sign-off's ``ir`` check measured a worst static
drop of 1.459 mV (0.12%) on VDD and 1.821 mV (0.15%) on VSS over the top's
own cells, fed over the whole length of its TopMetal2 straps (1.73 and
1.32 mV on the layout of run 023, run 024). Its analysis draws each tile's
current at one point of the tile, where it read 1.459 mV on VDD (tiles 0 to
2, 0.122%) and 1.323 mV on VSS (tiles 3 to 5, 0.110%), as in run 024; the
figures were read from the check's per-node voltages. Added
to the tile's own worst drop of run 022 (0.852 mV on VDD, 0.855 mV on VSS,
0.07%), the sum at the worst tile cell is 2.31 mV (0.19%) on VDD and
2.18 mV (0.18%) on VSS, against 1% + 2%. The sum takes the top's drop at
the tile's single current point as the drop at every one of its straps,
which the top's analysis does not resolve, and leaves out the SoC grid
above the block's straps.

On the layout of run 028 the top's check read 1.51 mV (0.126%) on VDD at
tile 0 and 1.38 mV (0.115%) on VSS at tile 3, and the tile's own run 0.887
and 0.892 mV (0.074%), so the sums at the worst tile cell are 2.40 mV
(0.20%) on VDD and 2.27 mV (0.19%) on VSS, against 1% + 2%.

Utilization per level
---------------------

Each level of the six-lane design is measured from a DEF of its own flow.
``make tile-utilization`` reads the tile's final DEF, and
``make top-utilization`` the top's final DEF once the top is routed and its
placed DEF until then. ``TILE_UTILIZATION_DEF`` or ``TOP_UTILIZATION_DEF``
names another DEF, and the first line of the output says which DEF and
stage were read. The report goes to the level's reports folder as
``level_utilization_<DEF name>.rpt``. The DEF is read as it stands, so a
file cut short by a run that is rewriting it stops the measurement.

Standard cells are the instances of LEF class CORE, with the antenna, tie
and well-tap cells. Fill and decap cells are left out, as in the flat
block's check. The core is the box of the rows and the macros. At the top
the tiles count with their 40 um halos, where no cell of the top may stand,
and the SRAMs' halos belong to the top's free area, as in the floorplan. A
region holds the cells whose middle lies in it and the part of each SRAM
inside it, over its area less the tile halos in it. The regions are those
that the top's floorplan wrote beside the DEF, and they must meet the
DEF's core edges.

The limits are the densities that the floorplan scripts size each level
for:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Source
   * - Tile: cells and ring over the core
     - 63% +- 5
     - ``CORE_UTILIZATION`` and ``UTILIZATION_TOLERANCE`` of
       ``flow/tile/config.mk``. ``flow/tile/floorplan.tcl`` sizes the tile's
       height for the synthesized cells, grown by a quarter, and the ring at
       63%, the utilization target of the specification.
   * - Top: cells and SRAMs over the core less the tiles with halos
     - 63% +- 5
     - ``CORE_UTILIZATION`` and ``UTILIZATION_TOLERANCE`` of
       ``flow/config.mk``, which ``flow/top/config.mk`` includes.
       ``flow/top/floorplan.tcl`` sizes the top's own share at 63%
       (specification, Floorplan, Six-lane top).
   * - Channel
     - at most 60%
     - ``CHANNEL_DENSITY`` of ``flow/top/config.mk``, at which
       ``flow/top/floorplan.tcl`` sizes the channel's rows. The
       specification lets the channel be emptier than the rest of the core,
       never denser.
   * - East strip and south region
     - 63% +- 10
     - ``CORE_UTILIZATION`` and ``REGION_DENSITY_TOLERANCE`` of
       ``flow/config.mk``, the band in which the floorplan check holds the
       regions.
   * - Macros
     - the ring in the tile; at the top six tiles, three channel-estimate
       banks, two FFT buffers, the covariance memory and the stream state
     - the macros that ``flow/tile/floorplan.tcl`` and
       ``flow/top/floorplan.tcl`` place

The figures below are from ``make tile-utilization`` and
``make top-utilization`` at commit ``c3b76fa``, on copies of the tile's
final DEF and the top's placed DEF as their build folders held them. The
top's layout was being run again at the time, so its figures are those of
that placement and not of run 016 or 017. Its core is 3827.52 x 3054.24 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
     - Cells (um\ :sup:`2`)
     - Macros (um\ :sup:`2`)
     - Utilization
     - Limit
   * - Tile, final DEF: core
     - 839,532
     - 367,732 (23,347 cells)
     - 150,102 (ring)
     - 61.7%
     - 63% +- 5
   * - Top, placed DEF: core with the tiles
     - 11,690,165
     - 2,760,782 (156,541 cells)
     - 6,029,543
     - 75.2%
     - none
   * - Top: core less the tiles with halos
     - 5,617,188
     - 2,760,782
     - 753,417 (7 SRAMs)
     - 62.6%
     - 63% +- 5
   * - Top: channel
     - 563,016
     - 303,965
     - 0
     - 54.0%
     - at most 60%
   * - Top: east strip
     - 3,008,772
     - 1,409,985
     - 543,488
     - 64.9%
     - 63% +- 10
   * - Top: south region
     - 2,031,571
     - 1,041,692
     - 209,929
     - 61.6%
     - 63% +- 10

Every item passes. The six tiles take 5,276,126 um\ :sup:`2`, and
6,072,977 um\ :sup:`2` with their halos. 303 of the top's cells
(5,140 um\ :sup:`2`) lie in none of the three regions: in the 20 um west
corridor and in the column of rows between the tile halos and the east
strip, at the channel's height. The regions file does not cover those rows,
so they are reported and not judged. The whole core's 75.2% with the tiles
has no limit of its own.

``make tile-utilization-bad`` and ``make top-utilization-bad`` write faulty
copies of the same DEFs (``tests/cases/utilization_bad``), and each must be
rejected on its own item: the ring or tile 5 taken out (macros), the tile's
cells copied in place up to 71.0% (utilization), south region cells moved
into the channel up to 65.0% (channel), a DEF cut off inside its
components and a missing DEF (no measurement). All four cases of each
level are rejected.

On the top's final DEF of run 023 (``make top-utilization``, commit
``d63a91c``) the core less the tiles with halos holds 2,874,138
um\ :sup:`2` of cells (166,923) and the seven SRAMs, 64.6% against
63% +- 5; the channel is at 57.5% (at most 60%), the east strip at 66.5%
and the south region at 63.9% (63% +- 10). Every item passes. The same
layout's placed DEF held 2,761,190 um\ :sup:`2` (156,781 cells, 62.6%), so
the tree, the repairs and the routed ECO added 4.1%. The tile was measured at
its final stage only.

Not run and open points
-----------------------

* Typical-corner insertion and skew of the lane and core clocks are not
  measured, because the lane report times the slow and fast corners only.
* No shift-mode timing model is written. A top that times shift mode uses
  the netlist, the SPEF and the standalone shift constraints.
* The kit's extra DRC rules and its density rules were not run. The
  sign-off configuration leaves the extra rules out, and the top's own DRC
  of the merged GDS must cover both.
* The Liberty models hold early and late arcs as two timing groups, the
  early one marked with an ``sdf_cond``. A reader that does not take them so
  would see duplicate arcs. No reader other than the one in the flow was
  tried.
* The model's ``area`` is the area of the placed cells, fillers included
  (4,941,837 um\ :sup:`2` in the models of commit ``a6a9542``), not the die
  area (5,451,272 um\ :sup:`2`).
* The lane report does not cover ``scan_clk``, so no insertion or skew
  figure is given for it, only its reference arrival.
* The antenna figures in the abstract were not checked against the GDS.
  The merged GDS of the six-lane top (run 023) passes sign-off's
  ``antenna`` check, and the kit's antenna deck, run by hand on it with the
  change that a diode reached only through a higher metal no longer
  protects a gate, reported no violation (101 minutes). That run is a probe,
  not a check of the project, and was not seen to fail on a bad input.
