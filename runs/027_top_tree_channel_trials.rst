027 Core tree and channel trials on the top
==========================================

The top of run 026 missed two targets: the core clock's insertion over both
routed levels (3.328 ns against 3.0 ns) and the channel's utilization
(61.1% against 60%). This run records the trials made on them at the
top's clock-tree stage and global route. None of them was kept.

The same flow on the RTL of ``490b9fc`` first rebuilt run 026 on this
machine: the tile and the top took 10 minutes 45 seconds from synthesis
to GDS at eight threads, the tree again reached 2.36 to 3.25 ns, and the
clock-tree report again read 3.328 ns of insertion and 0.567 ns of skew.

Where the insertion goes
------------------------

Traced on the routed top at the slow corner, the core clock spends 0.47 ns
from its pin to the clock mux (two buffers and 1.8 mm of wire), 0.32 ns in
the mux, and then passes twelve levels of buffers of 0.13 to 0.21 ns each.
Several of those levels drive a single buffer on a short wire, so they add
delay for balance alone. The latest sinks of run 026 are the weight unit's
registers whose clock pins get a delay cell (``CLOCK_PIN_DELAYS``); the
restart controller's and the configuration registers come within 0.1 ns of
them.

Trials at the tree
------------------

Each trial built the tree on the placement of run 026 and stopped after
the tree. The latest sink at the tree was:

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Latest sink (ns)
     - Largest slew at a register (ns)
   * - as in run 026
     - 3.251
     - 0.099
   * - slew aim scaled by 1.0/0.6 (``-load_ratio 1.0``)
     - 2.947
     - 0.143
   * - ``-load_ratio 1.4``
     - 2.918
     - 0.194
   * - ``-load_ratio 0.8``
     - 2.796
     - 0.109
   * - ``-load_ratio 0.8``, buffers at most 700 um apart
     - 3.010
     - 0.112
   * - ``-load_ratio 0.9``, buffers at most 900 um apart
     - 2.766
     - 0.129
   * - buffers at most 600 um apart
     - 2.937
     - 0.087
   * - sg13g2_buf_16 as root and tree buffer
     - 3.259
     - 0.100

The results move by 0.2 to 0.3 ns between neighbouring settings, so the
tree builder's outcome is not smooth in them. With ``-load_ratio 0.8`` the
timing before the tree's repair showed new setup misses (the FFT clock
gate's enable at -1.55 ns, the restart controller's queue at -0.79 ns),
since the shallower tree reaches the clock gate earlier against the
registers that feed it.

Trials through global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree (ns)
     - After the tree's repair
     - Global route
   * - ``-load_ratio 0.8`` and the channel sized for 56%
     - 2.14 to 2.91
     - setup -0.788 ns (tile reset pins)
     - 3 edges over their tracks, stopped
   * - channel sized for 56% alone
     - 2.07 to 2.91
     - setup -0.653 ns (tile reset pins)
     - 37 edges over their tracks, stopped
   * - ``-load_ratio 0.8`` alone
     - 2.23 to 3.04
     - setup +0.001 ns
     - 26 edges over their tracks in the estimator, stopped
   * - ``-load_ratio 0.8``, RTL with the FIFO reset and event fixes
     - 2.00 to 2.81
     - setup met
     - setup -1.094 ns on one endpoint, stopped
   * - flow unchanged, RTL with the FIFO reset and event fixes
     - 2.12 to 2.97
     - setup met
     - routed: setup +0.274 ns, hold +0.125 ns, no DRC violation;
       insertion 3.050 ns, skew 0.493 ns, channel 60.8%

A channel sized for 56% moves the lower tile row 19 um south. The core
reset then reaches the west tiles' reset pins through a chain of about 40
buffers and missed by 0.65 ns. The second and third runs of the table
were made at six threads, the others at eight; the flow's results depend on
the thread count, so the six-thread runs are not a clean comparison.

The unchanged flow on the changed RTL came within 0.05 ns of the insertion
target and 0.8 points of the channel's, against 0.33 ns and 1.1 points on
run 026. The spread of these runs is of the same size as the misses. The
flow was therefore kept as it is, and the two targets stay open until a
change is found that moves them by more than that spread.
