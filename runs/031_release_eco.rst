031 Routed ECO for the top's sign-off misses
==============================================

Run 030 left the top with two sign-off misses on an otherwise closed
layout: setup by 0.002 ns from tile 2's ``flag_valid`` into the restart
controller's queue, and the slew limit on three tied byte-mask pins of the
covariance memory. Both are mended in the routed ECO (stage ``5_3_eco``),
so the RTL, the tile and the top up to the detailed route are those of run
030. The route rebuilt on a new machine gave the same figures as run 030
(global route accepted after round 3 with one crowded edge, setup +0.308 ns
and hold +0.114 ns after the routed repair).

Changes
-------

* A driver buffer on a tile's output pin is now placed just outside the
  tile's edge at the pin (``flow/eco.tcl``). Before, it went to the
  driver's origin, which for a tile is its corner. Each tile's
  ``flag_valid`` gets an ``sg13g2_buf_8`` there.
* ``rebuffer2039``, the ``sg13g2_buf_4`` that drives the constant-high net
  of the byte-mask pins and of the flops without a reset, gets an
  ``sg13g2_buf_16`` after it.
* The weights' reciprocal registers lose the clock pin delay that run 029
  gave them. On this layout they meet setup without it, and with it they
  were the latest sinks of the core clock (skew 0.636 ns against 0.6 ns).
* Sizing aims at 0.3 ns instead of 0.05 ns on sign-off's scaled
  parasitics.

Why 0.3 ns
----------

With the first three changes and sizing to 0.1 ns, every item of
sign-off's ``electrical`` check passed (it failed only on its two pending
rows, which nothing failed under any more) and ``slack`` still missed by
0.005 ns, now from tile 3's ``flag_valid`` into the same queue register
(``signoff run --only slack,electrical``). The ECO's own timing had read
the path at +0.198 ns. Timing the ECO database again with the same
libraries, constraints and scaled extraction showed where the difference
lies:

.. code-block:: text

                              2.7742   10.5867   clock network delay (propagated)
                             -0.2500   10.3367   clock uncertainty
                              0.1936   10.5303   clock reconvergence pessimism
                                       10.5303 ^ u_restart_ctrl.queue[729]$_DFFE_PP_/CLK
                                        0.1979   slack (MET)

The launch and capture clocks share 2.1 ns of tree, and the ECO's timing
takes the derates' pessimism on it off the path. Sign-off times the tile
through its Liberty view and gives no such credit for a path that starts
at a tile's pin, while it does for paths between the top's own registers.
With the credit turned off the same path read +0.004 ns. Sizing to 0.3 ns
covers it:

.. list-table::
   :header-rows: 1

   * - ECO
     - ECO's setup after sizing (scaled parasitics)
     - Sign-off ``slack``
     - Sign-off ``electrical``
   * - run 030 (buffers on the abort registers, reciprocal delay, 0.05 ns)
     - +0.051 ns
     - -0.002 ns, tile 2's ``flag_valid``
     - 3 pins over the slew limit
   * - the changes above, 0.1 ns
     - +0.109 ns
     - -0.005 ns, tile 3's ``flag_valid``
     - pass
   * - the changes above, 0.3 ns
     - +0.108 ns (the sizer stops there)
     - +0.070 ns setup, +0.075 ns hold
     - pass

The routed ECO left no DRC violation, antenna or limit violation, and
setup +0.352 ns and hold +0.107 ns at nominal extraction. The flat timing
of both routed levels met setup by 0.022 ns and hold by 0.083 ns.

Clock tree
----------

Without the reciprocal registers' delay, the core clock over both routed
levels has skew 0.553 ns (limit 0.6 ns) and insertion 3.205 ns (limit
3.0 ns), at the weights' ``log_total`` registers, whose clock pins the
route stage delays. 7,493 sinks lie over 3.0 ns, the tiles' latest at
3.113 ns, so taking out the route stage's delays alone would not meet the
limit. The insertion stays open (``signoff/pending``).

Whole sign-off
--------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of ``d553745``, which adds the tile bench's new stimulus (the fetch
run's bursts on an idle ring and a packet after the aborted capture in
``tile_queue``, ``doc/verification.rst``). It rebuilt both levels, and the
final DEFs of the tile and the top were identical (md5) to those of the
working tree above. The run took 2 hours 43 minutes, beside a CI run on
the same commit:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1714 s
   SIGNOFF PASS umbriel_lane_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  electrical   19 of 19 items passed, 795 s
   PASS  slack        42 of 42 items passed, 820 s
   PASS  rtl          7 of 7 items passed, 6437 s
   figures: ... power_mw=296.1 period_ns=7.8125 setup_slack_ns=0.069917 hold_slack_ns=0.074561
   SIGNOFF PASS umbriel_pcr12: 30 passed; not applicable: frozen, rebuilt, faults, record

The tile's mutants caught 26 of 30 over all modules and 17 of 20 in
control logic (bars 26 and 14), and 15 and 13 with the block bench alone.
The top's caught 26 of 30 and 14 of 20, both at their bars.

The summary of own checks and sign-off runs (``build/signoff/summary.txt``):

.. code-block:: text

   PASS tile-routed-check       PASS top-routed-check
   PASS tile-floorplan-check    FAIL top-clock-tree
   PASS tile-utilization        PASS top-utilization
   PASS tile-views              PASS top-flat-timing-routed
   PASS tile-equivalence        FAIL top-lane-report
   PASS signoff umbriel_lane_tile
                                PASS top-scan-shift
                                PASS top-equivalence
                                PASS signoff umbriel_pcr12

The two failures are the core clock's insertion, 3.205 ns against 3.0 ns
(pending rows), so the target ends in a failure. The lane report of this
run (``doc/lane_report_pcr12.rst``) names the commit with uncommitted
changes, because the tile's sign-off had written its rows to
``runs/signoff.csv`` before the top's report was made.

What was not done
-----------------

* The core clock's insertion was not worked on in this run.
* ``signoff run --release`` was not run on this build.
