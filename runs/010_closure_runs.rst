010 Closure runs on the changed RTL
===================================

The RTL changes after the first freeze (estimator arithmetic and register
names, synchronizer boundary check, stream handover, detector strength and
hold rules, two-instant filter power) added about 4% of cells, and the
outline stayed at the 5:4 die of record 009. Each change was laid out as it
landed. Three runs stopped in the flow, each for a cause of its own.

Scan enable fanout after the tree
---------------------------------

``make signoff`` on ``1fc491a`` at eight threads stopped in the tree step:

::

    Error: cts.tcl, 125 cts: scan_en has 3927 buffers and a largest fanout of 26

The setup repair after the tree removes buffers that no timed path needs,
and the enable, held by case analysis in both modes, loses parts of its
tree with them. The design-rule repair that follows passes over nets that a
constant drives, so one net kept 26 loads. The repairs at placement and
after the tree now run with the scan ports' case analysis lifted, as the
repair at global route already did (record 009). The same commit then
routed clean at eight threads: setup +0.354 ns, hold +0.104 ns on the
flow's extraction, no slew or capacitance violation.

Crowding in the estimator's output pass
---------------------------------------

With the detector changes (``67e5314``) the cells grew to about 66% of the
core, and global route at eight threads left two gcell edges one track short
in the estimator's output pass:

::

    violation type: Horizontal congestion  capacity:23 usage:24
        bbox = (2131.2000, 878.4000) - (2138.4000, 885.6000)
    [INFO GRT-9011] Tightest area (2145.6, 864.0) (2174.4, 892.8) um: 116%

The placer's own route estimate had left its top 1% of gcells at 1.10 of
the aim of its cell swelling (100% of capacity). We judged three changes at
global route from the same tree database, four threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Crowded edges
     - Setup, slow (ns)
   * - g2a
     - ``-congestion_iterations 100`` on the global route
     - 2
     - +0.257
   * - g1a
     - Metal4 and Metal5 adjustments 0.1 and 0.05
     - 1
     - +0.286
   * - g1
     - routability aim 0.9 (placer estimate: top 1% at 1.05)
     - 1
     - +0.307
   * - g2
     - routability aim 0.85 (placer estimate: top 1% at 1.06)
     - 0
     - +0.362

More router iterations did not help, since the crowding is in the cells'
places. The aim of 0.85 is in the flow (``50e725a``), with the layer
adjustments unchanged.
