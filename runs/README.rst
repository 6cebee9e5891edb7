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
