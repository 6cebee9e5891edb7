Integration notes
=================

UMBRIEL-PCR is one flat hard block, ``umbriel_pcr``, built with ``LANES`` = 2
(four channels). These notes list what the SoC top must provide and what it
can rely on. The ports and packet formats are in the interface specification (``doc/interface.rst``).

Pins and floorplan
------------------

Every signal pin sits on the south edge, west to east in this order: lane 0
(``fe0_rst_n`` first, then frame and data with ``fe0_clk`` in the middle of
the nine), lane 1 in the same arrangement, the scan pins, and then the MAC bus
channel (``core_clk``, ``core_rst_n``, command, event and FEC). The order
follows the pad-ring segment and the MAC bus channel of the previous
collector, so the package and board routing carry over. The outline is a 5:4
rectangle with its long edge south.

Signals use Metal1 to Metal5 inside the block. The supply pins are the
block's TopMetal2 straps, and the SoC grid connects to them from above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``core_clk``
     - ``core_clk``
     - 7.8125 ns
     - from the SoC PLL, 96 times the sample rate
   * - ``fe_clk0``, ``fe_clk1``
     - ``fe0_clk``, ``fe1_clk``
     - 20 ns
     - forwarded by the front ends, asynchronous to everything else
   * - ``scan_clk``
     - ``scan_clk``
     - 40 ns
     - shift mode only

The lane data is double data rate and center-aligned, and at the block pins
it must be valid from 3.0 ns before to 3.0 ns after each edge of its lane
clock. The pads and the package take the rest of the 10 ns bit. Each lane
clock drives a small local tree at its pins, so the data and its clock must
reach the block's pins with no more skew than that window leaves.

Resets
------

Each domain has its own active-low reset, synchronized inside the block.

* Each front end sends exactly ``CHANNELS`` words (tags 0 to 3 at two lanes)
  per round. A tag at or above ``CHANNELS`` is counted as a tag error.
* The MAC's event receiver and the FEC decoder's input must be reset together
  with ``core_rst_n``. A packet that a core reset cuts has no ``*_last``, and
  a receiver that is not reset would join it to the next packet.
* The MAC's command sender must abandon a packet that a core reset cuts, and
  after every core reset it sends one discarded word with ``cmd_last`` set
  before its first command. The block cannot tell a command stream cut in
  mid-packet from an idle one, so it discards up to the next ``cmd_last``.
* A lane reset needs no action from the SoC. Open channels are aborted with
  events, and the lane resumes on its first complete round.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``fec_*``
     - 0.0, 3.1 ns
     - 0.0, 3.1 ns
   * - ``cmd_*``, ``evt_*``
     - 0.0, 3.5 ns
     - 0.0, 3.5 ns
   * - ``fe0_data``, ``fe0_frame``, ``fe1_data``, ``fe1_frame``
     - 3.0, 7.0 ns on both edges, against the clock pin
     -

Budgets count from the mean arrival of ``core_clk`` at the port registers.
Every port is registered at the pin, and every input is driven by the
equivalent of ``sg13g2_buf_2`` with 20 fF on every output.

Test
----

In functional mode ``scan_mode`` and ``scan_en`` are held at 0. In shift mode
both are 1, every flop runs on ``scan_clk`` and every asynchronous reset is
held inactive. Eight scan chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``.

Hand-off views
--------------

The hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and the SDC
of each mode) come from the signed-off run and are not yet built. The block
is placed but not routed.
