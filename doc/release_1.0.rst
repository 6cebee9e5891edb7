Release 1.0
===========

Release 1.0 of UMBRIEL-PCR is the block of commit ``a6a9542``, built by
``make signoff`` from a clean checkout (the release run). Its figures are in
the README and in ``runs/signoff.csv``, which that run wrote.

Configuration
-------------

* ``LANES`` = 2: four channels, two rings, two detector lanes and one
  channel-estimate bank, seven SRAM macros (two 512x64 rings, one 512x64
  CE bank, two 512x32 FFT buffers, one 256x64 covariance memory, one
  64x64 stream state).
* One flat block on IHP SG13G2, ``core_clk`` at 128 MHz, two DDR sample
  lanes at 50 MHz, ``scan_clk`` at 25 MHz in shift mode, eight scan chains.
* Die 2607.84 x 2090.34 um (5,451,272 um2), the 5:4 outline of 63% at the first RTL
  freeze; RTL frozen at ``20c1254``.

Targets
-------

Every target of the requirements is met in the release run, which ended
SIGNOFF PASS with 30 checks passing and an empty pending list:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release run
   * - Setup, slow corner, extracted, 5% OCV
     - 7.8125 ns
     - WNS +0.300 ns
   * - Hold, every mode and corner
     - 0 ns
     - WNS +0.110 ns
   * - Core clock skew and insertion
     - 0.6 ns, 3.0 ns
     - 0.56 ns, 2.33 ns (slow)
   * - Lane clock skew, insertion, data spread
     - 0.5, 3.5, 0.5 ns
     - 0.081, 1.874, 0.011 ns at most (``doc/lane_report.rst``)
   * - Die area, 5:4
     - 5,452,000 um2
     - 5,451,272 um2
   * - Static IR drop, each rail
     - 3%
     - 0.14% at 135.1 mW
   * - DRC, LVS, antennas
     - none
     - none (kit deck without its extra rules)
   * - Symbol completion
     - 15,360 cycles
     - 2,916 cycles
   * - Coverage
     - 90%
     - 97.7% of lines, 96.3% of branches
   * - Mutants, all modules and control
     - 26 of 30, 14 of 20
     - 26 of 30, 15 of 20

The instance count, 143,364 synthesized cells and 160,411 placed, is well
over the plan's estimate of about 105,000 (``doc/specification.rst``,
Sizes). Utilization is 65.6% of the fixed outline.

``signoff run --release`` on the same build, with the release bars and
nothing allowed open, also ended SIGNOFF PASS (31 checks pass; frozen,
levels and faults not applicable).

Views
-----

``make views`` writes, from the routed database of the run, into
``build/views/``: the GDS, the netlist with and without supply pins, the LEF
abstract (pins on Metal2, obstructions on Metal1 to Metal5 and TopMetal1,
supply pins on TopMetal2), SPEF and a Liberty timing model at the slow,
typical and fast corners (each model written with only its corner loaded,
from constraints without a driving cell, and within 2.6 ps of the block's
own port timing), standalone SDC per mode and corner, and the pin order,
whose committed copy is ``doc/pin_order.rst``. ``doc/integration.rst`` says
how the SoC top uses them.

Known weaknesses
----------------

* A lane-to-lane skew over about 350 ns loses every round silently (R7-7).
* A word on the pins as a lane reset is released is counted as dropped
  (R7-8, the listed miss ``lane_reset_drops``).
* Timing corrections of an ended epoch can move the next epoch's first data
  window (R6-10).
* Detection and refill figures rest on stated ranges: 15 dB SNR summed over
  both antennas for the refill hold, CAPTURE_MARGIN 0x120 or more, the
  autocorrelation threshold from 0xB0 to 0xC0, a preamble 9 dB over any
  tone, a lane bit error rate of 1e-12 or better, FEC stalls under 40
  instants over a ready timing burst (``doc/interface.rst``).
* The detector rules of R7-6 and R8-3 were not reviewed again.
* Mutants that survive: the FFT's stage-7 limit, which no input reaches, one bit of
  the offset search, idle reads of FFT buffer 1, the lost-instant clear of
  lane 1, and five control terms that need an event timed inside a unit
  (``doc/verification.rst``, Mutants).
* Not run: the kit's extra DRC and density rules, four-state netlist
  simulation, scan capture and ATPG, typical-corner lane figures, a
  shift-mode timing model, and a top-level route against the LEF.
