020 Clock spines and the last global-route overflow of the six-lane top
=====================================================================

Run 017 left the six-lane top with a core clock insertion over both levels
of 3.321 ns at the slow corner, against 3.0 ns, and five gcell edges one
track over at global route. These runs took the top of run 017 (RTL of
``7c64912``, tile views from the routed tile of run 019) again from its
floorplan, at eight threads up to the tree and seven to ten for the routes.

Clock insertion
---------------

The clock path to the latest sink of run 017, a register of lane 1's capture
under tile 4, read at the slow corner:

::

   0.306    0.678 ^ clkbuf_leaf_0_core_clk/Y (sg13g2_inv_1) (1762,1720)
   0.288    0.967 ^ u_core_clock_mux.u_mux/X (sg13g2_mux2_2) (1760,1822)
   0.120    1.180 ^ clkbuf_2_0_0__002291_/Y (sg13g2_inv_16) (2167,1739)
   0.213    1.393 v clkbuf_3_0_0__002291_/Y (sg13g2_inv_4) (2645,1213)
   ...
   0.144    2.078 v clkbuf_8_0__f__002291_/Y (sg13g2_inv_8) (1412,246)
   ...
   0.182    3.308 ^ clkbuf_leaf_41__002291_/X (sg13g2_buf_4) (822,518)

Two causes stand out:

* The tree builder drove the core clock mux, the one sink on the
  ``core_clk`` port's net, from an ``sg13g2_inv_1``, so the port to the root
  took 0.97 ns before the tree began.
* From the root in the channel, the tree reached the south region by way of
  the east strip (x = 2645 um) and came back west under the tiles, about
  6.7 mm of tree for a sink 2.2 mm from the root. The gaps between the tiles
  hold no rows, so the builder could place no buffer there.

The fixes:

* After the tree is built, the buffers and inverters between a clock port
  and its first other cell are sized to the ``_8`` drive
  (``CLOCK_ROOT_PORTS``, ``flow/cts.tcl``).
* A column of rows 30 um wide runs down the middle of each gap of the lower
  tile row (``TILE_SPINE``, ``flow/top/clock_spines.tcl``). The rows stand
  while the grid is built, so that they get their rails, are taken out for
  placement, and come back before the tree.

The rows were first left in place through placement. Under a soft blockage
the placer put 442 cells into them (the floorplan check failed on the
``clock spines`` item then written for it); under a hard blockage the flag
arbitration was spread into the gaps and legalized up to 0.5 mm south, and
setup after the tree was -0.682 ns. With the rows out during placement:

.. list-table:: Clock tree over both levels (``make top-clock-tree``), slow corner
   :header-rows: 1

   * - Run
     - Skew (ns)
     - Insertion (ns)
     - Setup after the tree (ns)
     - Hold after the tree (ns)
   * - 017
     - 0.407
     - 3.321
     - +0.001
     - +0.008
   * - 020, rows under a hard blockage in placement
     - 0.481
     - 2.921
     - -0.682
     - +0.100
   * - 020, rows from the tree on (kept)
     - 0.477
     - 2.886
     - +0.001
     - +0.100

Limits are 0.6 ns of skew and 3.0 ns of insertion. The earliest sink is now
bank 1's clock pin (2.441 ns in the first run).

Global route
------------

Every route of this placement ended with one to seven gcell edges one track
over, all at the covariance memory's north-west corner (x = 3009 to
3053 um, y = 842 to 972 um) and on the die's east edge beside its pin edge
(x = 3837.6 to 3847.7 um, y = 842 to 850 um). A placement held to 50%
density over 60 um north of the covariance's halo did not clear them.

.. list-table::
   :header-rows: 1

   * - Layer adjustments (Metal2 to Metal5), rounds
     - Crowded edges after the last round
     - Setup at global route (ns)
   * - 0.3 0.2 0.05 0.1, three rounds of reroute and repair
     - 7 (2 in the run before with the rows in placement)
     - -0.291
   * - 0.3 0.2 0.05 0.1, three rounds
     - 2
     - -0.013
   * - 0.3 0.15 0.05 0.05, three rounds
     - 1
     - +0.012
   * - 0.3 0.15 0.05 0.05, 200 router iterations
     - 2
     - n/a (stopped at the gate)
   * - 0.2 0.15 0 0.05, 200 router iterations
     - 1
     - -0.069
   * - 0.3 0.15 0 0.05, 200 router iterations
     - 145
     - -0.403

The first full route itself ended its 98 iterations with 8 tracks over on
7 edges, so the overflow is not the repairs' alone. Moving bank 2 and the
covariance 40 um back from the core's east edge, for a corridor on the
east, changed the placement and the tree so that insertion rose to
3.760 ns and the tiles' resets missed setup by 2.07 ns after the tree; it
was dropped.

More rounds of reroute and repair did not converge: with eight rounds
(``GLOBAL_ROUTE_REPAIR_ROUNDS``) the crowded edges after each round were 1,
3, 2, 2, 2, 90, 5 and 187, since each repair's buffers land where the last
route was fullest. The top keeps three rounds.
