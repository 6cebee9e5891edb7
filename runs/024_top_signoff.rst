024 First whole sign-off run of the six-lane top
================================================

``signoff run signoff/umbriel_pcr12.toml -j 3 --record`` on a clean checkout
of ``b14f55b``, on the top of run 023 (the same DEF and GDS as a clean CI
build of that commit), with the tile's run 022 (on ``de17a75``) in
``build/signoff/umbriel_lane_tile``. It started beside a CI run and a
hand-run antenna probe.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  placement    3 of 3 items passed, 135 s
   PASS  structure    7 of 7 items passed, 200 s
   PASS  antenna      1 of 1 items passed, 466 s
   FAIL  crossings    1 of 2 items passed, 474 s
           fail unlisted/func: 1252 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset_sync.stage2 (core_clk), ...
   PASS  grid         7 of 7 items passed, 590 s
   PASS  electrical   19 of 19 items passed, 2618 s
   PASS  parasitics   3 of 3 items passed, 2624 s
   OPEN  slack        41 of 42 items passed, 2635 s
           fail setup/func/slow_1p08V_125C: -0.35513 ns (at least 0), u_estimator.u_weights.log_total_step$_DFF_P_/Q to u_estimator.u_weights.log_total[8]$_DFFE_PP_/D; 89 of 50693 endpoints miss, by 11.05 ns in all [open: ...]
           note: timed by the project's Liberty views as given, not flat: umbriel_lane_tile
   PASS  corners      12 of 12 items passed, 2638 s
   PASS  lvs          14 of 14 items passed, 3883 s
           note: black boxes, not checked inside: umbriel_lane_tile (passed in .../umbriel_lane_tile/report.json)
   PASS  drc          3 of 3 items passed, 5647 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  bench        15 of 15 items passed, 5658 s
   PASS  power        5 of 5 items passed, 5842 s
           note: each umbriel_lane_tile counts with the 26.66 mW of its own run
   PASS  coverage     3 of 3 items passed, 6170 s
   FAIL  equiv        5 of 6 items passed, 6510 s
           fail macros: 12 of 2822 macro inputs differ from the synthesised netlist: g_lane[5].u_tile/scan_in[0], g_lane[5].u_tile/scan_in[1], ...
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  ir           2 of 2 items passed, 6628 s
   PASS  exceptions   3 of 3 items passed, 7285 s
   PASS  constrained  19 of 19 items passed, 7288 s
   PASS  clocks       16 of 16 items passed, 7288 s
   PASS  sdc          23 of 23 items passed, 7288 s
   PASS  routing      6 of 6 items passed, 8778 s
   PASS  macros       23 of 23 items passed, 9448 s
   FAIL  rtl          4 of 6 items passed, 10613 s
           fail registers: 601 of 24376 registers' next states differ from the RTL: u_synchronizer.burst_alive, u_synchronizer.burst_failed, u_synchronizer.engine[0], ...
           fail macros: 81 of 2822 macro inputs differ from the RTL: u_synchronizer.u_state.g_64x64.u_macro/A_ADDR[0], ...
           note: 192 registers of the RTL have no partner: u_synchronizer.ifo_pending[0], ...
   PASS  gatesim      18 of 18 items passed, 11080 s
   PASS  mutants      2 of 2 items passed, 12539 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL umbriel_pcr12 (not signed off): 26 passed; failed: equiv, rtl, crossings; open: slack; not applicable: frozen, rebuilt, faults, record

The run took 210 minutes. ``levels`` passed on the tile's run 022.

Misses and what was done about them:

* ``crossings``: the top's configuration had no ``[[crossing]]`` entry,
  since no whole run of the top had been made. The two-lane block's
  entries (the same reset synchronizers, FIFO unit resets, Gray pointers
  and counts, and FIFO storage) were added in ``7ef52fa``, and
  ``--only crossings`` then passed 6 of 6 on the same layout.
* ``slack``: open under its pending row. Of the 89 endpoints, 76 are in the
  estimator's weight unit, 5 in ``u_front.sum_a``, 5 multiplier products,
  one an output soft-symbol bit, and one ``u_restart_ctrl.queue[16]`` from
  tile 5's ``flag_valid`` (-0.080 ns). Hold is met (+0.091 ns).
* ``equiv``: the tiles' ``scan_in`` pins, tied low in the RTL and driven by
  the scan chains in the layout, count as macro inputs that differ, though
  scan_en and scan_mode are held at 0. ``[[inserted]]`` takes only the
  top's ports: ``g_lane*.u_tile/scan_in*`` there was refused ("matches no
  port of the final netlist"). The row ``umbriel_pcr12:equiv:macros`` is a
  ``tool:`` row, with ``make top-equivalence`` standing in for the placed
  netlist.

* ``rtl``: every unmatched register and macro input lies in the
  synchronizer. The placed top is proved equal to its RTL by ``make
  top-equivalence`` (in CI), and ``gatesim`` passed on both netlists; the
  row ``umbriel_pcr12:rtl`` holds it open. Listing ``u_synchronizer.*``
  under ``[[retimed]]`` is the next step; it was not run.

The top's timing through the tile's Liberty views against the flat timing
of both routed levels (``make top-flat-timing-routed``, run 023), slow
corner, func mode:

.. list-table::
   :header-rows: 1

   * - Path
     - Through the views, sign-off (ns)
     - Flat, both levels (ns)
   * - worst of the design (the weight unit)
     - -0.355
     - -0.331
   * - tile 5's ``flag_valid`` to ``u_restart_ctrl.queue[16]``
     - -0.080
     - -0.170
   * - ``u_core_reset_sync.stage2`` into tile 3's reset
     - +0.067 (at the pin ``rst_n``)
     - -0.137 (at the registers inside)

The flat timing reads the tile boundary 0.09 to 0.20 ns worse than the
views do.

The static drop at the top, and its sum with the tile's at the worst tile
cell, are in ``doc/integration.rst`` (Six-lane clocks and static drop).
