002 First placement of the full block
=====================================

The block was placed at two lanes on its floorplan: 121,775 cells from
synthesis, scan swap, eight chains stitched by location, repair and
detailed placement, on a 2551.2 x 2041.2 um die. The whole flow from RTL to
the placed DEF took 2 minutes 21 seconds on 8 threads.

The first run missed setup at the slow corner by 2.7 ns on one path of the
estimator's output pass:

::

  u_estimator.u_output.pilot_re[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.23    9.88   -2.65 (VIOLATED)
  Startpoint: u_estimator.u_output.pn_base[2]$_DFFE_PP_

The pilot's PN bit came from a 9-bit modular add of the PN base and the pilot
number and a lookup in the 511-bit PN table, and it selected the pilot's
negation in the same cycle. The pilot number and the PN base are stable for
two cycles before the load (the FFT buffer read and its wait state), so the
PN bit is now registered every cycle ahead of its use. The estimator's unit
test passes unchanged bit for bit.

.. list-table::
   :header-rows: 1

   * - Run
     - func setup WNS
     - func setup TNS
     - shift setup WNS
     - hold WNS (before the tree)
   * - before
     - -2.708 ns
     - -85.18 ns
     - +3.21 ns
     - -0.483 ns
   * - after
     - +0.324 ns
     - 0
     - +3.212 ns
     - -0.465 ns

Region densities after global placement were 56.0% in the lane band and
61.0% in the south region against 59.6% overall. Hold is not repaired before
the clock tree and was not judged. The lane inputs are timed with ideal
clocks here, so their window is not yet checked against a built tree.
