009 The 5:4 outline at 63%
==========================

The die-area goal (at most 5,452,000 um2) is the 5:4 outline that 63%
utilization gives from the areas at RTL freeze. The layout of record 008
was 5,560,290 um2 at 61.8%, and about 0.58 mm2 of its core held no logic:
a soft blockage filled the south band under the covariance memory, and
another the area between the CE bank and the lane band. Both walled-off
areas could reach the estimator's channel only round a macro, so the
blockages were needed in that arrangement. The area was given away by the
macro rows, not by the channel widths.

Fix
---

The core is fixed at 2587.68 x 2067.66 um (547 rows), a die of
2607.84 x 2090.34 um and 5,451,270 um2. We then moved the east macros so
that no area is walled off, and judged each version at global route on
the RTL of ``c583477`` (NUM_CORES 4, variants A to C, one at a time).

* A: the CE bank one halo under the lane band, so that the estimator's
  channel reaches the band. The covariance stays in the south-east corner
  with its blockage.
* B: as A, and FFT buffer 1 (416 um wide) takes the south-east corner with
  the covariance (784 um) west of it. The blockage under the corner shrinks
  to the band under FFT buffer 1, east of the last MAC pin.
* C: as B without that blockage.

.. list-table::
   :header-rows: 1

   * - Version
     - Crowded gcell edges
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - 008 outline (2636.16 x 2109.24 um die)
     - 0
     - +0.301
     - +0.101
   * - A
     - 0
     - +0.046
     - +0.100
   * - B
     - 1
     - +0.299
     - +0.100
   * - C
     - 19
     - +0.354
     - +0.100

C confirms that the corner under FFT buffer 1 must stay free of the
estimator: its cells filled it and 19 gcell edges overflowed. A's worst path
was a multiplier of the estimator that the covariance's wall stretched.
B left one edge one track short, at a different macro end in each run:

::

    violation type: Vertical congestion
        net:u_synchronizer.u_state.rdata[36] ... capacity:21 usage:22
        bbox = (835.2000, 885.6000) - (842.4000, 892.8000)

That is the east end of the stream state. Taking 0.05 less capacity from
Metal4 moved the edge but did not clear it. Placement had been driven by
timing alone, so nothing spread the cells round a macro end whose route
crowds. With routability-driven global placement, B routed globally with no
crowded edge and then to GDS:

.. list-table::
   :header-rows: 1

   * - Run (RTL ``c583477``, flow ``2bb91f0``)
     - Figure
   * - Global route
     - 0 crowded edges, setup +0.295 ns, hold +0.100 ns
   * - Detailed route
     - 0 router DRC, 0 unrouted nets, 0 antenna violations
   * - Extracted timing (flow)
     - setup +0.381 ns (func, slow), hold +0.122 ns (func, fast)
   * - Utilization at route
     - 63.30% (151,397 cells, 2,633,491 um2, and 753,417 um2 of macros)
   * - core_clk at route (own check)
     - skew 0.497 ns, insertion 2.407 ns (slow)
   * - Lane clocks (own check)
     - skew at most 0.101 ns, insertion at most 1.949 ns, spread at most
       0.024 ns

The floorplan check, the utilization check and the clock-tree check pass,
and each rejects its bad inputs. The layout picture is
``doc/images/outline_009.png``.

Slew on the scan enable tree
----------------------------

A sign-off run of the layout above (``--only`` every layout, timing and
structure check, no ``rtl`` or ``mutants``) failed electrical:

::

    fail slew/func/slow_1p08V_125C: 41 pins over; worst
      u_capture1.rise_data[6]$_DFF_P_/SCE 4.063 ns (at most 2.507)

The net was one ``sg13g2_buf_1`` of the scan enable tree, built at placement
from fanout alone, reaching from the capture flops to the estimator (x 241
to 2019 um). Both modes hold ``scan_en`` and ``scan_mode`` by case
analysis, so the timer gave that tree no slew, and neither the repair at
global route nor the route report saw it. With the analysis lifted the
routed database read 36 slew and 5 capacitance violations. The repair at
global route now runs with it lifted, and the route report counts slew and
capacitance violations the same way, which ``checks/routed_design.py``
requires to be zero. The rerouted layout read 0 and 0, and sign-off's
electrical check passed 19 of 19.

The upper row under the lane band
---------------------------------

On the RTL of ``9cfc767`` (the boundary check added about 1,400 cells to
the synchronizer) three gcell edges at the east end of the stream state
were one track short, this time with routability-driven placement. With
the stream state at the foot of the west channel the synchronizer was
placed on both sides of it, and the state's read data went round its end.
The stream state now stands one halo under the lane band, like the CE
bank, so the west channel is 879 um tall and holds the synchronizer whole:

.. list-table::
   :header-rows: 1

   * - Run (RTL ``9cfc767``)
     - Crowded edges
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Slew and capacitance
   * - stream state at the foot of the channel
     - 3
     - (stopped at global route)
     - 
     - 
   * - stream state under the lane band (``451be76``)
     - 0
     - +0.377 extracted
     - +0.122 extracted
     - 0 and 0
