007 First detailed route and the last global-route overflow
===========================================================

We took the placed design of run 006 through the clock trees, global and
detailed routing for the first time. All runs used the RTL of ``fa41aa7``
and 8 threads; each went from the first stage it changed to the detailed
route in three to four and a half minutes, of which the detailed route
itself took about 15 seconds. Runs marked "experiment" ran the detailed
route with the overflow gate of ``flow/route.tcl`` turned off, to learn
what the router and sign-off make of such a layout; they are not results of
the committed flow.

Cause
-----

The committed flow stopped at global route on 15 crowded gcell edges, one
track each, in the die margin west of the stream state. That macro stood
flush with the west core edge, so nets between the synchronizer and FFT
cells to its north and south had only the 10 um margin to pass its west
end. A 20 um margin moved the overflow but kept 10 edges. With the macro one
halo in from the edge, the west overflow went and four edges were left in
the estimator's channel, on the column at x = 1641.6 to 1648.8 um:

::

  violation type: Horizontal congestion
    comment: capacity:20 usage:21 congestion:1
    bbox = (1641.6000, 727.2000) - (1648.8000, 734.4000)
  Tightest area (1612.8, 820.8) (1641.6, 849.6) um: 115% of what detailed
  routing can fill; 0.2% of the die is above 100%.

The die as a whole used 24% of its routing capacity. Horizontal capacity
there was 20 to 22 tracks against about 26 elsewhere, because the TopMetal1
straps at x = 1611 and 1649 um stack vias down to every Metal1 rail. The
cells in the tightest window were mostly a mux tree of AND-OR-invert gates
(119 a22oi and 40 a221oi among about 900 cells).

Fixes
-----

* The stream state stands one halo (40 um) in from the west core edge, so
  its west end has a routing channel inside the core
  (``flow/floorplan.tcl``).
* Metal3 keeps back 0.3 of its capacity and Metal5 0.1, in place of 0.4 and
  0.15 (``ROUTING_LAYER_ADJUSTMENTS``).
* The a22oi and a221oi cells get a free site at their right in global
  placement (``PADDED_MASTERS``).
* The design rules are repaired again on the global route's parasitics,
  with 20% margins, and the changed nets are routed again. The exploratory
  sign-off of run C found 147 pins over the slew limit, up to 3.76 ns
  against 2.51 ns, on the reset and scan enable nets of the capture flops,
  which were driven through chains of size-1 rebuffer cells.

Padding only the estimator's weight unit gave six crowded edges, a lower
placement density (0.64) one, a 420 um channel two, and a routability-driven
global placement the same placement as without it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Crowded edges
     - Router DRC
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
   * - A (experiment)
     - committed flow
     - 15
     - 0
     - +0.391
     - +0.017
   * - B
     - A, core margin 20 um
     - 10
     - n/a
     - n/a
     - n/a
   * - C (experiment)
     - stream state one halo in
     - 4
     - 0
     - +0.352
     - +0.042
   * - D
     - C, Metal3 0.3
     - 1
     - n/a
     - n/a
     - n/a
   * - E
     - D, Metal5 0.1, design rules repaired at global route
     - 1
     - n/a
     - n/a
     - n/a
   * - F
     - E, AND-OR-invert cells padded
     - 0
     - 0
     - +0.213
     - +0.031

Run F is the committed flow. Its extracted slack holds at both corners in
both modes (shift: +1.811 ns setup, +0.031 ns hold), with no unrouted net
and no antenna violation. The own checks pass on it: core clock skew
0.538 ns and insertion 2.627 ns at the slow corner, lane clock skew 0.077
and 0.074 ns, insertion 1.82 and 1.78 ns, data spread 0.010 and 0.004 ns,
utilization 62.04%.

Exploratory sign-off of run C
-----------------------------

``signoff run --only logic,timing,layout,decks`` on run C's GDS, which is
not the committed flow, passed size, placement, grid, antenna, equiv,
macros, parasitics, corners, slack (36 of 36), exceptions, constrained,
sdc, power and routing. It failed structure (``cmd_data[27]`` is never
read, now listed under [[allow]] with its reason), crossings (1,252
crossings with no [[crossing]] entry, now listed by scheme) and electrical
(the slews above).
