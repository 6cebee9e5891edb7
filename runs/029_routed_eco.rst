029 ECO on the routed top and whole sign-off
============================================

The top of run 028 routed clean, but sign-off's slack check missed setup by
0.009 ns on the restart controller's abort registers into the tiles, and the
flat timing of both routed levels missed by 0.117 ns on the same paths and by
0.069 ns on the weights' reciprocal registers. The core clock's skew over
both levels was 0.618 ns against 0.6. We fixed these on the routed database
in a new flow stage, ``5_3_eco`` (``flow/eco.tcl``), rather than lay the top
out again, because the top's global route moves a lot with small changes
(runs 027 and 028). The stage starts from run 028's ``5_route.odb``, which
the flow rebuilds byte for byte from the same commit at eight threads.

Cause
-----

Each abort register (``sg13g2_sdfrbpq_2``) drove 0.26 pF of wire across the
channel to two tiles, with 0.83 ns of slew at the tile pins. The route's
repair times the tiles through their Liberty views, which read
``abort_channel`` 0.12 ns more hopeful than the flat netlist at that slew,
and it times the nominal extraction, while sign-off reads the slow corner
with 1.12 times the capacitance. On these weak drivers the scale alone cost
0.36 ns:

.. code-block:: text

   flat, slow corner, scaled parasitics (run 028)
   u_restart_ctrl.abort_lanes_channel[2]$_DFF_PN0_/Q  0.258 pF  slew 0.826  3.805
   fanout56104/X (sg13g2_buf_2)                        0.227 pF  slew 0.721  5.855
   g_lane[0].u_tile/u_fetch.run_last[7]$_DFFE_PN0P_/D                        10.105
   slack (VIOLATED)                                                          -0.117

The reciprocal registers are captured 0.165 ns before their launching
register (``log_determinant_step``) on a 45-gate path, and the paths that
they launch had 0.58 ns.

Changes
-------

The stage times every change on the route's extraction scaled as sign-off
scales it (1.12 slow, 0.88 fast), and routes only the nets of new and moved
cells again:

- a ``sg13g2_buf_16`` at each of the four abort registers, placed at the
  register;
- one more ``sg13g2_buf_2`` clock pin delay on the reciprocal registers;
- one more delay on the stream-state memory, FFT buffer 1 and bank 1, which
  the tree reached first (2.60 to 2.66 ns), with 0.46 ns or more on the
  paths that they launch and 0.11 ns of hold at their inputs;
- sizing of the cells on paths under 0.05 ns (8 cells up, no buffers).

The first trial let the stock setup repair work on the scaled parasitics. It
gained nothing and tore the wires off 2,374 nets, so the stage sizes only.
A trial without the reciprocal delay left them at -0.069 ns; with it they
are the latest sinks, so bank 1 took a delay too to keep the skew.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - This run
   * - flat setup, slow, functional mode
     - -0.117 ns
     - +0.059 ns
   * - flat setup on the abort paths
     - -0.117 ns
     - +0.658 ns
   * - flat hold, fast, functional / shift mode
     - +0.107 / +0.089 ns
     - +0.062 / +0.062 ns
   * - top setup / hold, nominal extraction
     - +0.191 / +0.105 ns
     - +0.297 / +0.082 ns
   * - router DRC, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - core clock skew over both levels
     - 0.618 ns
     - 0.581 ns
   * - core clock insertion over both levels
     - 3.219 ns
     - 3.276 ns
   * - nets routed again
     - n/a
     - 70

The insertion over both levels is still over its 3.0 ns, now at the
delayed reciprocal registers, and 8,170 sinks lie over 3.0 ns; it stands in
``signoff/pending`` with the lane report's same figure. Every other own
check of the top passed on this layout: the routed report, utilization,
the flat timing and scan shift (5,543 bits per chain). The top's own
equivalence check proves the placed netlist against the RTL, so it does not
see the ECO; sign-off's ``equiv`` check, which passed in the whole run
below, compares the final netlist.

Sign-off's slack check on this layout (``signoff run
signoff/umbriel_pcr12.toml --only slack``) passes 42 of 42 items, with setup
+0.084 ns and hold +0.054 ns, where run 028 missed setup by 0.009 ns. The
tiles are timed there through their Liberty views.

Whole sign-off
--------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` then ran on a
clean clone of ``d0638ed``, which adds the twelve-channel bench run
``clean_strong`` (``doc/verification.rst``). It rebuilt both levels; the
final DEFs of the tile and the top were identical (md5) to those of the
working tree above. The run took 115 minutes:

.. code-block:: text

   SIGNOFF PASS umbriel_lane_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  slack        42 of 42 items passed, 529 s
   PASS  gatesim      20 of 20 items passed, 3131 s
   PASS  mutants      2 of 2 items passed, 3329 s
   PASS  rtl          7 of 7 items passed, 4682 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS umbriel_pcr12: 30 passed; not applicable: frozen, rebuilt, faults, record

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

The two failures are the core clock's insertion over both levels (3.276 ns
against 3.0 ns), which stand in ``signoff/pending``, so the target ended in
an error. The top's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner, functional mode
     - +0.084 ns (``log_total_step`` to ``log_determinant[1]``)
   * - hold, fast corner
     - +0.054 ns (``u_front.cov_word[32]`` to the covariance memory)
   * - power on the workload, typical corner
     - 295.6 mW
   * - static drop, VDD and VSS
     - 1.51 mV and 1.38 mV (limit 2%)
   * - lines and branches, twelve-channel bench
     - 97.6% and 95.8%
   * - mutants over all modules and in control logic
     - 26 of 30 and 14 of 20 (bars 26 and 14)

``rtl`` compared 1,446 of 56,020 points by 20,000 random cycles rather than
by proof, all of them at the synchronizer's per-channel arrays and the
stream-state memory, which the configuration lists as retimed. ``make
top-equivalence`` proves the placed top against its RTL.
