Verification
============

The receiver is verified at three levels: each unit against its own
bit-accurate model, the protocol between the lanes, the restart controller,
the fetch and the synchronizer in two Murphi models, and the whole block by a
self-checking testbench written from the interface specification (``doc/interface.rst``). This page lists what
is run, how, and what is not run yet. Current results stand in the README and
in ``signoff/pending``.

Unit level
----------

Each unit has a Python model in ``model/`` that computes the same fixed-point
values as the RTL, a generator that writes vectors into ``tests/cases/``, and
a Verilator testbench in ``tests/unit/`` that compares every output word.
``make unit`` runs them all.

.. list-table::
   :header-rows: 1

   * - Unit
     - Model and vectors
     - Cases of note
   * - capture and FIFO
     - reference in the testbench
     - lane and core resets with the pointers at 1 and 9, 60 resets in
       mid-traffic, framing and tag errors
   * - command parser, registers, event port
     - reference parser in the testbench
     - a core reset between a header and its data, errors, back-pressure
   * - round assembler, ring, sample fetch
     - behavioral ring
     - skewed lanes, dropped rounds, stale bursts, replay read after the
       pointer load
   * - restart controller
     - the protocol models' counterexamples
     - flags across a lane reset, full event queue, packet-end rules
   * - detector lane
     - ``model/detector.py``
     - capture under a weaker packet, 36.6 kHz offset, old ring contents
       after a reset, grant stalls
   * - synchronizer
     - ``model/synchronizer.py``
     - abort in a burst, gain step in the STF, integer offset, timing moves
   * - FFT
     - ``model/fft.py``
     - aborts, gaps and stalls, the pause after a second-antenna frame
   * - estimator and combiner
     - ``model/estimator.py``
     - integer offset at window advances of 0 to 8, covariance scale, LTF
       slope, FEC back-pressure

``model/chain.py`` runs the unit models end to end on a top-level case and
checks the hard decisions against its truth.

Protocol models
---------------

``make model`` builds and runs the two Murphi models in ``model/murphi/``
(about three minutes each, outside CI). ``model/murphi/FINDINGS.rst`` gives
what each covers, what it leaves out, the decisions taken and the
counterexamples found.

Block level
-----------

The testbench ``tb/umbriel_pcr_tb.sv`` drives both lanes double data rate at
50 MHz from generated sample streams (``model/gen_cases.py``), models the MAC
on the command and event streams and the FEC decoder with back-pressure, and
checks events, FEC framing, epochs, markers and the hard decisions of every
soft symbol. Its twelve runs are listed in ``design.json`` and run under the
sign-off command's ``bench`` check; ``make bench`` runs them directly. The
workload run prints ``FIGURE symbol_cycles N``.

Layout level
------------

* ``checks/floorplan_check.py`` holds the placed design to the floorplan and
  scan targets; ``make check-floorplan-bad`` builds faulty copies that it
  must reject.
* ``checks/placed_timing.py`` reads the placed timing reports of both modes.
* ``make equivalence`` proves the placed netlist equal to the RTL in two
  steps, RTL to synthesized netlist and synthesized to placed netlist.
* ``signoff run --early`` judges the constraints on the placed design.

Not run yet
-----------

* Coverage and mutants: mutants need every bench run to pass first.
* Gate-level simulation, the scan shift simulation through every chain, and
  the four-state simulation in which no control output may be unknown after
  reset.
* Timing with a routed clock tree and extracted parasitics, and the rest of
  the sign-off run.
