033 Watch ramp and dip, top against the tile abstract
=====================================================

The refill watch of the detector lanes takes two changes, each with unit
cases that fail on the RTL before it (``doc/verification.rst``):

* ``b5156f4``: a match after a short strong run is new only at the end of a
  ramp, a lag-16 run with a rise over HOLD_RISE (now 12), and after a quiet
  first window also with a dip of the window energy over HOLD_DIP. Cases
  ``refill_dip_level`` (the STF on air flagged again after the sign-change
  dip) and ``refill_tail_close`` (a preamble lost after a refill in the tail
  of a packet 2.3 and 2.6 dB stronger).
* ``633b36d``: one ramp length, HOLD_RAMP = 4, after either kind of first
  window. The review of the first change (R14-3) found preambles lost 12 to
  15 instants after a refill in another packet's tail whose first match
  came after a run of 5 to 8. Case ``refill_tail_near``.

The synchronizer's mend of the soft signs below -48 dBFS is still not in
the RTL (below).

Model sweeps
------------

.. list-table::
   :header-rows: 1

   * - Sweep
     - ``ad2a6d8``
     - ``633b36d``
   * - ``--refill``: refills 500 to 639 into the STF flagged late, static / two-tap
     - 7 / 2 of 42,000
     - 0 / 0
   * - ``--refill``: preambles 12 to 63 after a refill flagged differently
     - 0 of 15,600
     - 0 of 15,600
   * - ``--dropped``: refills with 0, 1 or 3 instants dropped flagged late
     - 0 of 50,400
     - 0 of 50,400
   * - ``--tails``: preambles lost
     - 42 of 3,000
     - 11 of 3,000
   * - ``--close``: preambles lost, the tail 0.5 to 4 dB stronger
     - 351 of 1,500
     - 53 of 1,500
   * - ``--hold``: D at 15 to 25 dB
     - 10 and 11
     - 11
   * - ``--pairs``, ``--under``
     - 20 of 2,000 early; 58 and 61 of 500
     - unchanged

``--dropped`` does not tell the two RTLs apart. A scratch draw of 120 other
scenes of the same kind flagged 18 of 50,400 refills late on ``ad2a6d8``,
all in one static scene at -30 dBFS and 17.4 dB, which is the first
channel of ``refill_dip_level``, and none on ``633b36d``.

Block runs of a scratch variant of ``dip_phantom`` (not kept), with the round
lost 17 to 30 instants before a preamble in the tail of a packet 1 to 3.5 dB
stronger, lost 11 of 60 preambles on ``ad2a6d8`` and 1 of 60 on ``633b36d``.
Variants with an STF on air and a lost round, a lane reset or a core reset
546 to 595 instants into it, on two-tap channels at -38 and -30 dBFS, gave
no phantom on either RTL in 453 runs, so the faults reported there were
reproduced in the model only.

Top: global route at the new tile
---------------------------------

The top's RTL did not change, but the tile's timing views did, by up to
0.45 ns at some pins (``seek_valid``, ``fetch_data``). The top's global
placement moved the synchronizer's timing search by 1.1 mm, west of bank 1
under the channel's wires to the east strip, and the configuration
registers and the FFT's port registers by about 1 mm. No global route came
out without edges over capacity:

.. list-table::
   :header-rows: 1

   * - Top layout, tile of ``b5156f4`` or ``633b36d``
     - Gcell edges over capacity (setup at global route)
   * - routability target 80%, as run 032
     - 154 (-0.432 ns) at the first judgement, 11 after five rounds
   * - 78%
     - 87, 108, 2, 1 (-0.191 ns), then 61
   * - 80%, density bands west of bank 2 and bank 1 240 um deep
     - 31, 34, 48 (-0.939 ns), stopped
   * - setup repair in the rounds only under -0.8 ns
     - 40, 5, 135, stopped
   * - each round judged on its full route before the repairs
     - 9 (-1.259 ns), 101, stopped
   * - timing search and frame output held to the east strip (a placement group)
     - 66 (-0.395 ns); with the tile of ``633b36d`` 10, 4 (-1.564 ns), 15 (-3.157 ns), stopped
   * - the same at 78%
     - 196, 72, 144, stopped

The repairs between the global routes changed up to 10,000 cells and 3,400
buffers when setup read -1.2 ns after the first route, and the incremental
route of their nets ran over capacity, at west of bank 1 in some layouts
and west of bank 2 and the covariance memory in others. None of these
settings was kept.

The tile's abstract has the same pins and blocks every signal layer over
the whole tile (the LEFs of the two tiles differ only in their antenna
figures), so the top is now laid out against the tile of run 032, rebuilt
from the present RTL with ``flow/tile/abstract.patch`` taken out (``make
tile-abstract``). Its placed DEF is that of run 032 (md5). The routed ECO
reads the built tile's Liberty:

.. code-block:: text

   eco: after 35 changes, before the route, setup WNS -0.146 ns slow, hold WNS 0.009 ns fast (sign-off's scaled parasitics)
   eco: after sizing to a margin of 0.3 ns, setup WNS 0.089 ns slow, hold WNS 0.006 ns fast
   eco: after hold repair to a margin of 0.05 ns, setup WNS 0.089 ns slow, hold WNS 0.060 ns fast
   func   slow        0.110      0.000      0.180      0.000
   func   fast        2.678      0.000      0.098      0.000

With the tile of run 032's flow but the old abstract timing, the flat
timing had read -0.063 ns (the reset into tile 0) and -0.026 ns
(``flag_valid`` of tile 3 into the restart controller). A tile with 0.2 ns
tighter budgets on ``rst_n`` and the flag outputs met the reset but read
-0.090 ns on ``flag_valid``, behind a hold buffer inside the tile, and was
not kept. After the ECO against the built tile:

.. code-block:: text

   flat: setup WNS 0.007 ns TNS 0.000 ns (whole design)
   flat: hold WNS 0.060 ns TNS 0.000 ns (whole design)
   FAIL   route slow core_clk skew         0.754 ns  at most 0.600
   FAIL   route slow core_clk insertion    3.226 ns  at most 3.000
   FAIL   channel    61.0%, at most the channel's 60%

The new tile reaches its ring memory earlier (2.47 ns in tiles 2 and 5), so
the skew widened from 0.700 ns. One more buffer before the clock pins of
tiles 2 and 5 in the ECO gave 0.606 ns but -0.023 ns in the flat timing,
and was not kept. Sizing every tree cell that drives only other tree cells
to drive 8 moved the insertion at the tree from 3.123 to 3.113 ns, widened
the skew there from 0.370 to 0.512 ns and overflowed 17 edges at global
route, so it was not kept either.

Low input levels
----------------

Block runs of scratch variants of ``low_level`` (not kept), four packets at
20 dB SNR with six data symbols each, offsets within 20 kHz and random
start fractions, 29 runs a level, on the RTL of ``633b36d``:

.. list-table::
   :header-rows: 1

   * - Level
     - Signs wrong
     - Symbols with 2 or more
     - Most in a symbol
     - Runs with a DETECT after a packet's end
   * - -48 dBFS
     - 1 of 133,632
     - 0 of 696
     - 1
     - 5 of 29
   * - -52 dBFS
     - 148 of 133,632
     - 36 of 696
     - 4
     - 29 of 29

The specification's table gives 118 of 153,600 and at most 3 in a symbol at
-52 dBFS from the model's chain. The DETECT comes about 33 instants after a
packet's end, on the instant after its last sample, on the RTL of
``ad2a6d8`` as well (three runs at -52 dBFS).

Synchronizer mend
-----------------

The mend of ``b9527e5`` and ``94e21d8`` changes the top. With it the
global placement moved the timing search to the south region, and the
global route overflowed 2,029 edges at a routability target of 80% with
the tile of ``ad2a6d8`` (setup -4.299 ns), and 19 with the tile of
``b5156f4`` after five rounds. It stays out of the RTL.

Sign-off
--------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran both levels in
one build on a clean checkout of ``157efeb``, with nothing else beside the
top's run. The top's placement and route came from a build of the same
commit made beside the tile's sign-off (the same final DEFs, md5), so its
stages were not run twice:

.. code-block:: text

   SIGNOFF PASS umbriel_lane_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 2127 s
   PASS  lvs          14 of 14 items passed, 1929 s
   PASS  mutants      2 of 2 items passed, 2404 s
   PASS  rtl          7 of 7 items passed, 3335 s
   SIGNOFF PASS umbriel_pcr12: 30 passed; not applicable: frozen, rebuilt, faults, record
   FAIL top-clock-tree
   FAIL top-utilization
   FAIL top-lane-report

The tile: setup +0.558 ns, hold +0.100 ns, 27.1 mW, 26 of 30 and 16 of 20
mutants. The top: setup +0.055 ns, hold +0.079 ns, IR drop 0.17%, 294 mW,
26 of 30 and 14 of 20 mutants, 97.6% lines and 95.8% branches. The three
own checks that failed stand under pending rows. Beside it the
twelve-channel function run (lock, design, bench, mutants), the unit
benches, the block bench (23 of 23), the four-state checks at two and six
lanes, the lanes check and the tile's bench passed on the same RTL. No CI
run was made beside the top's sign-off, for memory.
