030 Detector and soft-symbol fixes, layout and whole sign-off
=============================================================

The RTL changed in the detector lane (in the tile) and in the
synchronizer, the estimator's front end and the FFT (in the top), so both
levels were laid out again from the frozen flow:

- the filter path alone needs the filter's pass 15 to 17 judged instants
  before, so a packet that starts just after another one ends is not
  flagged on the filter's second match (block run ``second_match``);
- the watch after a refill takes a match as new on an energy rise, or on a
  lag-16 ramp after a short strong run, or on a smaller rise with no filter
  pass 16 instants before it, and no longer on a run alone (unit cases
  ``refill_dip_echo`` and ``refill_two_tap``);
- the synchronizer's fractional offset sum takes the rounded lag-16
  products, the LTF2 slope scales small bins up before P, and the FFT's
  halving stages round half to even (block run ``low_level``, unit cases
  ``low_level`` of the synchronizer, estimator and FFT).

Tile
----

The detector mends add 70 cells to the tile (20,708 against 20,638
synthesized), and the outline sized from the synthesized area rose by two
rows, from 1096.20 to 1103.76 um. The top's outline is fixed, so a taller
tile takes the height from the top's south region. With it the top's
global route went 6 edges over capacity. The tile's core is now fixed at
784.80 x 1073.52 um, the size signed off at 2.0, where its rows hold the
cells at 63.3% of the core against the 63% it is sized for.

Top global route
----------------

The top moved a lot with the new RTL, as in runs 027 and 028. Each row is
one layout, stopped at global route when an edge was over its tracks.

.. list-table::
   :header-rows: 1

   * - RTL and flow
     - Global route
     - Setup (slow, ns)
   * - estimator and synchronizer fixes, tile of run 029
     - 9 crowded, 1 over
     - n/a
   * - the same, channel rows at 55%
     - 33 crowded, 13 over
     - n/a
   * - all fixes (tile with its rows sized from its cells)
     - 10 crowded, 6 over
     - +0.125
   * - all fixes, tile outline fixed
     - 345 crowded, 108 over
     - -1.874
   * - edge bands west of the stack and at the covariance pin edge at 65%
     - 2 crowded, none over
     - -1.962 (a detoured reset net and a remapped gate into
       ``u_front.rotate_high``)
   * - the same, five rounds
     - rounds 3 and 4: 14 and 12 crowded, 4 over
     - n/a
   * - placement's routability target 0.80
     - 27 over
     - n/a
   * - bands at 60%, five rounds
     - 9 crowded, 3 over
     - n/a

The bands at 50% were meant to keep cells off the stack's west side, but the
placer left them nearly empty and packed their cells in a band just outside,
at 100% in the density map, and that is where the crowded edges lay. The
rounds of reroute and repair also moved the crowding about rather than
removing it (2 crowded edges and none over after round 2, then 14 and 12).
So the rounds now stop at the first route that the judgement accepts
(``flow/route.tcl``), and the trials went on from there:

.. list-table::
   :header-rows: 1

   * - Bands, RTL
     - Global route accepted
     - Setup after the routed repair (nominal)
     - Setup on sign-off's scaled parasitics, after the ECO
   * - 60%, all fixes before the two-tap watch rule
     - round 0, 7 crowded
     - -0.225
     - n/a
   * - 65%
     - round 1, 3 crowded
     - -0.117
     - -0.457 (sizing gained nothing)
   * - 65%, repair margin 0.3 ns at global route
     - round 1, 1 crowded
     - -0.185
     - n/a
   * - 55%
     - 14 crowded
     - +0.002
     - -0.320
   * - 55%, with the two-tap watch rule (release RTL)
     - round 3, 1 crowded, none over
     - +0.308
     - +0.051

On the layouts that missed, the failures were the weights' registers
(``r11``, ``r22``, ``quadratic``, ``determinant``) on paths of 27 to 45
gates, with their capture clocks 0.23 to 0.34 ns before the launch and one
weak gate on a long wire. They closed on the last layout without any change
aimed at them, so the top keeps a narrow margin there. The release takes
the bands at 55% and up to five rounds (``flow/top/config.mk``).

Routed top
----------

The release layout, from a clean checkout of ``744cecc``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global route
     - round 3 accepted: 1 crowded edge, none over; setup -0.545 ns on the
       route's estimates
   * - detailed route
     - no DRC violation, unrouted net or antenna; setup +0.308 ns and hold
       +0.114 ns at nominal extraction after the routed repair
   * - routed ECO, sign-off's scaled parasitics
     - setup -0.115 ns before, +0.051 ns after sizing; hold +0.085 ns
   * - top after the ECO, nominal extraction
     - setup +0.352 ns, hold +0.094 ns
   * - flat timing of both routed levels
     - setup +0.024 ns (slow), hold +0.083 ns (fast), both modes met
   * - core clock over both levels (slow)
     - skew 0.636 ns (at most 0.6), insertion 3.288 ns (at most 3.0)
   * - utilization of the final DEF
     - 64.7% of the core less the tiles, channel 52.0%, east strip 66.6%,
       south region 65.6%

The latest core clock sinks are the weights' reciprocal registers, which the
ECO delays by one buffer as in run 029. On this layout they do not need it:
an ECO without that delay left setup at +0.051 ns on the scaled parasitics
and gave skew 0.553 ns and insertion 3.206 ns over both levels (scratch
build, not the release). The insertion still misses.

Whole sign-off
--------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of ``744cecc``. The tile came out as below:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1396 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL umbriel_lane_tile (not signed off): 27 passed; failed: mutants

Every other check of the tile passed: setup +0.456 ns, hold +0.093 ns,
27.9 mW, DRC and LVS clean, coverage 96.6% lines and 96.1% branches,
control mutants 16 of 20. The mutants are drawn from the RTL, so the draw
changed with the detector's mends (26 of 30 on the RTL of 90bf196). A run
of ``signoff run --only mutants`` with ``capture_edge`` and ``clean_strong``
added to the tile's bench caught the same 25.

The top:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 539 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_estimator.u_covariance.g_256x64.u_macro/A_BM[52] 0.8423 ns (at most 0.5952)
   FAIL  slack        41 of 42 items passed, 565 s
           fail setup/func/slow_1p08V_125C: -0.002115 ns (at least 0), g_lane[2].u_tile/flag_valid to u_restart_ctrl.queue[729]$_DFFE_PP_/D

The top's run did not finish: the machine stopped while its ``rtl`` check
ran, so it gave no verdict. Of its other checks, ``bench`` (16 of 16),
``coverage``, ``power``, ``ir``, ``gatesim`` (20 of 20), ``drc``, ``lvs``
and ``mutants`` (2 of 2) had passed by then.

The byte-mask pins A_BM[52] to A_BM[54] of the covariance memory are tied
high. Synthesis gave them the constant net of the flops without a reset,
and the repair drove it through one ``sg13g2_buf_4`` over a long wire. The
setup miss is one path out of tile 2, which the ECO's timing read as met.

Next step
---------

A trial ECO on a scratch build of this layout took the reciprocal
registers' delay out, put a ``sg13g2_buf_16`` after that buffer and sized
to a margin of 0.1 ns. Sign-off's electrical check then passed (19 of 19),
and the slack check still missed by 0.002 ns on the same path (``signoff
run --only slack,electrical``). That path starts at tile 2's ``flag_valid``
pin, which drives 72 fF into the channel with 0.46 ns of slew and arrives
1.66 ns after the tile's clock pin, and the ECO's timing on the route's
extraction reads it as met. It needs a buffer at the tile's pin, which the
ECO's driver buffers cannot place (they go to the driver's origin, here the
tile's corner), or a later capture clock on the queue registers that it
feeds. The trial is not in the release: the whole sign-off run above is on
the ECO as committed, and no second run was made on that layout.

Run 031 makes that ECO, with the sizing margin that the flag_valid path
turned out to need.
