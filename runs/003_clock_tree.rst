003 Clock trees and repair
==========================

We built the clock trees on the placed block of run 002 (``8ff234d``) with
``make cts``, which runs ``flow/cts.tcl``. One call builds every functional
tree with clusters of at most 8 sinks and a skew bound of 0.5 ns. The
constraints of both modes are then read again on the built tree, and setup
and hold are repaired at the slow and fast corners with a hold margin of
0.1 ns. The stage took one minute on 8 threads. All figures below use wires
estimated from the placement.

The builder reported these trees at the slow corner:

::

  core_clk  20277 sinks  3128 buffers  latency 2057.5 - 2495.8 ps, skew 438.2 ps
  fe0_clk     653 sinks   122 buffers  latency 1429.0 - 1489.8 ps, skew 60.7 ps
  fe1_clk     653 sinks   123 buffers  latency 1473.1 - 1519.2 ps, skew 46.2 ps

The SRAM clock pins sit on the register tree. The stream state's clock pin
is the earliest sink at 1.95 ns (slow), which widens the spread of
``core_clk`` over all its pins to 0.67 ns, while the registers alone span
0.44 ns. An early macro clock is what the SRAM read budget asks for.

Before repair, shift mode missed hold by 1.57 ns. In shift mode every tree
runs on ``scan_clk``, and the lane trees start at the muxes beside their pins
while the core tree starts at the seam, so registers on a lane tree launch
about a nanosecond before the core registers that capture their functional
data (synchronizer first stages and FIFO reads). Reading the shift mode into
the repair session fixed these along with the SRAM pins, with 930 hold
buffers on 277 endpoints.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS before
     - Hold WNS before
     - Setup WNS after
     - Hold WNS after
   * - func slow
     - +0.270
     - -0.177
     - +0.004
     - +0.149
   * - func fast
     - +2.607
     - -0.098
     - +2.607
     - +0.100
   * - shift slow
     - +1.024
     - -1.571
     - +1.024
     - +0.149
   * - shift fast
     - +2.420
     - -0.867
     - +2.420
     - +0.100

The scan enable drives a tree of 3,954 buffers and inverters with a largest
fanout of 8. The stage checks this and stops otherwise. That check was seen
to fail on a copy of the database with nine scan enable pins moved onto the
port net.

Cell area after repair is 2,420,141 um2 (3,173,558 um2 with the macros, 62%
of the core).

Open points:

* Hold repair took setup at the slow corner from +0.270 to +0.004 ns, which
  leaves nothing for the routed wires. A setup margin at this stage was not
  tried.
* Each lane tree reaches 1.5 ns, not the 1 ns aimed at, though well inside
  the 3.5 ns limit. Only 21 of a lane's 653 sinks lie within 300 um of its
  clock pin. The placer puts the deserializer and the FIFO write side at the
  seam, next to the round assembler, about 2.8 mm from the pins, so the tree
  must span both. Keeping the capture units at their pins needs a placement
  region, which is a change to the placement stages and was not made here.
* The registers on port paths were not compared with the mean arrival, and
  the lane capture window was not judged against the built tree.
