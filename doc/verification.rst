Verification
============

The receiver is verified at three levels: each unit against its own
bit-accurate model, the protocol between the lanes, the restart controller,
the fetch and the synchronizer in two Murphi models, and the whole block by a
self-checking testbench written from the interface specification (``doc/interface.rst``). This page lists what
is run, how, and what is not run yet. Current results stand in the README and
in ``signoff/pending``.

Unit level
----------

Each unit has a Python model in ``model/`` that computes the same fixed-point
values as the RTL, a generator that writes vectors into ``tests/cases/``, and
a Verilator testbench in ``tests/unit/`` that compares every output word.
``make unit`` runs them all.

.. list-table::
   :header-rows: 1

   * - Unit
     - Model and vectors
     - Cases of note
   * - capture and FIFO
     - reference in the testbench
     - lane and core resets with the pointers at 1 and 9, 60 resets in
       mid-traffic, framing and tag errors
   * - command parser, registers, event port
     - reference parser in the testbench
     - a core reset between a header and its data, errors, back-pressure
   * - round assembler, ring, sample fetch
     - behavioral ring
     - skewed lanes, dropped rounds, stale bursts, replay read after the
       pointer load
   * - restart controller
     - the protocol models' counterexamples
     - flags across a lane reset, full event queue, packet-end rules
   * - detector lane
     - ``model/detector.py``
     - capture under a weaker packet, 36.6 kHz offset, old ring contents
       after a reset, grant stalls
   * - synchronizer
     - ``model/synchronizer.py``
     - abort in a burst, gain step in the STF, integer offset, timing moves
   * - FFT
     - ``model/fft.py``
     - aborts, gaps and stalls, the pause after a second-antenna frame
   * - estimator and combiner
     - ``model/estimator.py``
     - integer offset at window advances of 0 to 8, covariance scale, LTF
       slope, FEC back-pressure

``model/chain.py`` runs the unit models end to end on a top-level case and
checks the hard decisions against its truth.

Protocol models
---------------

``make model`` builds and runs the two Murphi models in ``model/murphi/``
(about three minutes each, outside CI). ``model/murphi/FINDINGS.rst`` gives
what each covers, what it leaves out, the decisions taken and the
counterexamples found.

Block level
-----------

The testbench ``tb/umbriel_pcr_tb.sv`` drives both lanes double data rate at
50 MHz from generated sample streams (``model/gen_cases.py``), models the MAC
on the command and event streams and the FEC decoder with back-pressure, and
checks events, FEC framing, epochs, markers and the hard decisions of every
soft symbol. Its twelve runs are listed in ``design.json`` and run under the
sign-off command's ``bench`` check; ``make bench`` runs them directly. The
workload run prints ``FIGURE symbol_cycles N``.

Coverage
--------

The sign-off command's coverage check runs the block-level testbench and a
second testbench of the same top, ``tb/umbriel_pcr_cov_tb.sv``, which
``signoff/umbriel_pcr.toml`` declares as an extra bench. The second one
reuses the first one's MAC, FEC decoder, port checks and scoreboard, and
drives the lanes through ``tb/cov/umbriel_cov_lane.sv``. That lane model
can send extra byte pairs and words between rounds without moving the
rounds, swap two words of a round, and reset its lane after any byte of a
word. Every run checks its results against the interface specification and
ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Run
     - Stimulus
     - Checks
   * - ``commands``
     - ``idle``, 300 instants
     - Each error code with its framing cases (count 0 and 9, ``cmd_last``
       early and late, out of the map, read-only, idle channel, channel 4
       and 5, unknown opcodes with words to discard). Read-back of every
       register written with all bits set, and no change from a failed
       WRITE. Responses in command order through a stalled event stream. A
       core reset between a WRITE header and its data, with every register
       back at its reset value and one up event per lane.
   * - ``lane_errors``
     - ``idle``, 1000 instants
     - LANE_STATUS counts per byte pair, two for a word shifted by one edge,
       tag errors of both lanes added, a clear by any write, and saturation
       at 255 of the framing, tag and dropped counts (the last through a
       48-instant core reset). One down and one up event for a lane reset in
       mid-word and one after a word, with no word counted as dropped. A
       round with two tags swapped must count a tag error.
   * - ``event_stall``
     - ``workload``
     - Detections held while ``evt_ready`` is low, none lost. RELEASE in the
       LTF, a stale PACKET_END, SYMBOL_LIMIT of 2, and a PACKET_END below
       the issued count, which ends the packet at once. Packet commands for
       an ended epoch get an ACK, for any other epoch ERROR 4. An epoch that
       sent no SYMBOL sends no FEC END or ABORT.
   * - ``fec_stall``
     - ``workload``, then 1000 instants of ``idle``
     - The FEC decoder stops for 600 instants after the first symbols. At
       least one stream must end in LANE_ABORT reason 3, with an FEC ABORT
       if it had sent symbols, and every channel is idle afterwards.
   * - ``lane_skew``
     - ``workload``
     - Lane 1 sends every round 250 ns (a third of an instant) after lane 0.
       Every packet is detected once and its soft symbols decide as in
       ``workload``.

Both testbenches pass every run on the RTL of ``3f046c7``. On a working
copy with that RTL and the ``lane_skew`` run, ``signoff run
signoff/umbriel_pcr.toml --only coverage`` (sign-off 1.6d) gave:

.. list-table::
   :header-rows: 1

   * - Benches
     - Lines
     - Branches
   * - block-level testbench alone (earlier RTL of ``fa41aa7``)
     - 96.2%
     - 94.7%
   * - both testbenches
     - 98.0%
     - 96.3%

The bar is 90% for both. Two of the second testbench's runs first failed on
the RTL, ``lane_errors`` (a round with tags out of order was not counted as
a tag error) and ``event_stall`` (a packet released in its LTF sent an FEC
END); the RTL was corrected in ``3f046c7``.

What stays unreached falls into a few groups. Saturation arms of the
estimator's arithmetic need extreme values that no case reaches. Aborts
landing while the estimator, the FFT or the synchronizer's CORDIC works on
a channel's LTF need a capture timed to within a few hundred cycles. The
pilot sequence wraps only after 63 data symbols, and the synchronizer's
negative drift step and two projection octants need a large negative clock
offset and carrier offsets near 31 kHz and -21 kHz. Others are races
between the restart controller, the parser and the sample fetch that the
ports cannot time. Three points are excluded in the configuration, each
with its reason: the default arms of two full case statements and a
register write that the parser never lets through.

Four-state power-up
-------------------

``make xcheck`` runs ``tests/xcheck/xcheck_tb.sv`` on the RTL in the
simulator's four-state mode, with the real SRAM wrappers over the kit's SRAM
models. Memory contents and every register without a reset start unknown.
The testbench asserts the three resets with all clocks running, releases the
lanes after 20 core cycles and the core 10 cycles later, and then

* sends the word that the parser discards after a reset, reads ``ID`` and
  writes ``DETECT_THRESHOLD``,
* sends 64 rounds of low-level noise on each lane, past the 33 instants
  after which a detector lane judges its channels,
* reads ``LANE_STATUS`` and ``CHANNEL_STATE``.

On every falling core clock edge from the second cycle of reset on, it
requires ``cmd_ready``, ``evt_valid``, ``evt_last``, ``fec_valid``,
``fec_last`` and ``scan_out`` to be 0 or 1, ``evt_data`` and ``fec_data`` to
be known while their valid is high, and ``cmd_ready``, ``evt_valid`` and
``fec_valid`` to be low while the core reset is asserted. The run must also
see both responses, one lane-up event per lane and one instant per round,
so that the outputs are checked under traffic. It ends with ``BENCH PASS``
or ``BENCH FAIL`` and exits nonzero on a failure. ``make xcheck-bad`` runs
it with ``+skip_core_reset``, which leaves ``core_rst_n`` high from time
zero, and must see it fail on unknown outputs.

No preamble is sent, so ``fec_valid`` stays low and ``fec_data`` is never
checked while valid. Lane resets, command errors and back-pressure are left
to the block-level testbench. The run is on RTL, where an ``if`` or ``case``
on an unknown value takes one branch, so an unknown can be hidden there that
a four-state run of the netlist would show. No netlist is run in four
states yet.

Mutants
~~~~~~~

The mutants check runs both testbenches. On a copy of the working tree after
commit ``aa797cd``, with the ``soft_exact`` run added, ``signoff run
signoff/umbriel_pcr.toml --only mutants -j 3`` (sign-off 1.6d) caught 23 of
30 mutants over all modules, against a bar of 26, and 14 of 20 in control
logic, which meets its bar of 14. Three and two more were proved
equivalent. The block-level testbench alone catches 16 of the 30.

The second testbench catches seven that the first one misses. ``lane_errors``
finds a FIFO synchronizer without its reset through the dropped-word count
after the lane resets, and ``fec_stall`` finds a stale-window report that
never clears. ``soft_exact`` compares every SYMBOL packet on the FEC link,
header and all 24 beats, with the output of the chained unit models
(``model/chain.py``) for its case, and stops at the first difference. Its
case (``tests/cases/cov/soft_exact``, written by
``model/gen_soft_cases.py``) has two 2-symbol packets at 20 dB SNR on
channels 0 and 1. The first takes two gain steps in its STF, which leaves a
large norm shift in the weights. The second lies under a carrier half a
tone off the grid, 10 dB below it and from another direction, from its
first LTF window on. That run catches a rounding constant in the
synchronizer's rotator, one bit of the output CORDIC, one bit of an FFT
twiddle rotator, the CE-bank weight write held off (plain H then reaches
the combiner) and the synchronizer's FIFO credit margin.

Note that the estimator model reproduces the RTL's adjoint exactly, which
forms both imaginary parts of adj(S) h two LSBs low before the 15-bit
shift. That moved a few soft values of the ``gain_step``, ``large_cfo`` and
``strong_under_weak`` cases until the model was changed to match.

The survivors fall into these groups:

* The FFT's last-stage limit. Derotated samples are at most 2,896 in
  magnitude, so a stage-6 output stays within about 23,200 and a stage-7
  difference below 46,400, while the limit acts only from 65,535. No input
  reaches it.
* The integer offset search. A wider IFO_RANGE only adds candidates that
  score below the true offset, one inverted bit of a partial sum moves only
  close decisions, and the grant term of the absent third CE bank matters
  only when a search read meets a write of the front end on bank 0.
* Races that the ports cannot time: an abort while a fetch holds its burst
  token, an abort between the two antenna passes, a restart between a
  packet's LTF2 and its weights, a lost round during an STF on lane 1, and
  the detector's settle count.
* Changes with no effect at the ports: idle reads of FFT buffer 1, the
  capture's dropped-word mark in the single cycle between the write side
  dropping its request and the read side stopping, and a lane reset
  released one lane clock early, since the write side still waits for the
  handshake.
* The round assembler's ready term differs only when lane 1 runs more than
  four words behind lane 0. ``lane_skew`` runs at 250 ns. With skews of
  800 to 1,500 ns the packet at instant 17 of ``workload`` was never
  detected, without any mutant, on the RTL before the capture changes. We
  have not found whether the RTL or the testbench's expectation is at fault.

Layout level
------------

* ``checks/floorplan_check.py`` holds the placed design to the floorplan and
  scan targets; ``make check-floorplan-bad`` builds faulty copies that it
  must reject.
* ``checks/placed_timing.py`` reads the placed timing reports of both modes.
* ``make equivalence`` proves the routed netlist equal to the RTL in two
  steps, RTL to synthesized netlist and synthesized to routed netlist.
* ``signoff run --early`` judges the constraints on the placed design.
* ``checks/routed_design.py`` fails on an unrouted net, a router DRC or
  antenna violation, or negative extracted slack in any mode and corner
  that ``signoff/pending`` does not list; ``make check-routed-bad`` feeds it
  nine faulty copies of the routed report.
* The whole sign-off run (``make signoff``) times the block flat in both
  modes at the slow, typical and fast corners. The block has one level, so
  no timing across a hierarchy is needed.

Scan shift
~~~~~~~~~~

``make scan-shift`` writes a netlist from a DEF (``SCAN_DEF``, by default the
routed ``6_final.def``, with the fill cells left out) and shifts a pattern
through all eight chains at once. The chain tracer
``tests/scan/trace_chains.py`` first follows each chain from ``scan_in[i]`` through scan-data pins, buffers, inverters and
lockup latches to ``scan_out[i]``. It fails on a break, a fork, a chain that
reaches another chain's port, a flop or latch on no chain, a clock that does
not come from ``scan_clk`` through the clock muxes and open clock gates in
shift mode, or a scan enable that is not 1 when ``scan_en`` is. From the edge
that clocks each element it gives the shift delay in cycles, which is the
chain length less one where the chain starts with flops on an inverted lane
clock.

Verilator then runs the netlist with cell models that Yosys reads from the
kit's slow Liberty. The reader skips the clock gate, whose function is a
state table, so the clock gate and the lockup latch have models in
``tests/scan/scan_cells.v``. The testbench holds ``scan_mode`` and
``scan_en`` at 1 and all three resets asserted, keeps the functional clocks
running and drives the functional inputs at random, so that a clock mux, a
reset or a scan enable that does not follow shift mode gives wrong bits.
Each chain gets its own pattern, 256 bits longer than the longest chain: a
walking one, a walking zero, then LFSR bits. Every bit at ``scan_out`` is
compared with the pattern delayed by that chain's traced delay. Verilator
has two states, so unknown start values are drawn at random, and the run is
repeated with a second seed. A bit that depends on an unknown value then
differs from the pattern, but an unknown is not reported as such.

``make scan-shift-bad`` swaps the scan-data nets of flop 100 of chain 2 and
flop 1900 of chain 5 in a copy of the netlist
(``tests/cases/scan_bad/swap_chain_nets.py``). The tracer must report each of
the two chains ending at the other's port, and the simulation must see wrong
bits at those two ports and at no other.

The placed DEF, the DEF written from the clock-tree database and the routed
DEF pass with both seeds. The routed DEF of commit ``3f046c7`` gave these
chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverted-clock flops at the head
     - Lockup latch
     - Shift delay (cycles)
   * - 0
     - 2,845
     - 9
     - ``scan_lockup_0_0``
     - 2,844
   * - 1
     - 2,858
     - 9
     - ``scan_lockup_1_0``
     - 2,857
   * - 2
     - 2,832
     - 0
     - none
     - 2,832
   * - 3
     - 2,839
     - 0
     - none
     - 2,839
   * - 4
     - 2,850
     - 0
     - none
     - 2,850
   * - 5, 6, 7
     - 2,845
     - 0
     - none
     - 2,845

The whole check took 2 min 5 s on the routed DEF with three threads, of
which the simulator's build of the netlist took about two minutes. The simulation is zero-delay and covers shift alone, so
hold and skew along the chains are left to the shift-mode timing checks,
and capture is not simulated.

Own layout checks
-----------------

The sign-off command does not measure the clock trees, the lane capture
spread or the utilization, so we measure them on the flow's databases and
judge each figure against the specification's target. ``make
check-clock-tree STAGE=cts`` reads ``4_cts.odb`` with placement estimates,
and ``STAGE=route`` reads ``5_route.odb`` with its extracted SPEF. Each
corner is timed in a session of its own, because a session with several
corners mixes the latencies of generated clocks. The figures are defined as
follows:

* A sink is the clock pin of a register, lockup latch or SRAM macro. Its
  latency is the late arrival, derate included, of the edge that clocks it,
  counted from the clock port, so sinks under a lane's inverter count from
  the falling edge.
* Skew is the largest less the smallest latency over all sinks of a clock,
  with both branches of a lane clock taken together. Insertion is the
  largest latency. We compute both from the sinks, because
  ``report_clock_skew`` mixes the early and late derates into its figure.
* Data spread is taken for each lane and each edge: the largest less the
  smallest late delay from a frame or data pin to the D pin of its capture
  flop. The worst setup and hold slack of those flops is listed as well.
* Utilization is the LEF area of standard cells and macros over the core
  area, with fill and decap cells left out.

Skew, insertion and spread are judged at the slow corner, and the fast
corner's figures are printed beside them. Capture slack must not be
negative at either corner. A check exits with 1 on a miss and with 2 when it
cannot measure, for example on a missing database or corner, a clock with
no sinks, a macro that is no sink of ``core_clk``, a lane pin without its
two capture flops, or an unparsed line. ``make check-clock-tree-bad`` and
``make check-utilization-bad`` must see every bad case rejected: limits
tightened below the measured figures, faulty copies of the measurements
written by ``tests/cases/own_checks_bad/make_bad_measurements.py``, the
placed database, which has no clock tree, and a database that does not
exist.

Static IR drop has no script of its own, because the sign-off command's
``ir`` check judges each supply net against the 3% limit of the locked
limits.

Not run
-------

* A four-state simulation of the netlist. The four-state check runs on the
  RTL, and the scan shift simulation and the sign-off command's gate-level
  runs are two-state.
* Capture cycles of the scan chains, and any ATPG or fault coverage.
* The kit's extra DRC rules, which the sign-off configuration leaves out as
  at a release of a block of this size, and the density rules.
* A lane skew of 800 to 1,500 ns, under which a packet of ``workload`` was
  not detected on an earlier RTL; the cause is not found.
