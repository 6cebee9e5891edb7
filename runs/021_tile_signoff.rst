021 Second whole sign-off run of the lane tile
==============================================

``signoff run signoff/umbriel_lane_tile.toml -j 4 --record`` ran whole on a
clean checkout of ``6151b78``, on the tile of run 019 (RTL of ``42787be``,
unchanged since, and the same GDS). The configuration now has the tile's
own bench (``tb/tile``) as an extra bench beside the top's twelve-channel
bench. The run took 41 minutes beside a top flow and two mutant runs.

::

   PASS  slack        36 of 36 items passed, 268 s
   PASS  lvs          10 of 10 items passed, 274 s
   PASS  drc          3 of 3 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 563 s
   PASS  bench        11 of 11 items passed, 567 s
   PASS  power        3 of 3 items passed, 837 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  gatesim      16 of 16 items passed, 1685 s
   FAIL  mutants      2 of 4 items passed, 2452 s
           fail pending/all: nothing fails under the pending row umbriel_lane_tile:mutants:all: remove the row
           fail pending/control: nothing fails under the pending row umbriel_lane_tile:mutants:control: remove the row
           note: all: 56.7% by the design's own bench alone, which is what binds at a release
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL umbriel_lane_tile (not signed off): 27 passed; failed: mutants

Every check of the layout, timing, decks, drop, power, coverage and
gate-level runs passes, as in run 019, with the same figures (setup
+0.538 ns, hold +0.102 ns, 26.66 mW). The mutant bars are now met with the
tile's own bench (26 of 30 and 17 of 20), and the check failed only on the
two rows of ``signoff/pending`` that still stood at ``6151b78``; they were
taken out in ``73de6e7``. The run added ``timed_endpoints`` to the tile's
rows in ``runs/signoff.csv``.

Not settled by this run:

* A release counts the block bench alone, on which the tile catches 17 of
  30 and 13 of 20 mutants and reaches 96.6% of lines and 96.1% of branches.
* The next whole run, without the pending rows, is needed before the top's
  ``levels`` check can read the tile as passed.
