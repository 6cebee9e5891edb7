Runs
====

Each row is one run of the flow or of sign-off on the full-size design. A
record (``runs/NNN_name.rst``) follows every run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001 synthesis, six lanes
     - ``e82070d`` and placeholder restart controller
     - synthesis
     - -1.69 (ideal clocks)
     - -1272
     - n/a
     - n/a
     - n/a
     - 4,642,030 (with macros)
   * - 001 synthesis, two lanes
     - ``1555675``
     - synthesis
     - -1.82 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,115,325 (with macros)
   * - 002 placement, estimator pilot path open
     - ``224a392``
     - detailed placement
     - -2.708
     - -85.18
     - -0.483
     - n/a
     - n/a
     - 2,356,541 cells
   * - 002 placement, pilot bit registered
     - ``924d008``
     - detailed placement
     - +0.324
     - 0
     - -0.465
     - n/a
     - n/a
     - 2,352,705 cells
   * - 003 clock trees, setup and hold repair
     - ``8ff234d``
     - clock tree
     - +0.004
     - 0
     - +0.100
     - n/a
     - n/a
     - 2,420,141 cells
   * - 004 global route, Metal2 0.65, Metal3 0.5
     - ``8ff234d``
     - global route
     - -2.450
     - -10.52
     - -0.180
     - 1610
     - n/a
     - 2,420,141 cells
   * - 004 global route, Metal2 0.45, Metal3 0.4
     - ``8ff234d``
     - global route
     - -2.348
     - -21.14
     - -0.439
     - 665
     - n/a
     - 2,420,141 cells
