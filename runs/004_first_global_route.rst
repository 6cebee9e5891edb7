004 First global routes
=======================

We routed the clock-tree database of run 003 globally with
``make global-route``, on Metal2 to Metal5 with the cell-grid tracks of the
floorplan. Each global route took about a minute on 8 threads. No detailed
route was started, because both runs below ended with overflow and with
setup missed by over 2 ns.

The first run kept back 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4
and Metal5. It ended with overflow on every signal layer, most of it on the
vertical layers:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          395297        134572           34.04%             0 / 13 / 922
  Metal3          691399        261589           37.83%             3 /  0 / 370
  Metal4         1148342        284922           24.81%             0 /  4 / 210
  Metal5         1308728        321442           24.56%             2 /  0 / 108
  Total          3543766       1002525           28.29%             5 / 17 / 1610

The crowded gcells lie in the south region, at the pin edges of the lower
macro row and around the estimator: next to the covariance memory at the
east core edge (x 2500 um, y 250 to 750 um), around the estimator's front
end (x 1750 um, y 500 um), west of FFT buffer 1 and at FFT buffer 0 on the
west edge. Vertical edges hold 70% of the overflow. Metal2 had kept only a
third of its tracks, and the macros block Metal1 to Metal4, so wires that
run north and south past the lower row must share the corridors with the
pin access. For the second run we kept back less of the two lower layers,
0.45 of Metal2 and 0.4 of Metal3.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (total)
     - Crowded gcell edges
     - func slow setup WNS
     - func slow setup TNS
     - func fast hold WNS
   * - 0.65 / 0.5 / 0.15
     - 1610
     - 599
     - -2.450 ns
     - -10.52 ns
     - -0.180 ns
   * - 0.45 / 0.4 / 0.15
     - 665
     - 304
     - -2.348 ns
     - -21.14 ns
     - -0.439 ns

The overflow fell by 60%, but the tightest gcell moved from the east core
edge to the west one at the same height (y 691 to 720 um), the pin edges of
the two outer macros of the lower row. The worst setup path runs inside the
estimator's front end into the covariance word register:

::

  u_estimator.u_front.cov_word[44]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.90   12.25   -2.35 (VIOLATED)
  u_estimator.u_covariance.g_256x64.u_macro/A_DIN[58]              7.34    9.67   -2.33 (VIOLATED)

Both causes on it point to the crowding. The launching register's clock
arrives at 3.27 ns against 2.47 ns at the capture, over the 3.0 ns insertion
limit, most likely because the clock nets there are routed round the crowded
gcells (the clock nets were not traced). Three gates of the path (two
sg13g2_buf_1 and an sg13g2_inv_1) drive 0.2 to 0.4 pF, which is 1.3 to
2.9 mm of wire. Hold at the fast corner also got
worse on global-route wires (-0.44 ns on scan inputs in the estimator's
weights and on CE bank address pins), and no repair was run at global route.

The next run should take the crowding from the south-east and south-west
macro edges before the route. This is a placement or floorplan change: lower
cell density at the pin edges of the lower row (a partial blockage in the
first 40 um past each halo), or a wider corridor beside FFT buffer 1. A hold
repair at global route will be needed once the overflow is gone.

The first version of the route script took a finished global route to mean
no overflow and reported 0 for the first run. The router finishes with
overflow left and only marks it in its congestion report, so the script now
counts those markers, and a full route stops before the detailed route on
any marker or on setup worse than -0.1 ns at the slow corner. The marker
check was seen to stop the second run. The ``global-route`` target keeps its
database and report whatever the result, so that they can be read. The
marker count is of crowded gcell edges, not of tracks, and the overflow in
tracks is read from the router's table in the log.
