001 First synthesis and the sizing parameter
============================================

The whole block was synthesized for the first time at the planned six lanes,
at the slow corner (1.08 V, 125 C) and 7.8125 ns, with ``constraints/func.sdc``
and the synthesis script in ``tools/``. The restart controller was not yet
written, and a placeholder of its ports stood in for it. Units were then
synthesized alone to count them against the plan's sizing table.

Counts
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (instances)
     - First synthesis (cells)
     - Note
   * - detector lane with ring arbiter
     - 9,500 each
     - 19,192 + 246
     - 2,359 flops; cut to 13,212 by fixed-tap filter multipliers
   * - sample fetch (one per ring)
     - not planned
     - 2,596 each
     - burst requests of the synchronizer
   * - capture
     - 1,500 each
     - 3,376 each
     - the 16-word FIFO is built from flops
   * - round assembler
     - 1,000
     - 2,717
     -
   * - restart controller
     - 2,000
     - not synthesized
     - placeholder
   * - synchronizer
     - 9,000
     - 17,358
     - shared multiplier 4,162, timing search 2,882
   * - FFT
     - 18,000
     - 25,291
     - 6,010 flops
   * - estimator and combiner
     - 16,000
     - 60,236
     - 14 large multipliers; cut to 48,500 by sharing four of them
   * - command, event, FEC
     - 4,000
     - 3,873
     - parser 1,207, registers 925, events 1,117, FEC port 448, skid 176
   * - whole block, six lanes
     - about 110,000
     - 194,855
     - 29,921 registers, 4.64 mm\ :sup:`2` with the macros

Sizing parameter
----------------

Each lane adds about 17,300 cells with its ring, fetch and share of the
merge, found from the difference between the six-lane and the two-lane
synthesis (194,855 and 125,698 cells). The rest of the block is about
91,000 cells. With repair and the clock tree adding about 10% after
placement, two lanes give about 140,000 instances as placed and three lanes
about 160,000, so two lanes come nearest the 105,000 of the requirements.
``LANES`` is therefore 2: four channels, two rings and two detector lanes.
Six lanes would not fit the sign-off's capacity on this machine, which is
about 150,000 synthesized cells at 130 nm. At 194,855 cells they are about
45,000 over it (30%), and the two-lane synthesis, at 125,698 cells, is within
it.

The count is still well above the plan, and the difference is in the
estimator and combiner, the synchronizer and the FFT, not in the lanes. The
estimator and the synchronizer are being reduced further, and the outline is
fixed from their measured area at RTL freeze.

At two lanes the block holds seven macros: two rings, one channel-estimate
bank (four channels of 128 tones), the two FFT buffers, the covariance
memory and the stream-state memory.
