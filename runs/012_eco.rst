012 ECO of release 1.1
======================

Release 1.1 makes the RTL change of ``14bba12`` (R7-7, R7-8) as a functional
ECO on the 1.0 layout. The runs below built the base from the 1.0 RTL, which
gave a DEF identical byte for byte to the release run of ``a6a9542``, and
then the ECO stage on it, at eight threads. A whole base and ECO took under
four minutes of flow time. These runs were made on working copies between
``9fb2f9d`` and ``28205c5``, and each stopped or failed where the table
says.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Result
     - Cause and fix
   * - Structural compare
     - 16,287 of 49,229 register pins looked changed
     - Hashes of the cones of the two syntheses differ wherever synthesis
       restructured around the change, also with the base's choices given
       to synthesis. The compare now runs random patterns on the layout
       itself.
   * - Patterns, cones reused
     - setup -6.86 ns at placement
     - A pin read a base net whose value matched on every pattern but whose
       logic ran through 24 levels of the old decode. Changed cones are now
       rebuilt whole, and a net is read from the base only through the
       buffers of its own register or port.
   * - First route
     - clean, setup +0.299 ns, hold +0.115 ns, but ``make equivalence``
       failed at ``evt_data[2]``
     - Nets that are 0 on every pattern, such as the loss of lane 1, were
       taken for constants and tied. Only tie cells of the new netlist are
       constants now. The signoff ``frozen`` check on that layout also
       failed: 24 base cells had moved by one site during repair, and the
       24 spare flops counted as changes to the clock trees. The base cells
       now stay locked until the results are written, and the spares are
       listed under ``except``.
   * - Rebuilt response words
     - one or three gcell edges over the adjusted capacity by one track at
       the command parser, the stage stops
     - All 256 response word bits were forced, and their new read
       multiplexer crowded one spot. Bits 31 to 16 read 0 for 0x0A as for
       any address outside the map, so only bits 15 to 0 are forced (448
       changed pins instead of 576). The ECO's global route keeps back less
       capacity than the flow's (0.3, 0.2, 0.1, 0.05), and the new cells
       get a site of padding on either side.
   * - Leaves for new registers
     - sign-off ``clocks`` failed: 280 ps of clock slew at the typical
       corner on 47 pins, against 150 ps
     - Every leaf near the new registers held 8 sinks, the fanout limit, so
       the nearest leaf with room lay up to 900 um away (a round assembler
       flop on an estimator leaf). New registers within 60 um now share a
       new buffer on the input net of the nearest leaf's buffer: 9 buffers
       for 33 registers.
   * - Release run of ``071d0dd``
     - sign-off ``parasitics`` failed: 117 nets with no or partial
       parasitics, every one at a new register; stopped during ``drc``
       after 22 checks had passed
     - The base holds instance names as read from Verilog, with escaped
       brackets, and the new registers had bare ones, which DEF and SPEF
       readers took for bus indexes. New instances now take escaped
       brackets, and ``parasitics``, ``frozen`` and ``routing`` pass.
   * - Final ECO
     - clean, see below
     -

The final ECO, from the plan report (``eco_plan.rpt``) and the route
report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Pins compared
     - 49,229
   * - Changed register pins
     - 448, of which 360 found by the patterns and 88 forced
   * - New registers
     - 33, all scan flops on their own clock trees and in a chain
   * - Cells of the plan
     - 1,530 with 9 clock buffers (15,713 um\ :sup:`2`), before repair
   * - Spare cells
     - 252 in 12 clusters (3,222 um\ :sup:`2`)
   * - Base pins rewired
     - 481
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     - 2,050, 0, 0, 0
   * - Nets rerouted (sign-off ``frozen``)
     - 3,879
   * - Router DRC, unrouted nets, antennas, slew and capacitance
     - none
   * - Setup and hold, sign-off ``slack``
     - +0.305 ns (slow), +0.110 ns (fast)

Repair on the patch inserted 194 buffers for fanout and capacitance, 125 for
setup, and 1 plus 10 for hold, removed 97 of the patch's buffers and resized
734 of its cells. It left every base cell as it was, because they were held
untouchable. 93 new cells were legalized more than 12 rows from their
start, the furthest 94.7 um, and the repair then timed them. The extracted
hold after the detailed route was 0.129 ns, over the 0.08 ns margin, so no
second hold round ran.

``make equivalence`` proved the routed ECO netlist equal to RTL 1.1 through
the synthesized 1.1 netlist. ``signoff run --only
frozen,structure,slack,clocks,electrical`` on this layout passed every check
it ran, ``frozen`` with placement, pins, pin order, outline and clock trees
kept, and an earlier ``--only`` run of the same stage passed ``placement``,
``macros`` and ``equiv`` as well.

Not checked in these runs: the kit's DRC and LVS, IR drop and the RTL
comparison, which the release run covers.
