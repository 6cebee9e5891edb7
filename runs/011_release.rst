011 Release run
===============

The release run is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` on a clean checkout of ``a6a9542`` (RTL frozen at
``20c1254``). It built the block to GDS in about four minutes, passed the
own layout checks, the scan shift, the lane report and the views, and then
ran the sign-off command, which ended:

::

    PASS  rtl          7 of 7 items passed, 3171 s
    PASS  gatesim      24 of 24 items passed, 3780 s
    PASS  mutants      2 of 2 items passed, 3961 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS umbriel_pcr: 30 passed; not applicable: frozen, levels, faults, record

The first attempt of the same checkout stopped after ``lvs``, when the
machine ran out of memory in the ``rtl`` check while a CI run and the
``--release`` run were going on beside it (the kernel killed the sign-off
process). Every check up to then had passed with the same figures. The run
above was started again on the same build, with CI held back until the two
``rtl`` checks had finished.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Record 008 (``11bcf13``)
   * - Setup WNS, slow corner (sign-off)
     - +0.300 ns
     - +0.237 ns
   * - Hold WNS, fast corner (sign-off)
     - +0.110 ns
     - +0.105 ns
   * - Die
     - 2607.84 x 2090.34 um, 5,451,272 um2
     - 2636.16 x 2109.24 um, 5,560,294 um2
   * - Utilization (sign-off)
     - 65.6%
     - 61.8%
   * - Synthesized cells, placed cells
     - 143,364 and 160,411
     - 134,387 and 150,369
   * - Cell area
     - 2,755,332 um2
     - 2,621,826 um2
   * - Power, IR drop
     - 135.1 mW, 0.14% (1.67 mV)
     - 127.2 mW, 0.13%
   * - Coverage, lines and branches
     - 97.7%, 96.3%
     - 98.0%, 96.2%
   * - Mutants, all modules and control
     - 26 of 30, 15 of 20
     - 23 of 30, 14 of 20
   * - rtl check
     - pass (437 of 72,376 points by random cycles)
     - fail (1,237 registers)
   * - core_clk skew and insertion (own check, slow)
     - 0.559 ns, 2.332 ns
     - 0.477 ns, 2.488 ns

The ``rtl`` check now pairs every register: the estimator's arrays carry
plain names (``891e47d``). It notes that 437 compare points, in the
detector's multipliers, rest on 20,000 random cycles rather than a proof.
Core clock skew, at 0.559 ns against 0.6, has the least margin of the own
checks; sign-off's clock check passed.

Nine mutants survived, the same as on the earlier trees: the FFT's stage-7
limit, one bit of the offset search, the output pass's buffer request held
(idle reads), the lost-instant clear of lane 1, and in control logic the
detector's settle count, the weights-pending term, the round assembler's
ready term, the capture's dropped-word mark and the front's job drop
(``doc/verification.rst``, Mutants).
