013 Release run of 1.1
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``02d5c4e`` with the locked limits beside it, at eight flow threads and
twelve sign-off jobs, with nothing else on the machine. It rebuilt the 1.0
base from ``eco/rtl_1_1.patch`` reversed, ran the ECO stage, the own layout
checks, the lane report and the views, and then the whole sign-off run,
which wrote ``runs/signoff.csv``. It took 53 minutes, most of it in the
``rtl``, ``gatesim`` and ``mutants`` checks.

::

   SIGNOFF PASS umbriel_pcr: 31 passed; not applicable: levels, faults, record

``frozen`` compared the final layout with the routed base
(``build/base/umbriel_pcr/results/6_final.def``):

::

   PASS  frozen       6 of 6 items passed, 522 s
         note: clock_tree: frozen.except allows 66 changes

with placement, pins, pin order, outline and clock trees showing 0 changes
beyond the listed names, and 2,050 cells added, 0 removed, 0 resized and 0
moved, and 3,879 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``a6a9542``)
     - 1.1 (``02d5c4e``)
   * - Setup WNS, slow
     - +0.300 ns
     - +0.305 ns
   * - Hold WNS, fast
     - +0.110 ns
     - +0.110 ns
   * - Core clock skew and insertion, slow, extracted
     - 0.566 ns, 2.408 ns
     - 0.568 ns, 2.426 ns
   * - Lane clock skew, all sinks, at most
     - 0.081 ns
     - 0.127 ns
   * - Cells placed and routed
     - 160,411
     - 162,461
   * - Cell area
     - 2,755,332 um\ :sup:`2`
     - 2,776,255 um\ :sup:`2`
   * - Utilization
     - 65.6%
     - 66.0%
   * - Power, IR drop
     - 135.1 mW, 0.14%
     - 135.5 mW, 0.14%
   * - Coverage, lines and branches
     - 97.7%, 96.3%
     - 97.8%, 96.2%
   * - Mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 14 of 20
   * - RTL comparison, registers by random runs
     - 437 of 72,376 points
     - 439 of 23,551 registers' next states

The lane 1 skew grew from 0.081 to 0.127 ns because the new clock buffer on
lane 1's tree loads the net above the capture leaves, and the FIFO's drop
count flops, which the ECO rewired, now set the latest arrival. The core
skew grew by 2 ps. The control mutants fell from 15 to 14: the first stage
of lane 1's reset synchronizer stuck at 1 was caught on 1.0 only through
the drop count that R7-8 removed (``doc/verification.rst``, Mutants).

Before the sign-off run, the own checks gave: routed design clean (setup
+0.301 ns, hold +0.129 ns at the nominal extraction), clock trees and
utilization (65.97%) within their bars, scan shift through eight chains of
2,962 to 2,987 flops with the 24 spare flops listed as non-scan, the lane
report within every bar, and the views with each timing model within
2.7 ps of the block. ``make equivalence`` is not part of ``make signoff``;
CI runs it on every landing.

``signoff run signoff/umbriel_pcr.toml --release`` then ran once on the same
build, in 46 minutes:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS umbriel_pcr: 32 passed; not applicable: levels, faults
