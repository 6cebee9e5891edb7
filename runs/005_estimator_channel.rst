005 Estimator channel and blockages behind the east macros
==========================================================

We took the overflow and the setup miss at global route back to their
cause in the floorplan and placement. Every run below went from the first
stage that it changed to ``make global-route`` on 6 threads, in about three
minutes, on the RTL of ``92db7a8``. That RTL differs from run 004's in the
FFT and the restart controller, so the first run repeats run 004 with the
committed flow. No detailed route was started, because no run reached a
global route without overflow.

Cause
-----

The first run ended with 573 crowded gcell edges and setup missed by
0.649 ns. The overflow sat where run 004 found it: along the die edge east
of the covariance memory and the CE bank, in the 80 um corridor beside
FFT buffer 1, at the west end of the channel between those two macros, and
along the die edge west of the stream state. We counted, from the placed
DEF, the nets whose pins lie on both sides of a macro within its width. At
the east edge the covariance memory and the CE bank, both 785 um wide, are
stacked with their pins facing each other across the 200 um channel. The
estimator's 578,000 um\ :sup:`2` did not fit there, so the placer split it:
the front end half in the channel and half over the CE bank, the weights
over the CE bank, and part of the front end and the output in the south
band under the covariance memory. Of the 4,278 cells in the channel's east
end, 348 nets left north across the CE bank and 253 south across the
covariance memory, against 203 to the west. The placer counts such a net
by its straight length, but the macros block Metal1 to Metal4 and Metal5
runs east to west, so the router must take it round the macro. The worst
path showed the same split:

::

  u_estimator.u_front.acc[0][6]$_DFFE_PP_/Q   fanout 6   0.242 pF   1.367 ns
  u_estimator.u_front.new_exponent[0]$_DFFE_PP_/D              -0.649 (VIOLATED)

Fixes
-----

* The channel was widened from 200 to 400 um (``SOUTH_CHANNEL``). The front
  end and the wrappers of the two memories are about 163,000 um\ :sup:`2`,
  which needs 320 um of rows over the covariance memory at 65%.
* Soft placement blockages cover the south band under the covariance memory
  and the south region over the CE bank, up to the lane band, so that the
  placer keeps the estimator in the channel (``flow/floorplan.tcl``).
* Where the timing-driven placer had put a buffer between an SRAM output
  and its read register, ``flow/place.tcl`` takes the buffer out and moves
  the register to the pin like the others. Run E moved 323 of the 384 read
  registers, and its worst path at global route ran from a stream state
  output through such a buffer (0.332 pF) to a register on the far side of
  the macro. Run F took out 45 buffers and moved 368.
* The repair after the clock tree aims at 0.2 ns in hand
  (``SETUP_SLACK_MARGIN``), since setup read 0.2 to 0.5 ns worse at global
  route than after the tree in runs D and E.
* ``flow/cts.tcl`` repairs the design rules again after the setup repair.
  With the margin, that repair removed 1,528 buffers, among them parts of
  the scan enable tree, and the stage stopped on a scan enable net with 11
  loads.
* ``flow/place.tcl`` repairs setup once more after legalizing. In run F the
  repair had reached +0.455 ns, and the legalizer, which moved cells by up
  to 128 um, took it to -1.173 ns on the paths from the moved read
  registers.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - WNS after the tree
     - Crowded edges / tracks
     - Global route WNS / TNS (ns)
     - Hold at fast (ns)
   * - base
     - committed flow
     - +0.254
     - +0.013
     - 573 / 1546
     - -0.649 / -0.90
     - -0.016
   * - A
     - channel 400 um, capture region
     - +0.035
     - +0.008
     - router stopped, 39,915 tracks
     - n/a
     - n/a
   * - B
     - channel 400 um
     - +0.357
     - +0.033
     - 326 / 587
     - -0.834 / -34.46
     - -0.113
   * - C
     - B, partial blockage under the covariance
     - -1.529
     - stopped
     - n/a
     - n/a
     - n/a
   * - D
     - B, soft blockage under the covariance
     - +0.427
     - +0.054
     - 27 / 27
     - -0.416 / -6.03
     - -0.089
   * - E
     - D, soft blockage over the CE bank
     - -0.254
     - +0.000
     - 11 / 11
     - -0.225 / -0.79
     - -0.026
   * - F
     - E, read register buffers out, margin 0.2 ns, rules repaired
     - -1.173
     - +0.094
     - 22 / 54
     - +0.376 / 0
     - +0.015
   * - I
     - F, setup repaired again after legalizing
     - +0.442
     - +0.011
     - 23 / 58
     - +0.377 / 0
     - -0.000

Run F was first stopped by the scan enable check in the tree stage and
then finished with the design rule repair added. Run H repeated F from the
global placement and gave the same figures. Run I is the flow as
committed. In it the tree stage reached +0.381 ns before repair, and the
hold repair took setup to +0.011 ns, so the margin was not kept. The
floorplan check passes on run I's placement, and so does the placed timing
check (+0.442 ns in the functional mode, +3.211 ns in shift).

Side runs
---------

* Run A kept both capture units in a region of 960 x 250 um in the
  south-west corner of the south band, under their pins, to shorten the
  lane trees (1.5 ns). The router stopped on its congestion. The region lies
  under FFT buffer 0, whose only openings are to the east, and 2,158 nets
  had to leave an area of 598 x 302 um in that corner across 1,540 tracks.
  The round assembler followed the capture units south, and the FFT moved
  to the lane band between the rings. The region was dropped.
* Run C held the band under the covariance memory to 20% with a partial
  blockage. The global placer filled it anyway, the legalizer moved those
  cells by up to 441 um, and setup at placement fell to -1.529 ns. The tree
  stage then stopped on a scan enable net with 9 loads.
* Run G put the synchronizer's named cells in a region over the west end of
  the channel, to take its wires off the stream state. The lane band rose
  to 72.6% against 59.9% in the core, beyond the floorplan check's
  10 points, and setup at placement fell to -2.122 ns. It was stopped in
  the tree stage and dropped.

Result and open points
----------------------

Run I meets setup at global route with 0.377 ns to spare, and hold stands
at 0.000 ns at the fast corner, but 23 gcell edges still carry 58 tracks
too many, so the detailed route was not started. All of them are vertical
edges across the stream state, most in the die margin west of the macro
(18 tracks of capacity against 22 wanted in run F) and a few at its east
end. The synchronizer sits over the stream state while the state's pins,
and now its read registers, face south, so its state wires cross the
macro. That crossing is the next thing to remove. Run G shows that a
region alone does not do it at this channel width.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          637846        152944           23.98%             0 /  3 / 44
  Metal4          961409        242074           25.18%             0 /  1 / 14
  Total          3744726        916434           24.47%             0 /  4 / 58

* The lane band's density rose from 57.6% to 68.6%, 9.0 points over the
  core's, inside the check's 10 points with little to spare, because the
  blockage over the CE bank pushes part of lane 1 into the band.
* The lane trees stay at 1.5 ns of insertion (3.5 ns allowed).
* Hold was not repaired at global route, and no extracted timing exists.
