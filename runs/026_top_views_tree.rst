026 Tile views at sign-off's capacitance, the top rebuilt, setup met
=====================================================================

Run 025 left the top's setup 0.355 ns short at the slow corner on the
layout of run 023. This run records the trials on that layout, the error
found in the tile's timing views, and the top rebuilt from synthesis on the
corrected views, at eight threads as every top stage is.

Trials on the layout of run 023
-------------------------------

The layout tool's report of failing paths, read on the routed top with the
extracted capacitance scaled by 1.12, put the misses on the wires: on the
worst paths of the weight unit, the estimator's front end and the
multipliers, wires took 1.2 to 2.0 ns where the best wires for the same span
would take 0.05 to 0.16 ns, at 1.7 to 5 times the straight span. The
weight paths start north of the bank 2 and covariance stack and end south
of it.

* More rounds of the routed repair (its extra rounds for faster layers,
  second tries and near misses) ended as before: -0.017 ns on the nominal
  extraction, the third round taken back for too little gain.
* Room for wider late nets in the setup repair at global route, from
  placement on: the global route and the detailed route came out identical
  to run 023 (-0.745 ns at global route).
* The layout tool's forecast of sign-off read -4.72 ns on the scaled
  extraction where sign-off reads -0.355 ns, and was not used; the flow's
  own reading at the scaled capacitance (-0.331 ns) stays its guide.

None of the three was kept.

Tile views at sign-off's capacitance
------------------------------------

The tile's Liberty views were written from the routed tile's nominal
extraction at every corner, while sign-off times each corner with the
capacitance scaled by 1.12 (slow) and 0.88 (fast), as the flat block's
hand-off views already were. Written from scaled copies of the extraction
(``flow/tile.mk``), the slow view gives ``flag_valid`` 40 ps later and the
fast view 15 ps earlier. Sign-off's ``--only slack`` of the top of run 023
through the corrected views read the same worst setup (-0.355 ns, 89
endpoints, total -11.09 ns against -11.05 ns) and hold (+0.091 ns), and the
flag arbitration from tile 5 at -0.119 ns where the old views gave
-0.080 ns (the flat timing of both levels gave -0.170 ns): the old views
read the boundary better than it is.

The top rebuilt on them
-----------------------

The views enter the top's synthesis, so the top was rebuilt from it.
Synthesis gave 139,570 cells (139,208 before).

* With the tree's cells left to the builder, it built the core tree of
  buffers alone: 3.07 to 3.87 ns of latency at the tree, and 4.12 ns to the
  covariance memory's clock after the tree's repair. The run was stopped
  there.
* With inverters and buffers named for the tree (``CTS_BUF_LIST``), as the
  tree of run 020 had them, the tree reached 2.36 to 3.25 ns. After the
  repair at the tree setup was +0.000 ns and hold +0.034 ns (slow) and
  +0.010 ns (fast).
* Global route: eight crowded gcell edges within their tracks, none over
  capacity, no antenna violation; setup -0.187 ns on the route's estimates.
* Detailed route and the routed repair: no DRC violation, unrouted net,
  antenna, slew or load violation; setup +0.206 ns on the nominal
  extraction, hold +0.279 ns (slow) and +0.108 ns (fast).

Two further tree settings were tried at the tree alone and not routed: a
root drive of 16 in place of 8 gained 0.05 ns (3.41 ns to the latest sink
on the tree's estimates, 3.47 ns before), and a tree of inverters alone
0.14 ns more (3.27 ns), with a warning from the builder that no tree kept
its limits on slew, load and length.

Checks on the rebuilt top
-------------------------

The figures below are those of the layout that commit ``fe9e6d4`` builds.

::

   signoff run signoff/umbriel_pcr12.toml --only slack,electrical
   PASS  electrical   19 of 19 items
   slack: setup +0.021 ns (func, slow), hold +0.085 ns (fast)

   make top-clock-tree TOP_CLOCK_TREE_STAGE=route
   PASS   route slow core_clk skew          0.567 ns  at most 0.600
   FAIL   route slow core_clk insertion     3.328 ns  at most 3.000
   REPORT route fast core_clk skew          0.223 ns
   REPORT route fast core_clk insertion     1.389 ns

   make top-flat-timing-routed (both levels' final netlists and extracted
   wires, capacitance scaled as sign-off scales it)
   func slow:  setup +0.052 ns (whole design), hold +0.310 ns
               boundary setup into the tiles +0.334 ns, out of the tiles
               +0.111 ns (tile 1's flag_valid to u_restart_ctrl.queue[54])
   func fast:  setup +2.643 ns, hold +0.101 ns
   shift slow: setup +2.477 ns, hold +0.310 ns
   shift fast: setup +3.291 ns, hold +0.101 ns
   FLAT TIMING PASS

   make top-utilization (final DEF)
   PASS   utilization   64.4% of the core less the tiles and their halos
   FAIL   channel       61.1%, at most the channel's 60%
   PASS   east strip    65.9%
   PASS   south region  63.3%

   make top-routed-check: no DRC violation, unrouted net, antenna, slew or
   load violation; every mode and corner met on the nominal extraction

   make top-lane-report: every figure met but the core clock's insertion
   (3.328 ns against 3.0 ns); skew over the core sinks 0.395 ns
   (doc/lane_report_pcr12.rst)

   make top-scan-shift: eight chains of 5,247 to 5,268 cycles' delay
   (42,090 cells traced) shift on the final netlists of both levels

   make top-placed-timing: -0.649 ns at placement with ideal clocks
   (pending, closed by the repair at the tree)

The top now meets setup and hold at every corner in sign-off's slack check
and in the flat timing of both levels, and misses the core clock's
insertion over both levels by 0.328 ns. The whole tree is later than run
020's: the first sink of the top's own registers has 2.932 ns, so the tile
pins and the registers alike would have to come earlier, at the tree's
root and trunk. The channel holds 1.1 points over its bar after the repairs
on the flag arbitration and routes clean. Both stand as pending rows, with
CI keys, and the placed setup row stays.

Whole sign-off run
------------------

``signoff run signoff/umbriel_pcr12.toml -j 4 --record`` on ``fe9e6d4``,
in the build that made the figures above (the same final DEF as a clean CI
build of that commit), with the tile's run 022 in
``build/signoff/umbriel_lane_tile``. It started at 19:46 beside the CI run
and the stopped run 025. When this record was written it had passed every
check it had reached::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 158 s
   PASS  antenna      1 of 1 items passed, 316 s
   PASS  grid         7 of 7 items passed, 382 s
   PASS  placement    3 of 3 items passed, 391 s
   PASS  crossings    6 of 6 items passed, 518 s
   PASS  equiv        6 of 6 items passed, 1065 s
   PASS  bench        15 of 15 items passed, 1653 s
   PASS  coverage     3 of 3 items passed, 1993 s
   PASS  electrical   19 of 19 items passed, 2588 s
   PASS  parasitics   3 of 3 items passed, 2592 s
   PASS  slack        42 of 42 items passed, 2606 s
   PASS  corners      12 of 12 items passed, 2613 s
   PASS  lvs          14 of 14 items passed, 4366 s
   PASS  drc          3 of 3 items passed, 5988 s
   PASS  routing      6 of 6 items passed, 6205 s
   PASS  power        5 of 5 items passed, 6548 s
   PASS  exceptions   3 of 3 items passed, 6695 s
   PASS  clocks       16 of 16 items passed, 6697 s
   PASS  constrained  19 of 19 items passed, 6697 s
   PASS  sdc          23 of 23 items passed, 6697 s
   PASS  macros       23 of 23 items passed, 7594 s
   PASS  ir           2 of 2 items passed, 7870 s

``rtl``, ``gatesim``, ``mutants``, ``levels`` and ``goals`` had not
ended, so the run has no verdict here. A separate ``--only
rtl,mutants,gatesim,routing,macros,ir`` run on the same layout (own output
folder, begun at 20:15) had passed ``routing`` (6 of 6) and ``ir`` (2 of 2)
by then. On the layout of run 023, ``gatesim``, ``mutants`` and ``levels``
passed in run 024 and ``rtl`` passed alone in run 025; the RTL,
the tile's GDS and the benches are the same here.

The slack check meets setup at the slow corner by 0.021 ns and hold at the
fast corner by 0.085 ns. ``ir`` read a worst static drop of 1.459 mV
(0.12%) on VDD and 1.821 mV (0.15%) on VSS over the top's own cells, and
1.459 and 1.323 mV at the tiles' current points.
