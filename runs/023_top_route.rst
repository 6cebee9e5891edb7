023 First detailed route and GDS of the six-lane top
=====================================================

The six-lane top of run 020 (RTL of ``7c64912``, floorplan and clock tree
unchanged, tile views from the routed tile of run 022) taken from its tree
through detailed routing to GDS, at eight threads. Each stage was rebuilt
from the committed files on a new machine; placement and tree came out as
in run 020 (setup -0.499 ns at placement, skew 0.477 ns and insertion
2.886 ns at the tree).

Global route
------------

Every full global route ended as in run 020 with one to three gcell edges
one or two tracks over their adjusted capacity, and the router reported
each time that all of them had free tracks: the crowding was in the share
that the layer adjustments hold back (0.3 on Metal2) for the detailed
router, not in the tracks.

* A route that stored no congestion markers left the last route's markers
  in the database and wrote them into its own report, so the rounds'
  counts could come from an earlier route. Each route now starts from none.
* The route no longer stops on an edge over its adjusted capacity, only on
  one over floor(capacity / (1 - least adjustment)), a bound that is never
  more than the tracks the edge has. The last round had two such edges,
  none over the bound.
* A last full route without repair after the rounds also ended with two
  crowded edges, and setup read -0.857 ns on it; it was dropped.

The last round read setup -0.745 ns at global route, on bank 2's data
inputs, and the first detailed route's extraction -0.305 ns on the same
design: the global route's estimates run about 0.45 ns pessimistic here,
so the top's detailed route starts from -0.8 ns (``ROUTE_LEAST_SETUP_SLACK``).

Detailed route and repair on extracted wires
--------------------------------------------

The detailed route took 1.5 minutes and ended with no violation.

.. list-table:: Slow-corner setup on the nominal extraction (func)
   :header-rows: 1

   * - Step after the first detailed route
     - Setup (ns)
     - Hold, fast (ns)
   * - none
     - -0.305
     - -0.039
   * - hold buffers alone, as at the tile
     - -0.291
     - +0.110
   * - stock ``repair_timing -setup`` on the extracted wires
     - taken back by the repair itself (-0.491 ns once timed in full)
     -
   * - the router's routed repair, three rounds
     - -0.166
     - +0.110
   * - the routed repair with every gain kept
     - -0.151
     - +0.110

The misses left were six register buses of the estimator's weight unit,
reached by paths of some 45 gates from ``log_total_step`` and ``det_step``
with the capture clocks 0.08 to 0.13 ns early and the wires 2.4 times the
paths' span. ``log_total`` and ``log_determinant`` stand south of bank 2,
beside the SINR logic that reads them, and the last wire into them goes
round the bank 2 and covariance stack.

Clock pin delays (``CLOCK_PIN_DELAYS``, ``flow/route.tcl``):

* Two buffers in front of the clocks of ``log_total``, ``log_determinant``
  and ``recip``, and one for ``determinant``, then the routed repair: setup
  +0.028 ns and hold +0.097 ns on the nominal extraction, no DRC
  violation. Over both levels at route the core clock then had 0.821 ns of
  skew: those registers reached 2.93 ns, and the extracted tree reached
  bank 1's clock pin at 2.107 ns (2.409 ns on the tree's estimates).
  Sign-off's ``--only slack,electrical`` read setup -0.293 ns on it.
* One buffer for each of the four weight buses, and one for the four SRAMs
  that the extracted tree reaches first (bank 1, the stream state, the
  covariance memory and FFT buffer 1, whose launched paths had 0.65 ns or
  more): skew 0.567 ns and insertion 2.778 ns at route.
* Sign-off's ``--only slack,electrical`` on that layout read setup
  -0.330 ns and one tie net to bank 2's read-register resets at 2.561 ns of
  slew (limit 2.507 ns). The slew and load limits are now repaired on the
  extracted wires in the same ECO, with the margins of global route. The
  routed repair aims at 0.3 ns, for sign-off's 1.12 times the capacitance
  at the slow corner.

The kept layout, with that repair: setup -0.017 ns on the nominal
extraction, hold +0.110 ns, no DRC violation, unrouted net, antenna or
limit violation. Read with the capacitance scaled by 1.12, as sign-off
reads it, setup is -0.331 ns and that reset pin has 0.279 ns of slew.

A region that kept the 24 ``log_total`` and ``log_determinant`` registers
between the covariance memory and bank 1 during placement took setup at
placement to -0.308 ns (on bank 1's read path, the flag arbitration to
+0.234 ns), but the tree then reached 3.731 ns of insertion (limit
3.0 ns) with -0.408 ns of setup after it, and it was dropped.

Checks on the kept layout
-------------------------

::

   make top-clock-tree TOP_CLOCK_TREE_STAGE=route
   PASS   route slow core_clk skew          0.566 ns  at most 0.600
   PASS   route slow core_clk insertion     2.777 ns  at most 3.000
   REPORT route fast core_clk skew          0.241 ns
   REPORT route fast core_clk insertion     1.247 ns

   make top-utilization (final DEF)
   PASS   utilization   64.6% of the core less the tiles and their halos, aimed at 63 +- 5
   PASS   channel       57.5%, at most the channel's 60%
   PASS   east strip    66.5%, aimed at 63 +- 10
   PASS   south region  63.9%, aimed at 63 +- 10

   make top-flat-timing-routed (both levels' final netlists and extracted
   wires, capacitance scaled as sign-off scales it)
   func slow:  setup -0.331 ns (whole design), hold +0.310 ns
               boundary setup into the tiles -0.137 ns (u_core_reset_sync.stage2
               to tile 3's resets), out of the tiles -0.170 ns (tile 5's
               flag_valid to u_restart_ctrl.queue[16])
   func fast:  setup +2.446 ns, hold +0.107 ns
   shift slow: setup +2.844 ns, hold +0.310 ns
   shift fast: setup +3.463 ns, hold +0.075 ns

The flat timing reads two misses across the tile boundary that the top's
timing through the tile's Liberty views does not show: the core reset into
the tiles' reset pins and the flag arbitration out of them. Their sign-off
slack through the views is given with the whole sign-off run below.
