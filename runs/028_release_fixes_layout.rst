028 Release 2.0 fixes laid out at both levels
=============================================

The RTL of release 2.0 took nine fixes of faults seen in top-level
simulation: the offset search's abort, the weights at high SNR, three
detector faults after refills and on disabled channels, the reference
loaded across a gain step, LANE_STATUS events under a stalled event
stream, and the lane FIFO's reset handshake. The tile and the six-lane top
were laid out again from them, with the flow of run 026, at eight threads
for every top stage and four for the tile.

What the fixes cost
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run 026
     - This run
   * - tile, synthesized cell area
     - n/a
     - 304,522 um\ :sup:`2`, die 804.96 x 1096.20 um (1092.42 before)
   * - top, synthesized cells
     - 139,570
     - 140,731
   * - top's own cell area at the floorplan
     - 2,267,474 um\ :sup:`2`
     - 2,283,664 um\ :sup:`2`

The weights' new loading and rounding add about 500 cells, and the detector
fixes make the tile 3.8 um taller, which takes that much from the south
region under the fixed outline.

Global route
------------

Each layout below was stopped at global route when an edge was over its
tracks, as the flow requires.

.. list-table::
   :header-rows: 1

   * - RTL and flow
     - Global route
   * - FIFO and event fixes, flow of run 026
     - 2 crowded edges, routed (run 027)
   * - with the weights
     - 141 crowded, 34 over, west of bank 2 and the covariance memory
   * - with the weights, rows west of bank 2 and the covariance memory at
       50% density
     - none crowded, routed (setup +0.043 ns, nominal extraction)
   * - with the synchronizer's octant from the burst's own products and the
       gain step fix
     - 442 crowded, 134 over, beside bank 1 and in the channel
   * - all fixes, tie cells per load
     - 232 crowded, 60 over, beside bank 1
   * - all fixes, rows west of every bank at 50%
     - 881 crowded, 422 over
   * - all fixes, placement density 0.66 (0.70) or 0.74
     - 384 crowded, 158 over; 243 crowded, 57 over
   * - all fixes, the outline the freeze rule gives for this RTL
       (core 3855.36 x 3076.92 um)
     - 426 crowded, 138 over
   * - all fixes, horizontal layers keep back less (Metal3 0.05,
       Metal5 0.0)
     - 160 crowded, 106 over
   * - all fixes, no setup repair at global route
     - 107 crowded, 37 over
   * - all fixes, rows west of bank 1 at 50% too
     - 209 crowded, 59 over
   * - the octant from the flag's P again
     - 67 crowded, 9 over
   * - the octant from the flag's P, rows west of bank 1 at 50%
     - none crowded, routed

The synchronizer's octant rule was the fix for a packet flagged on the
filter's second match over another packet's tail. Its four direction sums
per timing engine add about 60,000 um\ :sup:`2` of cells to the top
(2,343,844 against 2,283,664 um\ :sup:`2` at the floorplan), and no layout
with it routed. It was taken out, and the fault stands open with its block
run listed as a miss. The rows west of bank 1 and of the bank 2 stack are
kept at 50% density, and the tie cells are given per load.

The routed top
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core tree at the tree
     - 2.21 to 3.10 ns
   * - setup and hold after the tree's repair (slow)
     - -0.271 ns, +0.033 ns
   * - global route
     - no crowded edge; setup -0.014 ns
   * - detailed route, nominal extraction
     - no DRC violation; setup +0.191 ns, hold +0.315 ns (slow) and
       +0.105 ns (fast)
   * - core clock over both routed levels (slow)
     - skew 0.618 ns (at most 0.6), insertion 3.219 ns (at most 3.0)
   * - utilization of the final DEF
     - 64.9% of the core less the tiles, channel 52.2%, east strip 66.6%,
       south region 66.0%
   * - flat timing of the routed levels
     - setup -0.117 ns into the tiles (slow, functional), hold met
   * - placed setup with ideal clocks
     - -0.795 ns

The one flat setup miss is the restart controller's abort registers into
the tiles' fetch. The top's repair times the tiles through their Liberty
views and did not see it. It stands in ``signoff/pending`` with the clock
tree's two misses. The channel now meets its 60%, so its row is gone.

The tile's routed figures are setup +0.333 ns and hold +0.108 ns on its
nominal extraction, and its own checks (routed design, floorplan,
utilization, views, equivalence) pass.

Sign-off of the tile
--------------------

``make signoff-tile SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` on a checkout
of ``083ee40`` ran the tile's own checks (all pass) and its whole sign-off
run, which took 50 minutes beside other runs and ended in SIGNOFF PASS:

.. code-block:: text

   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed, 0 s
   N/A frozen the configuration freezes nothing
   PASS size 2 of 2 items passed, 6 s
   PASS structure 7 of 7 items passed, 20 s
   PASS crossings 2 of 2 items passed, 31 s
   PASS design 14 of 14 items passed, 62 s
   PASS equiv 6 of 6 items passed, 116 s
   PASS antenna 1 of 1 items passed, 188 s
   PASS grid 7 of 7 items passed, 196 s
   PASS routing 6 of 6 items passed, 226 s
   PASS lvs 10 of 10 items passed, 288 s
   PASS macros 7 of 7 items passed, 312 s
   PASS placement 3 of 3 items passed, 313 s
   PASS parasitics 3 of 3 items passed, 424 s
   PASS bench 11 of 11 items passed, 424 s
   PASS corners 12 of 12 items passed, 424 s
   PASS electrical 19 of 19 items passed, 424 s
   PASS slack 36 of 36 items passed, 424 s
   PASS coverage 3 of 3 items passed, 436 s
   PASS drc 3 of 3 items passed, 518 s
   PASS constrained 19 of 19 items passed, 519 s
   PASS exceptions 3 of 3 items passed, 519 s
   PASS clocks 10 of 10 items passed, 519 s
   PASS sdc 20 of 20 items passed, 520 s
   PASS rtl 7 of 7 items passed, 732 s
   PASS power 3 of 3 items passed, 836 s
   PASS ir 2 of 2 items passed, 970 s
   PASS gatesim 16 of 16 items passed, 1977 s
   PASS mutants 2 of 2 items passed, 2948 s
   N/A levels no macro is a hardened block with a gds and no netlist
   N/A goals no [[goal]] has a bound
   N/A faults no [[fault]] is listed for this run
   N/A record 13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS umbriel_lane_tile: 28 passed; not applicable: frozen, reb

Its figures (``runs/signoff.csv``): setup +0.301 ns, hold +0.100 ns,
static drop 0.074% (0.892 mV), 27.6 mW, 20,637 synthesized cells, lines
97.7% and branches 97.2% with the tile's bench, mutants 26 of 30 and 16 of
20.

Sign-off checks of the top
--------------------------

The top's whole sign-off run was not made on this layout: it takes about
three and a half hours. Its checks were run by ``--only`` on the same
build instead:

.. code-block:: text

   PASS lock 2 of 2 items passed, 0 s
   PASS design 14 of 14 items passed, 3 s
   PASS crossings 5 of 5 items passed, 148 s
   PASS electrical 19 of 19 items passed, 1119 s
   FAIL slack 41 of 42 items passed, 1120 s
   PASS routing 6 of 6 items passed, 1592 s
   PASS macros 23 of 23 items passed, 1599 s
   PASS exceptions 3 of 3 items passed, 1928 s
   PASS constrained 19 of 19 items passed, 1929 s
   PASS clocks 16 of 16 items passed, 1929 s
   PASS sdc 23 of 23 items passed, 1930 s
         fail setup/func/slow_1p08V_125C: -0.009125 ns (at least 0),
         u_restart_ctrl.abort_lanes_channel[2]$_DFF_PN0_/Q to
         g_lane[0].u_tile/abort_channel[2]; 2 of 50711 endpoints miss
   figures: setup_slack_ns=-0.009125 hold_slack_ns=0.10533

A second ``--only`` run took the rest of the layout checks:

.. code-block:: text

   PASS size 2 of 2 items passed, 28 s
   PASS structure 7 of 7 items passed, 88 s
   PASS placement 3 of 3 items passed, 148 s
   PASS antenna 1 of 1 items passed, 167 s
   PASS grid 7 of 7 items passed, 205 s
   PASS equiv 6 of 6 items passed, 398 s
   PASS parasitics 3 of 3 items passed, 843 s
   PASS corners 12 of 12 items passed, 929 s
   PASS power 5 of 5 items passed, 2444 s
   PASS lvs 14 of 14 items passed, 2794 s
   PASS ir 2 of 2 items passed, 3010 s
   PASS drc 3 of 3 items passed, 3204 s

The top's static drop is 1.51 mV (0.126%) on VDD at tile 0 and 1.38 mV
(0.115%) on VSS at tile 3. Added to the tile's own worst drop (0.892 mV),
the sum at the worst tile cell is 2.40 mV (0.20%) on VDD, against 1% + 2%.
``rtl``, ``gatesim``, ``bench``, ``coverage``, ``mutants`` and ``levels``
were not run on the top of this layout; CI ran the top's ``bench`` and
``mutants`` (25 of 30 over all modules, pending) and the placed top's
equivalence.
