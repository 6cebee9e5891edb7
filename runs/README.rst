Runs
====

Each row is one run of the flow or of sign-off on the full-size design. A
record (``runs/NNN_name.rst``) follows every run that decided something.
Slack in sign-off rows is the sign-off command's, at the slow corner for
setup and the fast corner for hold; DRC there is the kit's deck.
``runs/signoff.csv`` holds the figures of the recorded whole run.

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
   * - 005 base, committed flow
     - ``92db7a8``
     - global route
     - -0.649
     - -0.90
     - -0.016
     - 1546
     - n/a
     - 2,355,953 cells (placed)
   * - 005 A, channel 400 um and capture region
     - ``92db7a8``, flow changed as in record 005
     - global route, router stopped
     - n/a
     - n/a
     - n/a
     - 39,915
     - n/a
     - 2,362,596 cells (placed)
   * - 005 B, channel 400 um
     - ``92db7a8``, flow changed as in record 005
     - global route
     - -0.834
     - -34.46
     - -0.113
     - 587
     - n/a
     - 2,356,757 cells (placed)
   * - 005 C, partial blockage under the covariance
     - ``92db7a8``, flow changed as in record 005
     - placement, tree stage stopped
     - -1.529 (placed)
     - -16.91 (placed)
     - n/a
     - n/a
     - n/a
     - 2,352,587 cells (placed)
   * - 005 D, soft blockage under the covariance
     - ``92db7a8``, flow changed as in record 005
     - global route
     - -0.416
     - -6.03
     - -0.089
     - 27
     - n/a
     - 2,360,890 cells (placed)
   * - 005 E, soft blockage over the CE bank
     - ``92db7a8``, flow changed as in record 005
     - global route
     - -0.225
     - -0.79
     - -0.026
     - 11
     - n/a
     - 2,349,966 cells (placed)
   * - 005 F, read registers, setup margin, rule repair
     - ``92db7a8``, flow changed as in record 005
     - global route
     - +0.376
     - 0
     - +0.015
     - 54
     - n/a
     - 2,354,148 cells (placed)
   * - 005 G, synchronizer region
     - ``92db7a8``, flow changed as in record 005
     - placement, stopped in the tree stage
     - -2.122 (placed)
     - -25.85 (placed)
     - n/a
     - n/a
     - n/a
     - 2,362,692 cells (placed)
   * - 005 I, setup repaired after legalizing
     - ``92db7a8``, flow changed as in record 005
     - global route
     - +0.377
     - 0
     - -0.000
     - 58
     - n/a
     - 2,350,180 cells (placed)
   * - 006 clean checkout, two-step equivalence
     - ``bba03ce``
     - detailed placement
     - +0.448
     - 0
     - -0.483
     - n/a
     - n/a
     - 2,514,659 cells
   * - 007 A, committed flow, overflow gate off
     - ``fa41aa7``
     - detailed route (experiment)
     - +0.391
     - 0
     - +0.017
     - 15
     - 0
     - 3,349,921 (with macros)
   * - 007 C, stream state one halo in, gate off
     - ``fa41aa7``, flow changed as in record 007
     - detailed route (experiment)
     - +0.352
     - 0
     - +0.042
     - 4
     - 0
     - 3,349,790 (with macros)
   * - 007 F, routed without overflow
     - ``fa41aa7``, flow of ``758e718``
     - detailed route
     - +0.213
     - 0
     - +0.031
     - 0
     - 0
     - 3,350,901 (with macros)
   * - 008 exploratory sign-off of 007 C
     - ``fa41aa7``, flow of ``758e718`` less the route gate
     - sign-off (logic, timing, layout, decks)
     - +0.353
     - 0
     - +0.035
     - 4
     - 0
     - 2,596,400 cells
   * - 008 whole sign-off, hold failed at fast shift
     - ``213b33e``
     - sign-off (stopped after timing)
     - met
     - 0
     - -0.014
     - 0
     - 0
     - n/a
   * - 008 whole sign-off, hold ECO (``runs/signoff.csv``)
     - ``11bcf13``
     - sign-off
     - +0.237
     - 0
     - +0.105
     - 0
     - 0
     - 2,621,826 cells
   * - 009 outline 2636 x 2109 um (baseline at global route)
     - ``c583477``
     - global route
     - +0.301
     - 0
     - +0.101
     - 0
     - n/a
     - n/a
   * - 009 A, 5:4 outline at 63%, CE bank under the band
     - ``c583477``
     - global route
     - +0.046
     - 0
     - +0.100
     - 0
     - n/a
     - n/a
   * - 009 B, as A with FFT buffer 1 in the south-east corner
     - ``c583477``
     - global route
     - +0.299
     - 0
     - +0.100
     - 1
     - n/a
     - n/a
   * - 009 C, as B without the corner blockage
     - ``c583477``
     - global route
     - +0.354
     - 0
     - +0.100
     - 19
     - n/a
     - n/a
   * - 009 B, Metal4 adjustment 0.1
     - ``c583477``
     - global route (stopped)
     - +0.412
     - 0
     - +0.101
     - 1
     - n/a
     - n/a
   * - 009 B, routability-driven placement
     - ``c583477``, flow ``2bb91f0``
     - GDS
     - +0.381
     - 0
     - +0.122
     - 0
     - 0
     - 2,633,491 cells
   * - 009 sign-off of that layout (no rtl, mutants)
     - ``c583477``, flow ``2bb91f0``
     - sign-off (partial)
     - met
     - 0
     - met
     - 0
     - 0
     - 2,633,491 cells
   * - 009 scan enable repaired with its case analysis lifted
     - ``c583477``, flow ``5eae175``
     - GDS
     - +0.382
     - 0
     - +0.116
     - 0
     - 0
     - n/a
   * - 009 stream state at the foot of the west channel
     - ``9cfc767``
     - global route (stopped)
     - +0.396
     - 0
     - +0.100
     - 3
     - n/a
     - n/a
   * - 009 upper row under the lane band
     - ``9cfc767``, flow ``451be76``
     - GDS
     - +0.377
     - 0
     - +0.122
     - 0
     - 0
     - n/a
   * - 010 make signoff, tree step stopped (scan enable fanout 26)
     - ``1fc491a``
     - clock tree (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 010 same, repairs with the scan ports' case analysis lifted
     - ``1fc491a``, flow ``651cf24``
     - sign-off (stopped after ``rtl`` and ``gatesim``, both passed)
     - +0.354 (flow)
     - 0
     - +0.104 (flow)
     - 0
     - 0
     - n/a
   * - 010 detector change, routability aim 100%
     - ``67e5314``
     - global route (stopped)
     - +0.257
     - 0
     - +0.126
     - 2
     - n/a
     - n/a
   * - 010 g2a, 100 congestion iterations
     - ``67e5314``
     - global route
     - +0.257
     - 0
     - +0.126
     - 2
     - n/a
     - n/a
   * - 010 g1a, Metal4 0.1 and Metal5 0.05
     - ``67e5314``
     - global route
     - +0.286
     - 0
     - +0.125
     - 1
     - n/a
     - n/a
   * - 010 g1, routability aim 0.9
     - ``67e5314``
     - global route
     - +0.307
     - 0
     - +0.199
     - 1
     - n/a
     - n/a
   * - 010 g2, routability aim 0.85
     - ``67e5314``
     - global route
     - +0.362
     - 0
     - +0.171
     - 0
     - n/a
     - n/a
   * - 010 mutants of the testbench of ``d7b4e12``
     - ``d7b4e12``
     - sign-off (design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 010 release run, stopped when memory ran out in the ``rtl`` check
     - ``a6a9542``
     - sign-off (stopped after ``lvs``, every check until then passed)
     - met
     - 0
     - met
     - 0
     - 0
     - 2,755,332 cells at route
   * - 011 release run, whole sign-off (``runs/signoff.csv``)
     - ``a6a9542``
     - sign-off, SIGNOFF PASS
     - +0.300
     - 0
     - +0.110
     - 0
     - 0
     - 2,755,332 cells
   * - 012 first ECO, cones reused by patterns
     - working copy after ``9fb2f9d``
     - ECO placement, repaired
     - -6.86 before repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 012 ECO, nets constant on every pattern tied
     - working copy after ``9fb2f9d``
     - ECO route; ``make equivalence`` failed
     - +0.299
     - 0
     - +0.115
     - 0
     - 0
     - n/a
   * - 012 ECO, new registers on distant leaves
     - ``28205c5``
     - ECO route; sign-off ``clocks`` failed on clock slew
     - +0.305
     - 0
     - +0.110
     - 0
     - 0
     - 2,776,785 cells
   * - 012 ECO with clock buffers (partial sign-off)
     - ``86daa34``
     - ECO route; frozen, clocks, slack, electrical, structure pass
     - +0.305
     - 0
     - +0.110
     - 0
     - 0
     - n/a
   * - 012 release run, stopped after ``parasitics`` failed
     - ``071d0dd``
     - sign-off (22 checks passed before it was stopped in ``drc``)
     - +0.305
     - 0
     - +0.110
     - 0
     - 0
     - n/a
   * - 013 release run of 1.1, whole sign-off (``runs/signoff.csv``)
     - ``02d5c4e``
     - sign-off, SIGNOFF PASS, and ``--release`` on the same build
     - +0.305
     - 0
     - +0.110
     - 0
     - 0
     - 2,776,255 cells
   * - 015 release 1.1 under ``signoff/umbriel_pcr_eco.toml`` (``runs/signoff.csv``)
     - ``80c622a``
     - sign-off, SIGNOFF PASS
     - +0.305
     - 0
     - +0.110
     - 0
     - 0
     - 2,776,260 cells
   * - 014 lane tile, first placement
     - ``f57c419``, flow ``9401e7f``
     - detailed placement
     - +0.432
     - 0
     - -0.423 (before the tree)
     - n/a
     - n/a
     - 356,018 cells
   * - 014 lane tile, tree, route and GDS
     - ``f57c419``, flow ``8539d59``
     - GDS
     - +0.262
     - 0
     - +0.106
     - 0
     - 0
     - 519,150 (with the ring)
   * - 016 six-lane top, synthesis with the tile as a black box
     - ``5f0ab50``
     - synthesis
     - -2.30 (ideal clocks)
     - -2502
     - n/a
     - n/a
     - n/a
     - 140,254 cells
   * - 016 six-lane top, first placement
     - ``5f0ab50``
     - detailed placement
     - +0.421
     - 0
     - -0.495 (before the tree)
     - 1,900 (trial global route)
     - n/a
     - 2,752,860 cells
   * - 017 six-lane top, clock tree with the tiles' chains joined
     - ``7c64912``, flow ``9414536``
     - clock tree
     - +0.001
     - 0
     - +0.008 (fast)
     - n/a
     - n/a
     - n/a
   * - 017 six-lane top, global route
     - ``7c64912``, flow ``9414536``
     - global route (stopped on overflow)
     - -0.470
     - -0.470
     - +0.087 (fast)
     - 5 gcell edges
     - n/a
     - n/a
   * - 018 six-lane top, function at twelve channels
     - ``e134e4f``
     - bench, coverage, mutants (23 of 30 against 26)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 019 lane tile, whole sign-off (tested in the top's bench)
     - ``3a9d5d0``
     - sign-off, FAIL on mutants and record only
     - +0.538
     - 0
     - +0.102
     - 0
     - 0
     - 367,732 cells
   * - 020 six-lane top, clock spines, clock tree
     - ``7c64912``, flow ``3555911``
     - clock tree (insertion 2.886 ns over both levels)
     - +0.001
     - 0
     - +0.100 (fast)
     - n/a
     - n/a
     - n/a
   * - 020 six-lane top, global route
     - ``7c64912``, flow ``055d726``
     - global route (stopped on overflow)
     - +0.012
     - 0
     - +0.069 (fast)
     - 1 to 2 gcell edges
     - n/a
     - n/a
   * - 021 lane tile, second whole sign-off (``runs/signoff.csv``)
     - ``6151b78``
     - sign-off, FAIL on the pending rows of mutants only
     - +0.538
     - 0
     - +0.102
     - 0
     - 0
     - 367,732 cells
   * - 022 lane tile, whole sign-off without pending rows
     - ``3e2e11c``, repeated on ``de17a75`` (dateless GDS)
     - sign-off, SIGNOFF PASS both times
     - +0.538
     - 0
     - +0.102
     - 0
     - 0
     - 367,732 cells
   * - 023 six-lane top, detailed route and GDS
     - ``7c64912``, flow ``6e86547``
     - GDS (nominal extraction; -0.331 ns setup at sign-off's capacitance)
     - -0.017
     - -0.039
     - +0.110 (fast)
     - 2 gcell edges over the adjusted capacity, within their tracks
     - 0 (router)
     - 2,874,138 cells
   * - 024 six-lane top, first whole sign-off
     - ``b14f55b``
     - sign-off, FAIL (crossings, since fixed; equiv, rtl; slack open)
     - -0.355
     - -11.05
     - +0.091
     - n/a
     - 0
     - 2,874,138 cells
   * - 025 six-lane top, sign-off configuration (``crossings``, ``equiv``,
       ``rtl``) and a whole run, stopped after ``drc``
     - ``7587246`` on the layout of run 023
     - sign-off, 22 checks reached: all pass, slack open
     - -0.355
     - -11.05
     - +0.091
     - n/a
     - 0
     - 2,874,138 cells
   * - 026 six-lane top rebuilt on the tile views at sign-off's capacitance,
       tree cells named
     - ``fe9e6d4``
     - GDS; sign-off whole run with 25 checks passed, no verdict yet
     - +0.021
     - 0
     - +0.085
     - 8 gcell edges over the adjusted capacity, within their tracks
     - 0 (router)
     - 2,866,571 (167,445 cells)
   * - 027 six-lane top, core tree and channel trials (tree settings,
       channel sized for 56%)
     - ``490b9fc`` to ``e3f593f``, trial settings not committed
     - clock tree and global route; one unchanged run routed
     - +0.274 (nominal extraction, unchanged flow)
     - 0
     - +0.125
     - trials stopped at 3 to 37 gcell edges over their tracks
     - 0 (router, unchanged flow)
     - n/a
   * - 028 release 2.0 fixes, tile and six-lane top to GDS
     - ``90bf196``, flow ``083ee40``
     - GDS at both levels; tile whole sign-off; top checks by ``--only``
     - +0.191 (top, nominal extraction)
     - 0
     - +0.105
     - no crowded gcell edge (after trials stopped at 9 to 422 edges over
       their tracks)
     - 0 (router)
     - 2,283,664 (top's own cells at the floorplan)
   * - 029 ECO on the routed top, whole ``make signoff``
     - ``d0638ed``
     - GDS at both levels; SIGNOFF PASS at both (tile 28 checks, top 30)
     - +0.084 (top, sign-off)
     - 0
     - +0.054 (top, sign-off)
     - unchanged from 028
     - 0 (router and the kit's deck)
     - 2,877,080 (top, sign-off's cell area)
   * - 030 detector and soft-symbol fixes, both levels to GDS, whole
       ``make signoff``
     - ``744cecc`` (RTL of ``3d2d33d``)
     - GDS at both levels; tile SIGNOFF FAIL (mutants 25 of 30); top's run
       did not finish (stopped in ``rtl``)
     - -0.002 (top, sign-off)
     - n/a
     - +0.085 (top, ECO on scaled parasitics)
     - one crowded gcell edge, none over
     - 0 (router and the kit's deck)
     - n/a
   * - 031 routed ECO for the top's sign-off misses, whole ``make
       signoff``
     - ``d553745`` (flow ``edf85de``)
     - GDS at both levels; SIGNOFF PASS at both (tile 28 checks, top 30)
     - +0.070 (top, sign-off)
     - 0
     - +0.075 (top, sign-off)
     - unchanged from 030
     - 0 (router and the kit's deck)
     - 2,870,140 (top, sign-off's cell area)
   * - 032 detector mends, both levels to GDS, ``make signoff-tile`` and
       ``make signoff-top``
     - ``b48c98a`` (tile), ``959853d`` (top; RTL of ``ad2a6d8``)
     - GDS at both levels; tile SIGNOFF PASS (28 checks); top's run without a verdict (25 checks passed, ``lvs`` error, stopped for memory)
     - met (top, sign-off ``slack``)
     - 0
     - met (top, sign-off ``slack``)
     - none over, 3 crowded edges, at the first global route
     - 0 (router and the kit's deck)
     - n/a
   * - 033 watch ramp and dip, top against the tile abstract, ``make signoff``
     - ``157efeb`` (RTL of ``633b36d``, flow of ``db98985``)
     - GDS at both levels; tile SIGNOFF PASS (28 checks); top SIGNOFF PASS (30 checks), in one build
     - +0.110 (top, routed, nominal); +0.007 (flat, both levels)
     - 0
     - +0.098 (top, routed); +0.060 (flat)
     - none over, 3 crowded edges, at the first global route (against the
       tile abstract); nine trials against the built tile overflowed
     - 0 (router and the kit's deck)
     - 380,726 (tile, sign-off's cell area)
