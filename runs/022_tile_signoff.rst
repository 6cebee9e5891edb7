022 Whole sign-off runs of the lane tile without pending rows
=============================================================

``signoff run signoff/umbriel_lane_tile.toml -j 4 --record`` ran whole on a
clean checkout of ``3e2e11c``, after the pending rows of the tile had been
taken out (``73de6e7``). The tile was built again from its RTL on a new
machine (RTL of ``42787be``, unchanged since run 019); its routed DEF is the
same, byte for byte, in every build since. The run took 73 minutes beside
the top's flow.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  crossings    2 of 2 items passed, 69 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  placement    3 of 3 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 265 s
   PASS  electrical   19 of 19 items passed, 266 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  corners      12 of 12 items passed, 270 s
   PASS  antenna      1 of 1 items passed, 280 s
   PASS  macros       7 of 7 items passed, 432 s
   PASS  lvs          10 of 10 items passed, 485 s
   PASS  routing      6 of 6 items passed, 502 s
   PASS  exceptions   3 of 3 items passed, 700 s
   PASS  clocks       10 of 10 items passed, 700 s
   PASS  constrained  19 of 19 items passed, 700 s
   PASS  sdc          20 of 20 items passed, 701 s
   PASS  bench        11 of 11 items passed, 751 s
   PASS  rtl          7 of 7 items passed, 755 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  coverage     3 of 3 items passed, 1103 s
   PASS  power        3 of 3 items passed, 1644 s
   PASS  ir           2 of 2 items passed, 1828 s
   PASS  gatesim      16 of 16 items passed, 2701 s
   PASS  mutants      2 of 2 items passed, 4373 s
           note: all: 56.7% by the design's own bench alone, which is what binds at a release
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS umbriel_lane_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures written to ``runs/signoff.csv`` are those of run 021 (setup
+0.538 ns, hold +0.102 ns, 26.66 mW), so the file did not change.

That GDS carried the dates of the session that merged it, so two builds of
the same layout gave different files, while the top's ``levels`` check asks
for the tile's run on the GDS that the top reads. The merge now writes no
dates (``594bdc2``): two builds gave the same file (SHA-256 ``ac8de566``).

The run was repeated whole on a clean checkout of ``de17a75``, whose tile
is the same but for that GDS (SHA-256 ``ac8de566``, the file that the top
reads). It took 70 minutes beside the top's flow and ended the same way:

::

   PASS  lvs          10 of 10 items passed, 716 s
   PASS  drc          3 of 3 items passed, 1253 s
   PASS  ir           2 of 2 items passed, 1422 s
   PASS  gatesim      16 of 16 items passed, 2518 s
   PASS  mutants      2 of 2 items passed, 4203 s
   SIGNOFF PASS umbriel_lane_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its ``report.json`` names that GDS, and it is the tile run that the top's
``levels`` check reads. ``runs/signoff.csv`` was unchanged again.
