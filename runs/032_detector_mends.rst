032 Detector mends, both levels to GDS, sign-off
================================================

The detector lanes take three mends (the filter path's pass history and
the refill watch's first window and fall, ``doc/specification.rst``), each
with a unit case that fails on the RTL of ``886f437``. The synchronizer's
mend of the soft signs below -48 dBFS was merged too and then taken out
again, because the top's global route with it did not converge. So the
release RTL of this run differs from run 031 in the tile alone, and the
top's RTL is that of run 031.

Tile
----

The tile was rebuilt from synthesis. Every own check passed (routed design,
floorplan, utilization, views, equivalence), and ``make signoff-tile
SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` on a clean checkout of
``b48c98a`` gave SIGNOFF PASS, 28 checks. Its tile RTL and tile flow are
those of the release commit, and the release commit's CI rebuilt the same
tile DEF (md5).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 284 s
   PASS  gatesim      16 of 16 items passed, 1825 s
   PASS  mutants      2 of 2 items passed, 2659 s
   SIGNOFF PASS umbriel_lane_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.42801 hold_slack_ns=0.096213 ... power_mw=28.491

The mutants caught 26 of 30 over all modules and 16 of 20 in control
logic, and 15 and 12 with the block bench alone.

Top: global route
-----------------

.. list-table::
   :header-rows: 1

   * - Top layout
     - Global route, gcell edges over capacity
     - Setup at global route
   * - with the synchronizer's mend, routability target 85%
     - 1,481 and 1,369 in the first rounds, stopped
     - -6.117 and -3.554 ns
   * - release RTL, 85%
     - 20, 25, 11, 4, 27 and 73 in five rounds
     - -0.527 to +0.208 ns
   * - the same with eight rounds
     - 16 after the eighth
     - +0.063 to +0.292 ns
   * - 85%, covariance edge density 50%
     - 525 in the first round, stopped
     - -2.900 ns
   * - 80%
     - none, 3 crowded edges, accepted at once
     - +0.041 ns

With the synchronizer's mend the global placement moved the synchronizer's
timing search from the east strip to the south-west corner and the first
capture unit to the east strip, and the route ran over capacity round the
east end of the channel. Without it the placement kept the modules where
run 031 had them, but the route went one track over at a few dozen edges,
beside the covariance memory and bank 2 and in the gaps between the lower
tiles, and moved them round with each round. The placement's routability
target (``ROUTABILITY_TARGET``) is now a setting, 80% at the top and 85% at
the tile as before.

Top: ECO
--------

The detailed route met setup by 0.089 ns on its extraction. A sign-off run
of ``slack`` and ``electrical`` on the first ECO then failed on two items:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_estimator.u_covariance.g_256x64.u_macro/A_BM[25] 1.303 ns (at most 0.5952)
   fail hold/func/fast_1p32V_m40C: -0.010684 ns (at least 0), u_synchronizer.g_timing_engine[0].u_engine.burst_symbol[9]$_DFFE_PP0P_/Q to u_synchronizer.u_state.g_64x64.u_macro/A_DIN[11]

The ECO's buffer after ``rebuffer2039``, named for the layout of run 030,
met another net here. The byte-mask pins now get one buffer in front of
each branch of their tied-high net (``ECO_LOAD_BUFFERS``, 22 buffers), and
the ECO repairs hold to 0.05 ns on the scaled fast corner. The next run of
the two checks passed ``slack`` (setup +0.053 ns, hold +0.079 ns) and
failed ``electrical`` on one delay buffer of the hold repair, 302.2 fF
against 300 fF, so the ECO repairs slew and capacitance after the hold
repair with the route's margins.

Own checks of the top
---------------------

The top's sign-off ran in a checkout of ``959853d`` whose build took its
synthesis and floorplan from another build of the same content. The own
checks in ``make signoff-top`` then read tile parasitics that the copy had
brought from the build of run 031, whose dates made them look current.
With them the flat timing read -1.642 ns inside every tile and the core
clock's skew 0.927 ns. The four checks that read them were run again on
fresh ones:

.. code-block:: text

   flat: setup WNS 0.092 ns TNS 0.000 ns (whole design)
   flat: hold WNS 0.060 ns TNS 0.000 ns (whole design)
   FAIL   route slow core_clk skew         0.700 ns  at most 0.600
   FAIL   route slow core_clk insertion    3.225 ns  at most 3.000
   FAIL slow core insertion: 3.225 ns, bar <= 3.000
   FAIL   channel    60.9%, at most the channel's 60%

The routed-design check, scan shift and equivalence passed in the first
pass. The earliest sinks of the core clock are the ring memories of tiles 2
and 5 (2.52 ns), the latest the restart controller's and the configuration
registers (3.225 ns). The channel's utilization rose from 52.1% because the
routability target spreads cells into it. These three stay open under
pending rows. Placed setup is +0.449 ns, so its pending row goes.

Whole sign-off of the top
-------------------------

``make signoff-top SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran beside the
CI run of ``cf88f4a``, whose clean build gave the same final DEFs of the
tile and the top (md5). It passed 25 checks. ``lvs`` ended in an error,
because the tile's sign-off had run in another build and nothing in this
one showed that the tile is clean. The kit's DRC decks ran 86 minutes, and
the run was then stopped by the kernel for memory (17.7 GB) before
``drc`` and ``rtl`` reported, so the top's run has no verdict:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 592 s
   PASS  electrical   19 of 19 items passed, 780 s
   PASS  slack        42 of 42 items passed, 885 s
   PASS  power        5 of 5 items passed, 3555 s
   PASS  gatesim      20 of 20 items passed, 3887 s
   PASS  ir           2 of 2 items passed, 4134 s
   PASS  mutants      2 of 2 items passed, 4514 s
   ERROR lvs          14 of 15 items passed, 5146 s
           error inside/umbriel_lane_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   Out of memory: Killed process 15084 (python3) total-vm:22383592kB, anon-rss:17738352kB

A run of ``lvs`` alone (``signoff run --only lvs``, its own ``--out``) on the same
checkout, with the tile's sign-off record of ``b48c98a`` copied into the
build, passed:

.. code-block:: text

   PASS  lvs          14 of 14 items passed, 2365 s


Not run
-------

* ``make signoff`` as one run: the tile's and the top's sign-offs ran
  apart, on the commits named above.
* The top's ``drc`` and ``rtl``, which had not reported when the run was
  stopped.
* The synchronizer's mend has no layout that routes.
