025 Sign-off configuration of the six-lane top, on the layout of run 023
=======================================================================

Three checks of run 024 failed on the top's configuration rather than on
its layout. Each was mended on the layout of run 023 (the same DEF and GDS
as a clean CI build) with ``signoff run signoff/umbriel_pcr12.toml --only
CHECK --out OWN_FOLDER``, under signoff 1.6d, and a whole run followed.

* ``equiv``: the tiles' ``scan_in`` pins are tied low in the RTL and driven
  by the scan chains in the layout. ``[[inserted]]`` still refuses a tile
  pin among its ports under 1.6d ("matches no port of the final netlist"),
  but its ``hold`` takes a cell's pin: with ``umbriel_lane_tile/scan_in* =
  0`` held beside ``scan_en`` and ``scan_mode``, ``--only equiv`` passed 6 of
  6, and the ``tool:`` row was removed (``7587246``).
* ``rtl``: every unmatched register of run 024 lay in the synchronizer,
  whose per-channel arrays the check names by flattened index and synthesis
  by element and bit. With ``u_synchronizer.*`` under ``[[retimed]]``,
  ``--only rtl`` passed 7 of its 8 items in 69 minutes and failed only on
  its pending row, which was then removed (``0c0ef36``). Its notes: 1,415 of
  55,992 compare points rest on 20,000 random cycles, and 201 macro inputs
  of the stream-state memory behind the retimed registers never changed in
  them. ``make top-equivalence`` (in CI) proves the placed top against its
  RTL in full.
* ``crossings``: the entries added in ``7ef52fa`` (run 024).

The whole run (``signoff run signoff/umbriel_pcr12.toml -j 4 --record`` on
``7587246``, in the build of run 023, the tile's run 022 in
``build/signoff/umbriel_lane_tile``) was stopped after 2 hours 4 minutes,
once the top had been rebuilt (run 026) and this layout was no longer the
one the flow builds; it had not reached ``ir``, ``routing``, ``macros``,
``rtl``, ``gatesim``, ``mutants``, ``levels`` and ``goals``, and it wrote
no record. What it had judged::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    3 of 3 items passed, 117 s
   PASS  structure    7 of 7 items passed, 191 s
   PASS  antenna      1 of 1 items passed, 361 s
   PASS  bench        15 of 15 items passed, 561 s
   PASS  grid         7 of 7 items passed, 686 s
   PASS  crossings    6 of 6 items passed, 1409 s
   PASS  equiv        6 of 6 items passed, 1612 s
   PASS  electrical   19 of 19 items passed, 2198 s
   PASS  parasitics   3 of 3 items passed, 2201 s
   OPEN  slack        41 of 42 items passed, 2217 s
           fail setup/func/slow_1p08V_125C: -0.35513 ns (at least 0),
           u_estimator.u_weights.log_total_step to log_total[8]; 89 of 50693
           endpoints miss, by 11.05 ns in all [open: ...]
   PASS  corners      12 of 12 items passed, 2222 s
   PASS  coverage     3 of 3 items passed, 2777 s
   PASS  exceptions   3 of 3 items passed, 2876 s
   PASS  constrained  19 of 19 items passed, 2878 s
   PASS  clocks       16 of 16 items passed, 2878 s
   PASS  sdc          23 of 23 items passed, 2878 s
   PASS  lvs          14 of 14 items passed, 4213 s
   PASS  power        5 of 5 items passed, 4939 s
   PASS  drc          3 of 3 items passed, 5554 s

Every check it reached passed but the slack, which stood open under its row.
