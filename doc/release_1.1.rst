Release 1.1
===========

Release 1.1 of UMBRIEL-PCR is the block of commit ``02d5c4e``, built by
``make signoff`` from a clean checkout (the release run). It is release 1.0
with two functional fixes made as an ECO on the signed-off 1.0 layout, so
outline, pins, pin order, every 1.0 cell and its place, and the clock trees
are those of 1.0. Its figures are in the README and in
``runs/signoff.csv``, which that run wrote.

What changed from 1.0
---------------------

* Rounds lost to lane skew are counted and reported (R7-7). With the two
  lanes' round starts more than 48 core cycles apart, 1.0 dropped rounds
  with no count and no event. A whole round dropped this way now counts in
  the new read-only register ROUND_STATUS (0x0A), and the first loss after
  a core reset or a clear sends a LANE_STATUS event with code 3, naming the
  lane whose round was dropped. ROUND_STATUS [15:8] gives the arrival
  difference of the last paired round starts, since the block sees skew
  only modulo an instant. READ reaches 0x0A, and ID reads version 2.
* Words that reach a lane after its reset and before its FIFO's write side
  first runs are no longer counted as dropped (R7-8). They belong to the
  partial round that the lane reset drops. A core reset alone still counts
  its drops.
* The interface change was reviewed from the requirements and the changed
  interface (R9-1 to R9-17 in ``doc/design_review.rst``), and the interface
  now states the cases that review raised.
* The Liberty models carry neither the block's 5% derates nor its clock
  uncertainties, which a top applied a second time in 1.0. Each model is
  checked against the block timed the same way.
* The lane report names the sinks that set each clock's skew, and the
  README quotes the extracted core clock figures.

The ECO
-------

The base is the 1.0 layout, rebuilt by the same flow from the frozen RTL in
``rtl/``. Rebuilt so, it is identical to the 1.0 release layout. RTL 1.1 and
its bench are the frozen ones with ``eco/rtl_1_1.patch`` and
``eco/bench_1_1.patch`` applied to a copy in the build, and the ECO is
signed off with its own configuration, ``signoff/umbriel_pcr_eco.toml``. The ECO stage
synthesizes RTL 1.1, finds the changed register pins, rebuilds their cones,
adds the new registers on their clock trees and in the scan chains, adds
twelve clusters of spare cells, repairs what the change touches with every
base cell held, and routes the touched nets again
(``doc/integration.rst``, Release 1.1 and its ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Register, macro and port pins compared
     - 49,229
   * - Changed register pins
     - 448, 360 found by random patterns and 88 forced
   * - New registers
     - 33, scan flops, on 9 new clock buffers
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     - 2,050, 0, 0, 0
   * - Nets rerouted (sign-off ``frozen``)
     - 3,879
   * - Spare cells
     - 252 in 12 clusters, 3,222 um\ :sup:`2`
   * - Cells placed and routed
     - 162,461 (160,411 in 1.0)

Sign-off
--------

The release run ended SIGNOFF PASS with 31 checks passing, ``frozen``
among them, and an empty pending list. Every target of the requirements is
met:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release run
   * - Setup, slow corner, extracted, 5% OCV
     - 7.8125 ns
     - WNS +0.305 ns
   * - Hold, every mode and corner
     - 0 ns
     - WNS +0.110 ns
   * - Core clock skew and insertion, extracted
     - 0.6 ns, 3.0 ns
     - 0.568 ns, 2.426 ns (slow)
   * - Lane clock skew, insertion, data spread
     - 0.5, 3.5, 0.5 ns
     - 0.127, 1.923, 0.011 ns at most (``doc/lane_report.rst``)
   * - Die area, 5:4
     - 5,452,000 um2
     - 5,451,272 um2, as 1.0
   * - Static IR drop, each rail
     - 3%
     - 0.14% at 135.5 mW
   * - DRC, LVS, antennas
     - none
     - none (kit deck without its extra rules)
   * - Symbol completion
     - 15,360 cycles
     - 2,916 cycles
   * - Coverage
     - 90%
     - 97.8% of lines, 96.2% of branches
   * - Mutants, all modules and control
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20

``signoff run --release`` on the same build, with the release bars and
nothing allowed open, also ended SIGNOFF PASS (32 checks pass, record among
them; levels and faults not applicable).

Views
-----

``make views`` writes the same set of views as for 1.0 from the ECO layout:
GDS, netlists with and without supply pins, the LEF abstract, SPEF and
Liberty models at three corners, standalone SDC per mode and corner, and
the pin order, which is unchanged from 1.0. The models now hold no derate,
uncertainty or input driver, and the top applies its own
(``doc/integration.rst``, Timing model). A top that integrated 1.0 takes
every 1.1 view in place of the 1.0 one.

Release 1.0
-----------

Release 1.0 stays buildable: ``make signoff`` on a checkout of ``a6a9542``
builds and signs it off as before, and in this repository ``make base``
builds its layout from the frozen RTL in ``rtl/`` and ``make base-signoff``
signs it off with ``signoff/umbriel_pcr.toml``.

What stays open
---------------

* The block sees lane skew only modulo an instant: a steady skew between 48
  and 96 core cycles costs one counted round, after which the lanes pair
  one instant apart (R9-1). A resume can count one round with a skew
  inside the bound (R9-4).
* Timing corrections of an ended epoch can move the next epoch's first data
  window (R6-10).
* Detection and refill figures rest on stated ranges: 15 dB SNR summed over
  both antennas for the refill hold, CAPTURE_MARGIN 0x120 or more, the
  autocorrelation threshold from 0xB0 to 0xC0, a preamble 9 dB over any
  tone, a lane bit error rate of 1e-12 or better, FEC stalls under 40
  instants over a ready timing burst (``doc/interface.rst``).
* The detector rules of R7-6 and R8-3 were not reviewed again.
* Ten mutants survive, none in the logic that 1.1 added. The first stage of
  lane 1's reset synchronizer stuck at 1, caught on 1.0 through the drop
  count that R7-8 removed, has no test that sees it yet.
* The ECO leaves the old cones of the changed pins in place, unread, and
  finds rarely reached changed pins only through a hand-kept list, which
  the equivalence proof checks.
* Not run: the kit's extra DRC and density rules, four-state netlist
  simulation, scan capture and ATPG, typical-corner lane figures, a
  shift-mode timing model, and a top-level route against the LEF.
