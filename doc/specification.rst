UMBRIEL-PCR specification
=========================

UMBRIEL-PCR is the preamble-capture receiver of the collector SoC. It takes
two antenna front ends, each carrying the time-interleaved samples of
``CHANNELS`` IEEE 802.15.4g MR-OFDM option 1 channels (exactly one word per
channel and instant), finds packets on every channel at once, and sends
combined soft symbols to the FEC decoder. A channel switches to a stronger
packet that starts under a weaker one. The block is built on IHP SG13G2 at
128 MHz.

One RTL serves two configurations. The two-lane block (``LANES`` = 2, four
channels, seven SRAMs, set from the first synthesis) is released as one flat
level, ``umbriel_pcr`` (releases 1.0 and 1.1). The six-lane derivative
(``LANES`` = 6, twelve channels, all 13 SRAMs, release 2.0) hardens the
detector lane once as ``umbriel_lane_tile`` (one ring, its detector lane and
its sample fetch) and places it six times under the same top. The define
``UMBRIEL_LANES`` sets ``LANES``, 2 when it is not given. What is seen at the
ports is given in the interface specification (``doc/interface.rst``).

Numbers from the standard
-------------------------

MR-OFDM option 1 uses a 128-point FFT at 1.333 MS/s with 160-sample symbols
(a 32-sample cyclic prefix) and 104 active tones, 96 data and 8 pilots
(IEEE Std 802.15.4g-2012, clause 18.2). The tone tables are generated into
``rtl/umbriel_tones_pkg.sv`` by ``model/tones.py``, which cites the clauses
it takes them from. The facts that the design relies on:

* The short training field has 12 equal tones, one every 8th bin, so it
  repeats every 16 samples and is real. It lasts four symbols (640 samples),
  and the last 64 samples of the fourth symbol are negated, which marks the
  end of the field.
* The long training field is a double cyclic prefix (64 samples) and two
  identical 128-sample symbols, 320 samples in all. The first data symbol
  (the PHY header) starts 960 samples after the start of the STF.
* Pilot positions rotate: data symbol n (0 for the first symbol after the
  LTF) uses pilot set n mod 13, so the 96 data tones differ from symbol to
  symbol. Pilot p of symbol n is +1 when bit (8n + p) mod 511 of the PN9
  sequence (x\ :sup:`9` + x\ :sup:`5` + 1, seeded with all ones) is 1, and
  -1 otherwise. Bit 0 is the first feedback bit that the register produces
  after its all-ones seed, so the seed's nine ones are not part of the
  sequence, and bits 0 to 9 are 0000111101.
* A gain index step lowers the front end's gain by exactly a factor of 2 in
  amplitude (6.02 dB).

The tables were taken from a public implementation that states it matches the
standard's worked example. They have not been checked against the standard's
own text, and the pilot polarity (PN9 bit 1 gives +1) is an assumption. The
generator must be rerun if the standard's tables differ.

Sizes
-----

``LANES`` is the sizing parameter. The RTL elaborates from 2 to 8, but the
function is specified and verified at 2 and 6 lanes only. At seven and eight
lanes the flag-to-replay bound (a first replay read at cycle 9 at eight
lanes, against 8) and the estimator's deadlines with every preamble in one
instant are not met (see Restart controller and Estimator and combiner).
There are ``CHANNELS`` = 2 x ``LANES`` channels, one ring and one detector
lane per two channels. The plan
was six lanes at about 105,000 instances as placed, and its unit estimates
come to about 72,000 synthesized cells at two lanes. The first synthesis gave
194,855 cells at six lanes, which is beyond the sign-off's capacity of about
150,000 synthesized cells, and each lane adds about 17,300. Two lanes come
nearest the planned count, so ``LANES`` is 2 (``runs/001``).

At two lanes the block synthesizes to 134,387 standard cells, 22,927 of them
registers, and has 150,369 instances as placed and routed (commit
``c583477``). That is within the sign-off's capacity but nearly twice the
plan. The table counts each unit in a synthesis of the same commit in which
every module is kept whole. It has 135,328 standard cells, 941 more than the
flat synthesis, because no logic is optimized across the module ports. The
seven SRAM macros are not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
     - Registers
   * - Detector lanes (two)
     - 19,000
     - 28,631
     - 3,600
   * - Rings, sample fetch and merge
     - in the lanes
     - 5,640
     - 1,032
   * - Capture (two)
     - 3,000
     - 6,820
     - 1,624
   * - Round assembler
     - 1,000
     - 2,721
     - 769
   * - Restart controller
     - 2,000
     - 3,787
     - 736
   * - Synchronizer
     - 9,000
     - 17,464
     - 3,369
   * - FFT
     - 18,000
     - 18,949
     - 5,701
   * - Estimator and combiner
     - 16,000
     - 47,263
     - 5,155
   * - Command, event and FEC ports
     - 4,000
     - 3,788
     - 776
   * - Clock muxes, reset synchronizers and top
     - not planned
     - 265
     - 6
   * - Block
     - 72,000
     - 135,328
     - 22,768

Most of the excess lies in three units:

* The estimator and combiner has three times its estimate. The front end
  (LTF storage, channel estimate, covariance and combining) alone has 18,541
  cells, the output pass 9,780, the weights 7,185 and the four shared
  multipliers 5,642.
* The synchronizer has nearly twice its estimate. The timing search (3,484
  cells) and the rotator with its three multipliers (4,571) are its largest
  parts, and 6,965 cells lie outside its submodules.
* Each detector lane has about 14,300 cells against 9,500. The metrics take
  8,700 of them, of which the three complex multipliers are 2,940, and each
  lane holds 1,800 registers.

The capture units are more than twice their estimate because the 16-word
asynchronous FIFO is built from flops (2,588 cells and 598 registers in each
unit). The round assembler and the restart controller keep their state in
flops and come to 2.7 and 1.9 times their estimates. The sample fetch, about
2,400 cells per ring, was not in the plan. The FFT is within 6% of its
estimate, and the ports are below theirs.

The estimator's back end is sized from ``CHANNELS`` (see Estimator and
combiner). Synthesized alone with ``make unit-alone
UNIT_TOP=umbriel_estimator UNIT_PARAMETERS=CHANNELS=n``, its submodules kept
whole as above, it counts as below. The pipelined weights cost about 800
cells at either size, and the search's eight offsets a pass 2,499 at twelve
channels. At four channels the estimator grows by 785 cells (1.6%) over
release 1.1, and at twelve by 3,485 (6.7%). The rest of the difference
between the two sizes is per-channel state and two more CE bank wrappers.

.. list-table::
   :header-rows: 1

   * - Estimator alone, cells
     - 4 channels, release 1.1 (``5b47b54``)
     - 4 channels (``fcae091``)
     - 12 channels, release 1.1 (``5b47b54``)
     - 12 channels (``fcae091``)
   * - Weights
     - 7,025
     - 7,827
     - 7,339
     - 8,220
   * - Offset search
     - 4,521
     - 4,587
     - 4,742
     - 7,241
   * - Estimator
     - 47,933
     - 48,718
     - 52,325
     - 55,810
   * - of which registers
     - 5,260
     - 5,439
     - 5,892
     - 6,272

The table does not include the covariance loading, scale and weight floor
of the weights (see Estimator and combiner). They add 505 cells to the
weights synthesized alone with ``make unit-alone UNIT_TOP=umbriel_est_weights
UNIT_PARAMETERS=CHANNELS=4``, which gives 7,387 cells at ``490b9fc`` and
7,892 with them.

The synchronizer's timing path is sized from ``CHANNELS`` too: above six
channels it has a second burst engine, and above four channels its sample
ports queue 8 samples (see Synchronizer). Synthesized alone with ``make
unit-alone UNIT_TOP=umbriel_synchronizer UNIT_PARAMETERS=CHANNELS=n`` and
``UNIT_TOP=umbriel_sample_merge UNIT_PARAMETERS=LANES=n/2``, it counts as
below. At four channels the pair grows by 199 cells (1.0%) over release 1.1.
At twelve it grows by 17,822: the timing engine has 12,144 cells, and most
of the rest is the two 8-sample queues, the second port of the merge and the
dispatch between ports and engines.

.. list-table::
   :header-rows: 1

   * - Cells
     - 4 channels, release 1.1 (``9cfc767``)
     - 4 channels (``703786b``)
     - 12 channels, release 1.1 (``9cfc767``)
     - 12 channels (``703786b``)
   * - Timing engine
     - none
     - none
     - none
     - 12,144
   * - Synchronizer
     - 18,691
     - 18,846
     - 20,310
     - 37,318
   * - of which registers
     - 3,510
     - 3,518
     - 3,774
     - 7,101
   * - Sample merge
     - 486
     - 530
     - 935
     - 1,749
   * - Both
     - 19,177
     - 19,376
     - 21,245
     - 39,067

The derived sizes below are per channel or per ring where they scale, and
the symbol budgets are given for twelve channels, which is the most the
units are built for. The cell counts come from ``make unit-cells``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Core cycles per sample instant
     - 96
     - 128 MHz / 1.333 MS/s
   * - Core cycles per symbol
     - 15,360
     - 160 instants x 96
   * - Lane cycles per instant
     - 37.5
     - 50 MHz / 1.333 MS/s
   * - Lane cycles per round
     - 24
     - 12 words x 4 bytes, 2 bytes per cycle
   * - Ring depth
     - 256 instants
     - 512 words / 2 channels
   * - Ring accesses per instant
     - 2 writes, 66 detector reads, 28 left
     - 2 channels x 33 words; 96 - 68
   * - Replay
     - from the flag's start instant
     - the timing burst then waits for the writer (456 to 663 instants on)
   * - FFT cycles per symbol
     - 4,752 of 15,360
     - 12 channels x (128 + 256 + 12), the second antenna at half rate and
       a 12-cycle pause after it
   * - FEC beats per symbol
     - 300
     - 12 channels x (1 header + 24 beats of 4 tones)

Data flow
---------

Capture
~~~~~~~

One capture unit per lane samples ``feN_frame`` and ``feN_data`` in flops
next to the pins, on the lane clock and on its inverse (the library has no
falling-edge flop). Words are aligned on ``frame`` and written into a
16-word asynchronous FIFO, which is read in the core domain. Each side of
the FIFO is reset by its own domain's reset alone, and the other side learns
of it through a request and acknowledge handshake whose levels cross in
two-flop synchronizers:

* A lane reset drops the write side's request. Once the request's
  synchronizer shows it, the read side stops reading and drops its
  acknowledge, and it clears its pointer once the write side is seen
  stopped.
* A core reset drops the acknowledge. Once the acknowledge's synchronizer
  shows it, the write side stops writing and clears its pointer and event
  counts, and words that arrive while it is held are dropped and counted.

The write side requests again only after it has seen the acknowledge low,
so both pointers restart from zero. The pointers and the lane's event counts
have no reset and are cleared only in the handshake, while the other side is
known not to read them. An asynchronous clear could show the other side a
pointer or count that was never written. The synchronizers have no reset
either, so no reset reaches a flop of the other domain, and a side leaves
its own reset seeing the other side's present state.

Round assembler and rings
~~~~~~~~~~~~~~~~~~~~~~~~~

The round assembler pairs the two antennas' words of each channel and writes
one 64-bit word (antenna 0 in the low half) into the channel's ring at
address ``{channel[0], instant[7:0]}``. Channel c lives in ring c/2. The
instant counter advances after a complete round of both antennas has been
written. A round with a missing or out-of-order tag is dropped whole. Two
round starts are paired only when they arrive at most 48 core cycles
(375 ns) apart. Otherwise the earlier round is dropped, so a lane skew
beyond this window loses every round.

Each ring grants one access per cycle, in the priority order round
assembler, detector lane, sample fetch. Read data returns two cycles after
the grant. The round assembler counts the instants written since the last
reset, resume or lost round, and nothing judges or replays a channel before
33 have been written, because older ring words predate the reset. A lost
round restarts the count because it is not numbered, so the instant counter
runs on across it. A count of 0 or 1 at an instant tick is what makes the
lanes clear their sums.

Detector lanes
~~~~~~~~~~~~~~

After each instant ``n`` a lane reads the 33 newest words of each of its two
channels, in the order n, n-32, n-16 and then n-31 to n-1. Two of the 33
words are reused from registers, so a channel takes 33 reads in 35 slots and
both channels fit in 85 of the 96 cycles of an instant, from the tick to
the second channel's decision (``FIGURE lane_instant_cycles`` of the
detector unit bench). The lane takes the next instant only after both
channels are decided. A tick that arrives while the lane is busy waits, and
an assertion reports it under the nominal schedule.

The matched filter runs on the short training field with one tap
multiplier per antenna (coefficient k multiplies the k-th oldest sample of
the 32-sample window). The STF is real, so each 8-bit tap is a constant
written as at most three signed powers of two, and a tap product is a sum of
shifted copies of the sample, registered once and then accumulated. Segment
sums are 20 bits, which the largest tap segment (246 x 2048) cannot
overflow. A shared complex multiplier (three real multipliers, each registering two
half-products with the final add in the next stage, three cycles of latency)
keeps two exact sliding sums over both antennas:

* P, the lag-16 autocorrelation over 16 products :math:`x_n x^*_{n-16}`;
* R, the energy of the 32 samples n-31 to n, so that R covers both samples of
  every product in P. An energy over the newer 16 samples alone lets a
  one-step gain drop push :math:`|P|^2/R^2` to about 2 and qualify noise.

Each sum adds the product that enters its window and subtracts the one that
leaves. The sums are cleared after a reset or resume, when an instant is not
the next one, and after a lost instant. A leaving product is subtracted only
once it has been added (16 products for P, 32 for R), so ring words written
before the reset never bias the sums. A channel is judged only when at least
33 instants have been written and R holds 32 products.

The 32 filter taps span two STF periods, so a frequency offset near
1.333 MHz / 32 = 41.7 kHz makes their halves cancel. The filter therefore sums
its taps coherently in segments and adds the segment powers. At 36.6 kHz (20
ppm at each end at 915 MHz) the phase turns by
:math:`\theta = 2\pi \cdot 36.6\,\mathrm{kHz} / 1.333\,\mathrm{MS/s} = 0.1725`
rad per sample, and a coherent run of N equal taps keeps
:math:`[\sin(N\theta/2) / (N \sin(\theta/2))]^2` of its power:

.. list-table::
   :header-rows: 1

   * - Taps summed coherently
     - Power left at 36.6 kHz
     - Noise floor of the metric
   * - 32
     - 0.018
     - 1/32
   * - 16
     - 0.51
     - 1/16
   * - 8
     - 0.853
     - 1/8
   * - 4
     - 0.962
     - 1/4

Eight taps is the longest segment that keeps the loss under 1 dB and the
metric above the default threshold of 0.625, which then passes from about
4.4 dB SNR. With the real STF taps four segments of 8 keep 0.953 of the power
at 36.6 kHz and 0.940 at 41.7 kHz, against 0.023 and 0.000 for 32 coherent
taps (``model/gen_detector_cases.py --report``). The price is 6 dB of the
statistic's own signal-to-noise ratio at zero offset.

R and P are first brought into range: :math:`s_R` is the smallest even shift
that brings R below 2\ :sup:`11`, :math:`R' = R \gg s_R` and
:math:`P' = \mathrm{sat}_{12}(P \gg s_R)`. The two normalized metrics are:

* Autocorrelation: :math:`|P'|^2 > 2 T_{ac} (R'^2 \gg 11)`, which is
  :math:`4|P|^2/R^2 > T_{ac}/256` with :math:`T_{ac}` from
  DETECT_THRESHOLD[7:0].
* Matched filter: :math:`\sum |y_s|^2 > (T_{mf}/256)(S_2/E_c) R`, where
  :math:`y_s` are the four segment sums of both antennas, :math:`E_c` is the
  total tap energy and :math:`S_2` the sum of the squared segment energies.
  The left side adds the filter power of the previous instant, per antenna,
  so a noiseless STF reads 1.04 to 1.10 at any start fraction and noise about
  0.16. The previous power is used as it is when :math:`s_R` is unchanged,
  shifted right by 2 when :math:`s_R` rose one step, and dropped otherwise
  and for a window across a gain step.

The 32 taps are taken at whole instants, and the STF's filter power falls
fast with the timing error. With one instant alone a noiseless STF starting
0.55 or 0.60 of an instant after a sample reads 0.58 at its best alignment,
under the reset value of :math:`T_{mf}` (0.625), and such preambles were
never flagged (0.40 to 0.60 on a two-tap channel). With two instants summed
every fraction is flagged in the scan ``model/gen_detector_cases.py
--fraction`` (960 scenes: starts 60, 150 and 300 plus 0.00 to 0.95, 10 to
40 dB, 0 and 36.6 kHz, static and two-tap), against 182 missed before, and
every start estimate lies 0, 1, 16, 17 or 32 instants after the integer
start. The previous power is stored per channel and antenna in 26 bits with
:math:`s_R/2`, and is loaded in the slot of the filter-threshold product, so
the operation list is unchanged.

A judged instant qualifies when the filter metric passes :math:`T_{mf}` and
either the autocorrelation metric passes :math:`T_{ac}`, or all of these
hold:

* the filter metric passes :math:`\frac{9}{8} T_{mf}` (0.703 at the reset
  value) and not :math:`2 T_{mf}`;
* the autocorrelation metric passes AUTOCORR_FLOOR = 64 (0.25);
* no gain step lies in the window (each antenna has the same index at n and
  n-32);
* the filter metric passed :math:`T_{mf}` at the judged instant PAIR_FIRST =
  15 to PAIR_LAST = 17 judged instants earlier.

The second path is there for a stronger packet under another one's STF.
Their lag-16 sums cancel when the offsets differ by about 36.6 kHz
(:math:`16\theta = 0.88\pi`), while the matched filter sees only the aligned
preamble. With A at 15 dB SNR and B 9 dB over A from A's instant 10 at
36.6 kHz, B's aligned instants read 0.43 to 0.46 on the autocorrelation
metric and 0.78 to 0.79 on the filter metric. Sixteen instants before B's
first aligned instant the newer half of the window is B's STF, which passes
the filter, so B is flagged at its start plus 31 (unit case
``stronger_under_stf``).

``python3 model/gen_detector_cases.py --under`` (``model/detector_under.txt``)
sweeps such captures: A at 15 dB SNR, B 9 to 12 dB over A starting 10 to 520
instants into A's STF, offsets 36.6 kHz apart, 1,000 scenes on both channel
types. With B's first sample 0.42 to 0.58 of an instant after a sample, every
B on the static channel is captured within 24 instants of its start, and 58
of 250 on the two-tap channel are captured 32 or more instants late or lost.
With any start fraction the counts are 9 and 52 of 250. On the two-tap
channel the direct path carries 0.8 of the power, and in the scene traced
(B 519 instants into A's STF) the filter does not pass at B's first aligned
instant at all.

The bars keep the filter's second match out when noise lies under the
window's older half. The 32 taps span two STF periods, so when only the
newer 16 samples of the window are STF the filter reads about 2 (about 1.6
with a weaker STF under it), and the lag-16 sum holds only noise products.
A window across a gain step reads up to 2 octaves low, so it qualifies only
on the lag-16 test. The bars cost no multiplier. The filter bars are the
product :math:`T_{mf} R'` plus itself shifted right by 3 and the same
product shifted left by 1. The lag-16 levels are :math:`R'^2 \gg 11`
shifted left by 7 for the floor and by 6 for QUIET_LEVEL.

With the tail of a previous packet under the older half instead, the filter
reads 0.75 to 1.1 and the lag-16 floor can pass by chance. Most of the STF's
energy lies in one sample per period, so the lag-16 sum is then nearly a
single product of that sample with the tail, and no bar on the window tells
it from a match. The last bar does. Every true match follows the window
whose newer half is the STF by 16 instants, and that window passes the
filter. The second match follows a window of the tail and the gap, which
does not. Each channel keeps a 17-bit history of the filter's passes over
its last judged instants, cleared at an unjudged instant, so a refill
leaves no pass in reach, and the instant is paired when any pass lies 15 to
17 judged instants back. A preamble whose first sample lies about half an
instant after a sample passes the filter on two neighbouring instants of
each period, and only the later one may pass the 9/8 bar, so the latest
pass alone would pair only the weaker of the two. The synchronizer takes the octant of
its projection from the flag's P (Synchronizer), so a flag on the second
match could be lost (LANE_ABORT reason 3) or decoded with wrong signs.

The lag-16 path has no such bar, and a window whose lag-16 sum pairs the
STF with the tail can still pass :math:`T_{ac}`. ``python3
model/gen_detector_cases.py --pairs`` runs B at 20 to 26 dB SNR and 0 Hz
after A on the top-level scenes (static and two-tap channels, the channel
closed at A's last sample), 1,000 pairs with B 5 to 40 instants after A and
A at 10 to 30 dB and 1,000 with B 5 to 16 instants after A and A at 15 to
30 dB:

.. list-table::
   :header-rows: 1

   * - Pairs
     - B flagged 15 or 16 instants early
     - P of such a flag more than 45 degrees off
   * - 5 to 40 instants, A at 10 to 30 dB
     - 6 of 1,000
     - 1
   * - 5 to 16 instants, A at 15 to 30 dB
     - 14 of 1,000
     - 0

Without the last bar the same sweep gave 14 and 33 early flags, 7 and 14
of them with a P more than 45 degrees off. An early flag whose lag-16 sum
holds the product of the STF's first two peaks has a P within a few
degrees of the right angle, and the timing burst covers its start. The
remaining flag with a wrong P came on the lag-16 path.

A clean preamble qualifies from about 4 dB SNR, where the lag-16 test alone
passes from about 7 dB. In a scan of the simple scenes of
``model/gen_detector_cases.py`` (8 seeds at 0 and 36.6 kHz), preambles at 4,
5 and 6 dB were flagged at their start plus 31 in 4, 6 and 7 of 8 scenes,
against 2, 2 and 3 with the lag-16 test alone. This scan has not been
repeated since the filter path's last bar came in.

These metrics say how clean a preamble is, not how strong. On an open
channel a preamble must also be stronger than the current packet by the
capture margin. Strength is taken from the matched filter, per antenna with
that antenna's own gain index, and the larger value over the two antennas is
used:
:math:`S = \max_a (\log_2 E_a + s_R + 2 g_a)`, in log2 of power, Q8.8.
:math:`E_a` is antenna a's part of the filter power (its squared normalized
segment sums, 27 bits), and :math:`g_a` is the smaller gain index of that
antenna at instants n and n-32, so a gain step inside the window
underestimates the strength and never overestimates it. The log2 is
piecewise linear (exponent and the 8 bits after the leading one), and one
log2 serves both antennas a cycle apart. Strength is used only at qualified
instants, which lie within a sample of the filter's alignment, so
:math:`E_a` measures the aligned preamble and not the whole window. Under
another STF at a delay that is a multiple of 16 instants and at the same
offset, the aligned window holds both, and the strength reads their coherent
sum.

With indices that differ between the antennas each antenna is scaled by its
own index. A rule that summed both antennas under the larger index read
indices 0 and 2 at equal digital levels 0.91 octave high and 0 and 3 at
equal air power up to 5 octaves high.

The current packet's reference is its running peak strength over the
instants that qualified since its flag, frozen when the packet is 640 instants
old (its LTF), so a packet never beats its own ramp. Only qualified instants
count, because a stronger packet's mixed ramp would otherwise raise the
reference and never beat it by the margin.

A flag whose window lies across a gain step loads the reference from the
strength with the larger gain index of each antenna instead. With the
smaller index such a window reads up to 2 octaves low per index, and the
packet's own instants after the step would beat it by the capture margin.
The larger index never reads low, and the first later qualified instant
without a step replaces the value, so the reference is not left high. We
swept one packet at 20, 22 and 25 dB SNR on a flat channel at 0 and 20 kHz
(4 seeds) with the gain index rising 3 to 29 instants after its first STF
sample, 648 packets per setting. The packet was restarted by its own later
instants in these numbers of packets:

.. list-table::
   :header-rows: 1

   * - Step, CAPTURE_MARGIN
     - Without this rule
     - With it
   * - one index, 0x200
     - 30
     - 0
   * - one index, 0x120
     - 61
     - 0
   * - two indices, 0x120
     - 30
     - 0

The unit case ``step_in_preamble`` has a step of one index 16 instants into
the preamble.

The flag carries the channel, the estimated start n-31, P scaled to 16 bits
and the strength. A lane holds two flags and stops deciding while both are
waiting. The lane counts each channel's flags in step with the restart
controller (both start at 0 and count one per accepted flag), so an abort
clears its tracking only when its epoch matches that count.

A tracked packet can stop being open while its STF is still on air: a lane
reset or a lost round aborts it while the lane still judges the instant in
progress, and a flag on a disabled channel is dropped, so the channel never
opens. If the packet is younger than FREEZE_AGE (640 instants) at the
channel's first decision after its abort, or when the lane finds its
channel not open once the flag has settled, the channel is held as after a
refill (below), with the packet's reference as hold reference. The rest of
the STF is then not flagged again, and a packet that beats it by the
capture margin still is. An older packet leaves its channel idle.

A refill of the sums leaves the lane blind to what came before it, so a
preamble already on air looks like one that starts a few instants after the
refill. Flagged from the rest of its STF, it would carry a start estimate
hundreds of instants late, and the synchronizer's timing burst would miss
the STF boundary. Each channel therefore goes through these checks after
every refill:

* At its first judged instant, a window that passes the lag-16 test at the
  stricter level HOLD_STRONG holds the channel. The steady STF reads 240 or
  more from 15 dB SNR up, while a preamble that began at most 21 instants
  earlier reads 230 or less, because the older part of its window is still
  noise.
* Otherwise the channel is watched for HOLD_WATCH judged instants, and the
  hold reference keeps the lowest window energy judged since the refill. A
  match in that time is a new preamble if its window energy lies more than
  HOLD_RISE_HIGH over that lowest one, or more than HOLD_RISE_FIRST over it
  when the filter did not pass :math:`T_{mf}` 15 to 17 judged instants
  before the match (the last bar of the filter path, which the metrics pass
  to the decision as ``judge_paired``). A match that passes the lag-16 test
  is also new if fewer than HOLD_STEADY judged instants in a row ending with
  it passed HOLD_STRONG and it ends a ramp: a lag-16 run of at least
  HOLD_RAMP judged instants ending with the match, with its window energy
  more than HOLD_RISE over the lowest one. After a quiet first window a
  window energy more than HOLD_RISE_FIRST over the lowest one also counts,
  and so does a run of HOLD_RAMP with the lowest one more than HOLD_DIP
  under the first window's and the match's energies taken together (its
  fall from the first window plus the match's rise). After a judged window
  across a gain step the strong run may be of any length, because the step
  spoils the first match of a new preamble (the quiet window rule below
  applies there). Any other match holds the channel.
* A preamble that starts after the refill raises the window energy from
  noise, or from the partial STF in the first judged windows, and its ramp
  reads strong only a few instants before its first match. Most of the STF's
  energy lies in one sample per period, so a preamble that starts 10 to 16
  instants after the refill already holds two of these peaks in its first
  judged window. Its energy then rises little, but it still rises as the
  last samples from before the preamble leave the window, and its lag-16
  run covers its ramp. The STF on air keeps its energy, apart from an echo
  inside the sign-change dip, where the direct path is negated and the echo
  not yet. That changes the window energy by up to about 0.3 octave, so the
  lowest energy of a watch that begins in the dip can lie under the STF's
  own. The STF on air was in the first judged window already, so after the
  dip its first match comes either after a short lag-16 run, where the
  energy may have risen a little over the lowest window, or after a long
  run that is not yet strong, with the energy level. A preamble that starts
  just after another packet's tail has its ramp shortened by that tail in the
  first judged windows, but still reaches HOLD_RAMP. So after a short strong
  run a match needs both a run of HOLD_RAMP and a rise over HOLD_RISE, and
  only a rise over HOLD_RISE_HIGH counts alone, or one over HOLD_RISE_FIRST
  at a match that is not paired (below). The window energy also steps up
  by up to about 0.35 octave where the LTF follows the STF, which
  HOLD_RISE_HIGH clears.
* The window energy of the first judged instant is kept, with whether that
  window was quiet. A preamble that starts after the refill and leaves its
  first judged window quiet has at most one STF peak in it, so its energy
  rises by about an octave by its first match. A first window in the
  sign-change dip reads quiet too, and on a channel with an echo the STF
  after the dip can rise a little over the lowest window after a short
  strong run, or pass the lag-16 test several times before it reads strong,
  while its window energy stays level. A preamble that starts in the last
  instants of another packet also follows a quiet first window, that
  packet's tail. As the tail leaves the window and the preamble's STF fills
  it, the energy dips between the first window and the match, and where the
  tail was only a few dB stronger the match rises little over the lowest
  window. So after a quiet first window a short strong run counts with a
  rise over HOLD_RISE_FIRST, or with a lag-16 run of HOLD_RAMP and either a
  rise over HOLD_RISE or a dip over HOLD_DIP.
* After a quiet first window, any match is new once the lowest window
  energy of the watch lies more than HOLD_FALL under the first one, because
  what was on air at the refill has then ended. This is the tail of another
  packet under the first judged windows. The windows fall through the gap
  to the next preamble's own level, so that preamble's first match shows no
  rise. The STF on air changes its window energy by less, even in the dip.
* On a two-tap channel the echo makes the ramp of a preamble that starts 12
  to 16 instants after the refill read strong for HOLD_STEADY instants
  before its first match, as the STF on air does after the dip, and its rise
  stays under HOLD_RISE_HIGH. The filter pass 16 instants before the match
  tells the two apart. The preamble's own pass came before the first judged
  instant, and the history of the last bar is cleared at a refill, so its
  first match is not paired. A match of the STF on air that is not paired
  after a long strong run rises far less than such a preamble, and
  HOLD_RISE_FIRST lies between the two.
* A gain step in the window, and on an open channel the dip of a weaker
  packet's STF under the held one, also break the run inside an STF that is
  already on air. So after a judged window across a gain step that reads
  over QUIET_LEVEL, and on every open channel, a match counts as new only if
  a quiet window was judged since the refill. A window is quiet when it reads
  under QUIET_LEVEL, or under AUTOCORR_FLOOR with no gain step. The ramp of a
  new preamble starts from such a window, while a step of two indices inside
  an STF reads about 0.2.
* A held channel flags no instant of the window that it holds. The hold ends
  once the lag-16 test has failed on HOLD_QUIET judged instants in a row. A
  tone keeps that test passing, so a hold that lasts HOLD_LIMIT judged
  instants is taken to be a tone's. A weaker preamble's STF can be on air
  under it, so the channel is not released. It is watched again for
  HOLD_WATCH judged instants with the quiet bit cleared, and a match ends the
  hold only after a quiet window, as on an open channel, and a lag-16 run of
  HOLD_RUN. The hold reference is kept through this watch, so a packet that
  beats it by the capture margin is still flagged, and the limit counts anew
  from the watch.

In these rules the lag-16 test is the autocorrelation metric against
:math:`T_{ac}` alone, without the filter path. A match on the filter path
alone cannot come in the first 15 judged instants of a watch, because the
history of its last bar is cleared at the refill. For the same reason
no match in those instants is paired. A match on the filter path alone is
always paired, so HOLD_RISE_FIRST acts on the lag-16 path only.

The margins in the table are the extremes at the first match of every watch
in ``python3 model/gen_detector_cases.py --refill`` (below), which prints
them per kind of match. They hold on the static and the two-tap channel of that
sweep (an echo 5 samples late at 0.2 of the power). With echoes 8 to 32
samples late, which the cyclic prefix admits, the STF on air crosses them
and can be flagged again after a refill (design review R15-1).

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Reason
   * - HOLD_STRONG
     - 228 (:math:`4|P|^2/R^2 > 0.89`)
     - between the ramp of a new preamble and the steady STF
   * - HOLD_RISE
     - 12 (0.05 octave)
     - over the rise of the STF on air after a short strong run and a lag-16
       run of HOLD_RAMP (at most 6), under that of a new preamble
       there (21 or more)
   * - HOLD_RISE_HIGH
     - 128 (0.5 octave)
     - over the rise of the STF on air after a long strong run (at most 64)
       and the step where the LTF follows the STF, under that of a new
       preamble whose match is paired after a long strong run (141 or more)
   * - HOLD_RISE_FIRST
     - 44 (0.17 octave)
     - over the rise of the STF on air at a match that is not paired after
       a long strong run (at most 33) and after a quiet first window and a
       short strong run (at most 36), under that of a new preamble there (52
       or more) and after a quiet first window (106 or more)
   * - HOLD_STEADY
     - 11
     - over the strong run at the first match of most new preambles (14,537
       of 18,696 in the measurement below); after a longer one only a rise
       makes a match new
   * - HOLD_RAMP
     - 4
     - over the lag-16 run of the STF on air whose energy has risen over
       HOLD_RISE after a short strong run (at most 3)
   * - HOLD_DIP
     - 32 (0.125 octave)
     - over the fall plus rise of the STF on air after a quiet first window,
       a short strong run and a run of HOLD_RAMP (at most 25)
   * - HOLD_FALL
     - 80 (0.31 octave)
     - over the fall of the lowest window under a quiet first window while
       the STF is on air (at most 72)
   * - HOLD_RUN
     - 8
     - the run after the hold limit
   * - HOLD_WATCH
     - 48
     - three times the longest failed run inside an STF (15 instants), so
       that a refill into the dip is still watched when the dip ends
   * - HOLD_QUIET
     - 80
     - five times that run, which leaves room for longer dips on channels
       with echoes
   * - HOLD_LIMIT
     - 720
     - the STF (640) and HOLD_QUIET, so the hold of an STF alone always ends
       by HOLD_QUIET first
   * - QUIET_LEVEL
     - 32 (:math:`4|P|^2/R^2 < 0.125`)
     - under a gain step of two indices inside an STF (about 0.2)

A packet that starts while its channel is held is still flagged if it is
stronger than the held window by the capture margin. When the channel enters
the hold, the hold reference is loaded from the window's energy,
:math:`H = \log_2 R' + s_R + 2\hat g + W`, with :math:`\hat g` the largest
gain index of both antennas at instants n and n-32. An 11-bit log2 of
:math:`R'` serves it. The energy does not depend on the filter's alignment,
so it is valid at every instant, and a tone that holds the channel sets it
too. W = 0x906 (9.02 octaves, Q8.8) is :math:`\log_2(S_2/(E_c 4^k))` less
one octave, computed from the taps in ``umbriel_lane_pkg`` (k = 2 is the
fixed segment shift). It puts H on the scale of one antenna's strength for a
clean STF on two equal antennas, so a held STF reads at most about 1.1
octaves over it (all power on one antenna). Every later qualified instant of
the hold whose strength, taken with the larger gain index, is over H raises
it. A qualified held instant whose strength exceeds H by CAPTURE_MARGIN
belongs to a packet that started after the refill. It is flagged as without
the hold, as a DETECT on an idle channel and as a capture on an open one
(where it must also beat the packet's reference), and the flag ends the
hold. Held instants never raise an open packet's reference. The larger gain
index is used because a window across a step of two indices reads 4 octaves
low with the smaller one, and the held STF would then beat its own reference
once the step has left the window.

The cost is that a preamble starting within D instants after a refill is
lost, and so is one that starts while its channel is held and does not beat
the hold reference by the capture margin. The measurement below
(``python3 model/gen_detector_cases.py --hold``, top-level scenes with AGC,
static and two-tap channels, offsets 0, 15.6 and 36.6 kHz, 160 refill
positions in the STF per channel type) gives:

.. list-table::
   :header-rows: 1

   * - SNR
     - D (instants)
     - Refills in the STF flagged late, static / two-tap
   * - 6 dB
     - 16 at 0 Hz (6 at 36.6 kHz, 10 at 15.6 kHz)
     - 22 / 17
   * - 8 dB
     - 11 at 15.6 kHz (9 at 0 Hz, 3 at 36.6 kHz)
     - 4 / 2
   * - 10 dB
     - 11 (4 at 15.6 kHz)
     - 1 / 1
   * - 12 dB
     - 10 at 36.6 kHz (9 at 0 Hz, 7 at 15.6 kHz)
     - 0 / 0
   * - 15 dB
     - 11 at 0 Hz (10 at 36.6 kHz, 5 at 15.6 kHz)
     - 0 / 0
   * - 20 dB
     - 11 (10 at 15.6 kHz)
     - 0 / 0
   * - 25 dB
     - 11 at 36.6 kHz (10 at 0 and 15.6 kHz)
     - 0 / 0
   * - 40 dB
     - 16
     - 0 / 0

At 40 dB the AGC steps the gain right after the preamble's start, so a
preamble whose ramp is first judged across that step is held unless a quiet
window was judged before it. The hold ends at most 79 instants after the end
of the STF. Below 12 dB the steady STF reads under HOLD_STRONG and its
lag-16 test flickers, so the rise and run rules alone separate a refill in
mid-STF from a new preamble, and they fail in up to 22 of the 160
positions.

These figures hold at the reset value of DETECT_THRESHOLD (autocorrelation
0xB0). With ``--autocorr 0xC0`` the figures from 10 dB up are the same, and
D is 12 at 8 dB and 16 at 6 dB, with 25 / 20 refills flagged late at 6 dB.
At 0xA0 the figures from 8 dB up are the same, and at 6 dB D is 10 with
22 / 16 refills flagged late. At 0x80 they are the same from 10 dB up, with
4 / 3 refills flagged late at 8 dB, and at 6 dB D is 10 with 25 / 20. At
0xE0 D is 16 from 6 to 12 dB, the figures from 15 dB up are the same, and
129 / 129, 129 / 89 and 0 / 1 refills are flagged late at 6, 8 and 10 dB.
No refill is flagged late from 12 dB up at any of these thresholds. The
interface gives the range.

Preambles that start between two samples, and refills around the
sign-change dip, are measured with ``python3 model/gen_detector_cases.py
--refill`` on the scenes of the hold measurement at 15, 20 and 25 dB, at 0,
20, 26.7, 29.5 and 36.6 kHz, with the first STF sample 0 to 0.95 of an
instant after a sample in steps of 0.05. Each of the 300 settings draws its
own channel taps and phases, and the ring holds the words before the
refill, as the lane's ring does. Every one of 15,600 preambles per channel
type that start 12 to 63 instants after a refill gives the flags of a run
without the refill, and none of 42,000 refills 500 to 639 instants into
the STF per channel type is flagged late.

A lost round, a lane reset or a core reset also drops the instants that the
lane did not take, so after the refill the ring's older words meet the STF
some instants further on. ``python3 model/gen_detector_cases.py
--dropped`` refills single-channel scenes at -38 to -12 dBFS, 15 to 26 dB
SNR, offsets within 36.6 kHz and any start fraction, 500 to 639 instants
into the STF, with 0, 1 or 3 instants dropped at the refill.
None of 50,400 refills (25,200 per channel type, 8,400 at each number of
instants dropped) is flagged late.

A refill in the last instants of another packet is measured with ``python3
model/gen_detector_cases.py --tails`` (``model/detector_tails.txt``): a
packet A at 15 to 30 dB ends 1 to 19 instants before a preamble B at 20 to
26 dB, and the sums are refilled 20 instants before B, at -44 dBFS noise,
start fractions 0 to 0.75, offsets 0, 20 and 29.5 kHz either way, on both
channel types. B is lost, or flagged more than 24 instants off its start,
in 11 of 3,000 scenes, all with A 0 to 6 dB over B and ending 1 to 5
instants before it, 10 of them on the two-tap channel. B's first match then
meets none of the rules above, and the channel stays held.

``python3 model/gen_detector_cases.py --close`` takes the same geometry
with A only 0.5 to 4 dB over B, whose first STF sample lies on an instant,
A ending 1 to 11 instants before B and the sums refilled 17 to 30 instants
before B, at -44 or -57 dBFS noise. B is lost in 53 of 1,500 scenes (13
static, 40 two-tap): 11 of 443 with A 0.5 to 1.5 dB over B, 21 of 402 at
1.5 to 2.5 dB, 16 of 425 at 2.5 to 3.5 dB and 5 of 230 at 3.5 to 4 dB.

On an open channel a refill inside the STF of a stronger packet that started
while the lane was stopped is held and not flagged late, as the quiet window
rule requires (unit case ``lane_stop``). Such a B is lost, since its start
is gone.

A tone changes these figures. With a DC tone at -20 dBFS holding the channel
from a lane reset, a preamble 5 dB over the tone from 300 or 600 is either
flagged at its start plus 31 or lost (3 of 6 runs lost). Before the watch
after HOLD_LIMIT was added, the lost half was flagged when the limit ended
the hold, with its start 144 or 448 instants late. Preambles 9 and 12 dB
over a tone at 0, 41.7 or 50 kHz that start from 700 to 814, around the
limit, are flagged at their start plus 31 (120 runs each). At 6 dB over the
tone 3 of 120 are lost and 3 are flagged 80 or 128 instants late, against 2
late before. With no refill after the first, a preamble 3 dB over a tone at
0, 41.7, 50 or 83.3 kHz is flagged late by 48 to 576 instants in 17 of 32
channels, on time in 1 and lost in 14. At 6 dB over it 2 of 32 are late
(48 instants) and 2 lost, and at 9 and 12 dB all 32 are on time. These runs
use the simple scenes of ``model/gen_detector_cases.py``, and they have not
been repeated since the filter path's last bar and the present watch rules
came in. The unit cases ``hold_tone``, ``hold_limit_stf`` and
``tone_margin`` give the same flags under the present rules as under the
earlier ones. The interface states the resulting start accuracy.

In the unit cases ``hold_capture_idle`` and ``hold_capture_open`` a packet
10 dB over the held one is flagged at its start plus 31, both inside the
held STF and in the quiet wait after it. In ``hold_gain_step`` the first
judged window after a lane reset lies across a gain step of two indices in a
held STF, and the STF is not flagged again. In ``step_refill`` the first
judged windows lie across a step of one and two indices at 30 dB SNR, and
the STF is not flagged from the rest. In ``hold_tone`` a preamble 10 dB over
a held 50 kHz tone is flagged at its start plus 31, and one 3 dB over a held
DC tone is flagged once the hold limit has passed. In ``refill_dip_echo`` a
lane reset falls 550 instants into an STF on a two-tap channel at 20 and
26.7 kHz, with the first judged windows in the sign-change dip, and the STF
is not flagged again. In ``second_match`` a packet starts 6 and 11 instants
after another packet's end and is flagged at its start plus 31. In
``refill_two_tap`` preambles on a two-tap channel of the top-level scenes
start 12 (25 dB SNR, 36.6 kHz) and 15 (20 dB, 0 Hz) instants after a
resume, their ramps read strong for HOLD_STEADY instants before the first
match, and each is flagged at its start plus 31. In ``refill_after_tail`` the
round is lost 5 instants before a packet at 28 dB ends, and a preamble at
20 dB starts 0.51 of an instant after the instant 20 after that round, at
29.5 kHz either way. The packet's tail under the older half of the window
lets the filter path alone pass 4 and 5 instants after the first judged
window, with no filter pass judged 16 instants before, so neither match
qualifies, and the preamble is flagged at its start plus 31.

Lane tiles
^^^^^^^^^^

At six lanes the block is built in two levels. Each ring, its detector lane
and its sample fetch form the tile ``umbriel_lane_tile``, which is hardened
once and placed per lane. The two-lane block instantiates the same tile, and
``LANES`` takes its default from the ``UMBRIEL_LANES`` macro (2 unless
defined), so both configurations read one RTL. The tile has no parameter.
Its lane is the ``lane_id`` input, tied at the top, and the lane and the
fetch build every channel number from it.

Every tile output leaves a register, and the tile registers its ring
writes, instant, configuration, channel state and the merge's seek and grant
at its pins. The lane, the ring and the fetch therefore see the round
assembler one cycle later than the top, but consistently, so ages and ring
addresses do not change. The abort and the replay loads are not registered
in the tile, which keeps the one-cycle abort and the 8-cycle replay bound of
the plan. The samples leave through an output stage of two entries that an
abort empties in its own cycle, and the fetch's burst request stays up until
that stage is empty. The interface specification lists the pins and the
added cycles.

The tile's unit bench (``tests/unit/run_lane_tile.sh``) runs lanes 0 and 5
on the detector cases ``capture`` and ``reset_old_ring`` and checks each
registered pin's latency, the abort and replay paths and the output stage.
The top checks, in every run of the block's testbench, that an abort clears
every tile's tracked packet and output stage in the cycle after the abort
register, and that a flag's first replay read follows its offer within 8
cycles. At six lanes the last of six flags offered together waits 5 cycles
at the restart controller's round-robin, so its read comes at cycle 7.

Restart controller
~~~~~~~~~~~~~~~~~~

Each channel has a state (idle, open, ended) and a 3-bit packet epoch. A
flag on an idle or ended channel opens a new epoch with no abort, so an ended
packet's last symbols still drain. A capture flag on an open channel
broadcasts ``abort(channel, epoch)``, which flushes only that epoch's work.
Either way the controller loads the channel's replay pointer, sends an event
and hands the new epoch's stream start to the synchronizer. The replay
pointer and its valid bit are flops, and the pointer is forwarded straight
into the ring request, so the first replay read follows the flag within 8
cycles when the ring is free. The synchronizer clears the channel's stream
state when it takes the start (see Synchronizer). State held in SRAM counts
as reset while its valid bit is clear, and is rewritten before use.

Events wait in a queue of one entry per channel. A taken flag pushes exactly
one event and no other event is pushed in that cycle, so a flag is taken
while one entry is free. With the event stream stalled, a flag on every
channel is still taken at once, and only a flag that finds the queue full
waits. The interface gives the operating range.

The controller makes one state change a cycle, in this order: a flag, a lane
abort, a fetch drop, a packet-end command, an ENDED at the symbol count or
limit. A flag offered while an entry is free therefore never waits for
anything but other flags, and six flags offered together at six lanes are
taken in cycles 0 to 5 even with fetch drops and packet ends waiting, so the
last one's first replay read comes at cycle 7. The changes behind them wait
one cycle for every flag taken first. A channel flags at most once an
instant, so flags hold a fetch drop back by at most 12 cycles at six lanes,
which only keeps the fetch and the synchronizer on the dropped burst for
those cycles.

The abort is registered once in the controller and copied into one register
per region (lanes, synchronizer and FFT, estimator and FEC), so it reaches
every unit's per-channel state in the following cycle through a channel
compare and the flush gating. The lanes' copy drives every lane tile
directly, both the lane and the fetch. The tiles stand on both sides of the
channel that holds the controller, so one copy is planned to reach all six
within the tiles' 2.5 ns input budget, and no copy per tile row is added.
The top's flat timing has to confirm it.

A packet ends when the MAC gives its data symbol count (PACKET_END) and that
many symbols have been issued, on RELEASE, or at SYMBOL_LIMIT.

The stream start of a new epoch waits in the controller, one per channel,
until the synchronizer takes it, and the synchronizer holds a start while it
finishes a burst of that channel. Only the register that offers a start to
the synchronizer is shared, so a start held for its channel delays the
starts of other channels behind it by at most that one burst. Their timing
bursts, ready 632 instants after their flags, do not notice. Flags and
replay loads never wait for the start handover. An abort of an epoch whose
start is offered but not yet taken withdraws that start, so an aborted epoch
never opens a stream, and the next epoch's start follows.

The controller keeps two epoch values per channel: the count of flags taken,
which the lanes follow, and the epoch of the channel's current packet. A
flag that is taken and dropped (held across a lane reset or a lost round, or
on a disabled channel) advances the count only. Aborts, events, packet-end
commands and symbol counts use the packet's own epoch, so a lane abort after
a dropped capture still flushes the open packet, and a disabled channel's
open packet still ends by its count. The next packet's epoch then skips the
dropped one. A lane whose count has moved past the packet's epoch no longer
matches its aborts, and drops its tracking when ``chan_open`` falls instead.

A window of an ended epoch can still go stale in the fetch after the channel
has opened one or more later epochs. A fetch drop for an epoch other than
the channel's current one therefore broadcasts ``abort(channel, that
epoch)``, sends LANE_ABORT reason 3 with it, and leaves the current packet
as it is. Without the abort the fetch would keep the burst token in its hold
state and the synchronizer would wait for the rest of the burst, which stops
every stream. An abort that meets no state of that epoch is harmless, and
3-bit epochs cannot alias, because at most about four flags of one channel
fit in the time a window can wait before it goes stale. A drop of the
current epoch aborts it as before, unless the channel is already idle.

Each channel keeps its own fetch drop until the controller serves it, one a
cycle from the lowest channel up. Release 1.1 kept one drop for the whole
block and lost a drop that arrived in the same cycle as another or while
another waited, which left that channel open with its stream stopped. The
tile's added cycles moved two rings' drops of the ``fec_stall`` run onto
consecutive cycles, and the restart controller's unit bench now has both
cases.

Synchronizer
~~~~~~~~~~~~

The synchronizer asks the sample fetch for bursts of one stream: a 208-instant
timing burst from the flag's start plus 456 instants, and then one
128-instant window per symbol. The fetch of the channel's ring sends a burst
only once all of it has been written, never interleaved with another burst
(gaps are allowed, because the detector lane has the ring first). It places
the 8-bit instant of a request against the channel's previous burst: the
first burst after a replay starts 256 to 511 instants after the replay
pointer, and each later one within -112 to +143 instants of the previous
burst's last instant. The fetch also makes the first replay read, at the
flag's start instant, the cycle after the restart controller loads the
pointer, ahead of any burst, which meets the 8-cycle bound.

The round being written can overwrite the instant 255 behind the writer at
any time. The fetch therefore starts no burst more than 252 instants behind
the writer, and drops a running burst whose next read would fall further
back, so every granted read stays within 254. A dropped burst is reported,
and its stream is aborted with LANE_ABORT reason 3. A burst is ready once its
last instant is written (207 instants after the first for a timing burst),
so a timing burst must start within 45 instants of being ready and is
dropped at 253 behind. A data window is 80 instants shorter and can wait
that much longer. An engine makes two multiplier passes over each sample
(the first 16 of a timing burst need one), so it takes a window in at least
256 cycles and a timing burst in at least 400. The reads are slower: at the
ring's 28 free cycles an instant a window takes at least 4.6 instants (439
cycles) and a timing burst 7.4 (713 cycles). Under FEC back-pressure a
window can stay in progress up to the tolerated stall, which the interface
gives.


Per stream the synchronizer places the FFT windows from the boundary between
the STF and the LTF (boundary detection, as in "A Synchronization Method for
Crystal-Less OFDM-Based Wireless Body Area Network Applications", section
III), with a fixed advance of WINDOW_ADVANCE instants into the cyclic prefix.
The boundary is found from the lag-16 products of the timing burst, summed
over both antennas and projected onto the expected rotation (the nearest
eighth of a turn to 16 times the NCO step). Each product is quantized to
-7 to 7 against the mean level of products 16 to 31, and every candidate t
from 48 to 144 is scored as
:math:`\sum q[t-16,t) - \sum q[t,t+16) + \sum q[t+16,t+64)`, which is
largest where the negated last 64 STF samples start. The first maximum
places the sign flip, and the first LTF window starts 128 instants later,
less WINDOW_ADVANCE. The burst covers a flag start from 24 instants early to
72 late. The quantizer scales each burst so that the STF plateau reads 1 to 2,
so a clean flip scores about 50 to 80 (560 is only the saturation limit).

A burst that holds no STF-LTF boundary still has a best candidate: noise after
a false flag, or the LTF and data after a flag that came more than 72 instants
late (a refill in the STF below 15 dB, see Detector lanes). The score alone
does not tell these apart, because noise and data score up to 101 while a
flat-faded packet from 4 dB up scores as little as 12. We therefore also check
the coherence of the lag-16 products. Each product is rounded at the 6-bit
drop, as for the plateau sum below, because truncation gives small noise
products a common offset that reads as coherent. Over the products from 16 to
the last one before the LTF at the best candidate, the magnitude of their sum
(\|re\| + \|im\|) must be at least a quarter of the sum of their magnitudes. A
burst whose best score is under 16, or whose products are less coherent, ends
its stream. The synchronizer sends a seek with no samples, which the fetch
reports as a lost window, so the packet is aborted with LANE_ABORT reason 3
before any symbol.

``model/sync_timing_sweep.py`` runs 3,200 packets from 0 to 20 dB SNR on
two-tap and flat-fading channels, with and without a gain step. From 4 dB up
no window is late or early. Below 4 dB, on flat fading, 7 of 400 windows are
early and 15 packets are lost to the boundary check, and no window is late. Of
the 18 packets the check loses in all, 3 are from 4 dB up (flat fading), and
none of the 18 passes the lane's autocorrelation test at the reset
DETECT_THRESHOLD anywhere in its STF. The sweep does not model the lanes'
filter path, through which a clean preamble can qualify from about 4 dB, so it
has not been checked whether any of the 18 could be flagged. At 0 and 2 dB the
check also removes 4 of the 11 early windows and both late ones that the
search placed without it. Of bursts without a boundary it passes 5 of 100 of
noise alone at -45 dBFS, none at -35 dBFS and 1 at -25 dBFS, 4 of 100 flagged
73 to 149 instants late and none of 200 flagged 150 to 1,099 late.

The flag's P sets the NCO step for the timing burst and the octant of the
projection. The fractional frequency offset from LTF1 on is the angle of the
sum of the timing burst's lag-16 products over both antennas, from product 16
to the last one before the found boundary, with the 16 products across the
sign flip included negated. The products enter the sum rounded at the 6-bit
drop, and this sum is the same one that the coherence check takes. Truncation
would give both parts of every product a common offset of half an LSB. Below
about -40 dBFS a product holds only a few LSB after the drop, so that offset
would turn the sum's angle and leave LTF2 turned against LTF1, and the
residual would then hold the wanted signal. The sum is shifted right until
both parts fit in 16 bits and goes through the shared CORDIC. At 10 dB SNR the
flag's single P was found 0.14 rad per 16 samples off, which turns LTF2 1.1
rad against LTF1 and collapses the channel estimate. The burst's sum removes
that. There is no second search on the LTF itself, because a direct
correlation with the known LTF fails under a residual offset of 8 tones, and
the lag-128 autocorrelation would need a 128-deep delay line.

A per-stream NCO and derotator feed FFT buffer 0. The lag-16 angle is
unambiguous only within 1.333 MHz / 32 = 41.7 kHz (4 tones), so what remains
after it is a multiple of 8 tones. The integer frequency offset, found after
the FFT over IFO_RANGE (reset value 8 tones), is added to the NCO for the
data symbols. The combiner returns a timing correction, and the window moves
by one instant whenever the accumulated drift passes half a sample.
This tracking covers the sampling clock offset that the interface allows.
The floating-point window-tracking sweep (``model/sweeps.txt``, DR-4) holds
the window within 0.63 samples at +40 and -40 ppm over 1,360 data symbols,
and the block testbench's ``drift`` case decodes 3-symbol packets at +2000
and -2000 ppm. No run covers a long packet beyond 40 ppm.
Per-stream state lives in the 64-word stream-state SRAM and is loaded and
written back around each burst of one stream's samples.

A flag on an ended channel opens the next epoch while the ended epoch may
still have a data window in the synchronizer (a packet that ends at once on
RELEASE or on a PACKET_END at its issued count, with the FEC output stalled).
The synchronizer therefore takes a stream start for a channel only while no
engine is inside a burst of that channel (LOAD to WRITE_BACK), so a
window that has begun is completed and written back before the new epoch
clears the channel's valid bit, epoch and pending corrections. A start taken
inside the burst would cut it, and the beats already queued would reach the
FFT as a frame without its last beat, which the FFT would complete with the
new epoch's LTF1. The new epoch first needs its stream state at its init
write, and its timing burst is ready 663 instants after its flag start, so
the wait costs nothing. An abort still cuts its own epoch's burst at once,
and the FFT drops that epoch's frames by their header.

The flag's replay reaches the fetch in the cycle after the flag, while a
burst of the ended epoch may still be queued or running there. A queued
burst of the channel is dropped at the replay, and the synchronizer never
began it, because it begins a burst only on its first sample. A running
burst is completed with its own placement, and the replay marks it so that
it sets no reference for the next burst.

Timing corrections carry no epoch. Corrections of the ended epoch that
arrive after the new epoch's start was taken are added to the new epoch's
drift. Under an FEC stall at least four can arrive (three symbols queued in
FFT buffer 1 and the window completed after the end), and the window past
the packet's count may give a random one. Each correction is at most half an
instant, so four or five can move the new epoch's first data window by about
2 instants, less than the reset WINDOW_ADVANCE. This case was not run.
Dropping corrections that arrive before a stream's first data window would
remove it and is left open.

Burst engines
^^^^^^^^^^^^^

The synchronizer has ENGINES = ceil(``CHANNELS`` / 6) burst engines, each
with a sample port of its own at the merge: one at four and six channels,
two from eight to twelve, and three at fourteen and sixteen (not run).
Engine 0 takes every kind of burst, and it alone derotates and sends frames
to the FFT. The other engines take timing bursts only. Each has its own
lag-16 multiplier (three real multipliers, as in engine 0), 16-sample delay
line and timing search, and shares with engine 0 the CORDIC, the
stream-state memory, the seek register and the per-stream flops. A timing
engine reads the stream's state word, runs the burst and writes back the
NCO step from the plateau's angle and the first LTF window, with the same
arithmetic as engine 0 and the model.

* A port's head sample starts a burst when it is the instant that its open
  stream waits for, in the stream's epoch. Idle timing engines take such
  heads of streams that wait for their timing burst first, in engine order.
  Engine 0 then takes a timing burst before a window, because a window may
  wait 80 instants longer, and otherwise goes round the ports. An engine
  keeps its port until it has taken the burst's last sample.
* A head that starts no burst is dropped while no engine reads its port.
* Engine 0 has the stream-state memory whenever it needs it. A timing
  engine uses a cycle that engine 0 leaves, but never the one after engine
  0's read, because engine 0 uses that word a cycle after it arrives. A
  two-cycle tag sends read data to the engine that asked. A write-back takes
  the memory's cycle even when nothing is written (a burst without a
  boundary), so at most one engine finishes a burst in a cycle, and the
  wrapper asserts that no two requests meet.
* Timing engines have the CORDIC first. A run belongs to the engine that
  started it, and the next starts in the cycle after its done at the
  earliest, because engine 0 writes a new stream's step one cycle after done.
* A stream start waits while any engine is inside a burst of its channel.
* Each port queues QUEUE_DEPTH samples: 2 up to four channels, as the skid
  buffer of release 1.1, and 8 above. A queued sample keeps channel, epoch,
  instant and I and Q of both antennas (63 bits), since the gain indexes and
  tags of the lane words are not used.

Sample merge
^^^^^^^^^^^^

The merge sends each seek to the fetch of the channel's ring and passes
samples through one register per port. A port holds at most one ring and a
ring is on at most one port. A free port takes the next requesting ring in
round-robin order, one ring a cycle, lowest free port first. The grant
follows the holder's ``run_request``, and the port lets the ring go only
after QUIET_CYCLES (8) cycles in a row in which the ring shows neither a
request nor a sample. A ring that asks again within that time keeps its
port, so a fetch that took a grant still on its way is served by the port
that granted it, and a fetch with both channels ready takes two bursts in a
row.

The fetch sits behind the lane tile's boundary, which registers these
signals. The merge holds for the latencies below, which cover the tile's
(one cycle on request and grant, a register and a two-entry skid buffer on
the samples) with room to spare.

.. list-table::
   :header-rows: 1

   * - Signal
     - The merge assumes
   * - ``run_request`` to the merge and ``run_grant`` to the fetch
     - Their delays add up to at most QUIET_CYCLES - 1 (7) cycles.
   * - Samples
     - A handshake of valid and ready at the merge, in order, through any
       number of register or skid stages. A sample that leaves the fetch
       shows at the merge within QUIET_CYCLES - 1 cycles while the stages
       ahead of it are empty.
   * - Seeks
     - Any delay. An abort that reaches the fetch before a seek of its epoch
       does not remove that seek, and the burst is then read and its samples
       dropped by the synchronizer.

A fetch lowers ``run_request`` with its last sample and may ask again in
the next cycle, when it can still see the grant of the burst before. A fetch
that takes such a grant raises its request again within the two delays of
the merge's first quiet cycle, so the merge sees it before its count ends.
An assertion in the merge reports a sample from a ring that no port holds;
the unit bench shows it firing with the samples ten stages behind.

Budget with twelve preambles in one instant
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With every channel's preamble starting in the same instant, the twelve
timing bursts are ready in the same instant R, and each must start by
R + 45, that is within 4,415 cycles of R's tick. The LTF1 windows are ready
at least 91 instants after R (164 for a flag at the packet's start), so
inside those 45 instants only timing bursts compete for the ports. The
budget of a port is:

* Six bursts, two from each of three rings, because a fetch with its other
  channel ready asks again and keeps the port.
* A fetch that reads in every free cycle reads a timing burst in 7.4 instants
  (713 cycles). In the run of 24 free cycles that follows the detector
  lane's reads, 24 samples arrive while an engine takes 12. The other 12 wait
  in the fetch's buffer (4), the tile's output stage (2), the merge's
  register (1) and the port's queue (8), so no free cycle is lost.
* Between two bursts an engine needs about 50 cycles to drain its pipeline,
  turn the plateau sum into a step and write back, while the next burst's
  first samples fill the queue.
* The sixth burst of a port therefore starts about 5 x 7.9 = 39.5 instants
  after R, 5.5 instants before its limit.

The unit bench ``tests/unit/run_sync_merge.sh`` (commit ``67d0db8``) runs the
synchronizer, the merge and six stand-in fetches that read in every free
cycle of the detector lane's schedule, with the model's packets, at the
tile's latencies, without them and at the merge's limits. Its figures are
the start of the last timing burst after it was ready, the longest wait of a
window (limit 125 instants), and the cycles from the last sample of the last
first data window to its frame's last beat:

.. list-table::
   :header-rows: 1

   * - Case, boundary
     - Last timing burst
     - Longest window wait
     - First data frame
   * - twelve, tile latencies
     - 39 instants (3,836 cycles)
     - 43 instants
     - 5,064 cycles
   * - twelve, none
     - 42 instants (4,112 cycles)
     - 47 instants
     - 5,498 cycles
   * - twelve, merge's limits
     - 38 instants (3,732 cycles)
     - 40 instants
     - 4,711 cycles
   * - mixed, tile latencies
     - 35 instants (3,433 cycles)
     - 47 instants
     - 2,760 cycles

In the mixed case six preambles start in one instant on the odd channels
while six earlier packets on the even channels have a data window ready in
the same instant, so windows compete with the timing bursts for engine 0
and the ports. Every window goes through engine 0 in the same order at each
symbol, so each packet's first data frame leaves the synchronizer 15,360
cycles after its LTF2 frame (15,251 to 15,468 with the frame output held
half the time), as the FFT and the estimator's deadlines assume. The last
one leaves at most 5,498 cycles after its last sample is written.

The fetch of the lane tile at ``67d0db8`` reads in only three of four free
cycles in a row, because it counts the sample it hands over in the same
cycle against its 4-entry buffer. It reads a timing burst in about 9.2
instants, and the sixth burst of a port starts about 45 instants after R.
In the unit bench's schedule two bursts start 46 instants after R and are
dropped, which the bench keeps as a listed miss. In the block testbench's
``one_instant`` run at six lanes (``tests/run_bench.sh`` with the six-lane
design file) every channel is decoded; the fetch's start lag, printed from a
copy of the RTL, puts the twelfth timing burst 44 instants after R, one
instant from its limit, and 40 with the fetch reading in every free cycle.

FFT
~~~

One radix-2\ :sup:`2` single-path delay feedback pipeline computes 128 points
at one sample per cycle, with its delay lines in flops. The synchronizer
delivers a frame as 128 samples with the two antennas interleaved sample by
sample, on the 16-bit derotated scale (at most 13 significant bits). The first
antenna's frame is transformed at full rate and the second's at half rate, so
the estimator never needs two accesses of one single-port memory in a cycle.
Stages 1, 3, 5 and 7 halve with rounding half to even, stages 2, 4 and 6
saturate, and twiddles carry 12 fraction bits, so the output is the transform
divided by 16 and cannot overflow. Rounding half up would add a quarter LSB to
every halved value on average, and the later stages would gather that offset
into a bias of several LSB at DC and on the tones beside it, as large as a
weak packet's bins there. Bins leave in bit-reversed order with ``bin_index``
giving the bin number, and stop within 3 cycles of the estimator's stall.
After each second-antenna frame the FFT pauses 12 cycles, which the
estimator's front needs to drain. An abort drops the rest of a frame that the
FFT has begun to send, so the estimator's front starts an antenna 0 pass at
bin 0, which every frame sends first, and never waits for the last bin of a
cut pass. The FFT's load per symbol is then 12 x (128 + 256 + 12) = 4,752 of
15,360 cycles at twelve channels. The 8-point rotator's twiddles are 1, -j and
the eighth turns, so it uses fixed shift-and-add products; the 32- and
128-point rotators use radix-4 Booth multipliers. The FFT's position counters
run on a clock gate that opens only with data, so the gate is held open during
reset to let the counters reset.

Estimator and combiner
~~~~~~~~~~~~~~~~~~~~~~

A sampling-clock offset turns LTF2 against LTF1 by a phase that grows with the
tone (0.65 rad at tone 52 for 0.26 samples), which the residual would read as
interference. The front therefore estimates that slope during the first
antenna's LTF2 pass. Both bins of antenna 0 are scaled by 2\ :sup:`8 - E`,
where E is the bit length of the largest part of LTF1's bins on either
antenna, up as well as down, and saturated to 9 bits, so that LTF1's peak
takes 9 bits. Each bin's Y2 conj(Y1) is then rounded to 11 bits. A shift down
alone would leave every P at zero below about 16 LSB a bin and the angle
arbitrary. Bin b is paired with bin b + 64 (they leave the FFT one after the
other), and the angle of the sum of P(b) conj(P(b + 64)) over 96 pairs is 64
times the slope, with no unwrapping. Both antennas of LTF2 are then turned
back by it (one rotation per bin, a 256-entry sine table) before H and the
residual are formed. The slope is ready 26 cycles after the last pair, 6
cycles before the second antenna's first bin, which an assertion checks; it is
unambiguous below one sample of shift between the LTF symbols (about 7,800
ppm). The estimate uses antenna 0 alone, and a phase common to all tones
between the two LTF symbols is not removed.

From the two LTF symbols the estimator finds the integer frequency offset by
differential correlation across adjacent tones over IFO_RANGE, writes H per
tone and antenna into the channel-estimate bank, and accumulates the residual
(half the difference of the two LTF symbols) into a 2x2 covariance per 8-tone
group of received bins. The covariance of half the difference is half the
noise covariance, so it is doubled before use (R = 2 mean(E E\ :sup:`H`)),
and each group's SINR carries a small-sample factor (n - 2) / n. MMSE-IRC
weights per tone, adj(R) h / (h\ :sup:`H` adj(R) h) with unit gain, then
replace H in the bank. Each data symbol's two antennas are combined into FFT
buffer 1. A second pass in natural tone order takes the pilots' common phase
and slope on the equalized pilots, by a least-squares fit over the unwrapped
pilot phases (the sampling offset, following "An OFDMA-Based Wireless Body
Area Network using Frequency Pre-Calibration", section III.B), corrects and
scales each tone, and queues soft symbols for the FEC stream: soft value =
round(symbol x group SINR x SOFT_SCALE / 64 x 4), saturated to +/-127. The
estimator returns the integer offset m (LTF tone t arrives in bin t + m,
applied by the synchronizer to the data symbols as m x 512 on the NCO step)
and, per data symbol, the change of the window offset in 1/256 instant,
positive when the window has moved later.

The covariance word keeps R as 14-bit mantissas under a shared exponent that
only grows, and each update floors every entry. On a clean strong packet the
residual is a few LSB or none, so R rounds to a singular or indefinite
matrix. The weights engine therefore loads the diagonal of each group of n
active tones before use:

* With exponent 0 the mantissas are exact sums of residual products, and the
  load is ceil(n / 4) LSB, the residual's own rounding of about a quarter
  LSB\ :sup:`2` a tone.
* Otherwise each of the n updates can floor each entry by up to one mantissa
  LSB. That error's largest eigenvalue is under n (1 + sqrt 2), so a load of
  ceil(5n / 2) LSB keeps R positive definite.

The loaded R is shifted up until its larger diagonal entry has 15 bits, and
the group's SINR exponent is lowered by the same shift. v = adj(R) h is
rounded to nearest at 2\ :sup:`-16`. With the diagonal under 2\ :sup:`15`
and each part of h under 2\ :sup:`14`, every part of adj(R) h stays under
3 x 2\ :sup:`29`, so v fits 16 bits without saturation. h\ :sup:`H` v is
formed from the rounded v, and the reciprocal table is read at the middle of
its truncated 7-bit mantissa m, 2\ :sup:`14` / (2m + 1). A weight is
v x reciprocal shifted right by the amount that unit gain needs, but by at
least L - 8, where 2\ :sup:`L` bounds the parts of v. The weights then never
saturate, and the tone's gain w\ :sup:`H` h has the sign of
h\ :sup:`H` v, though below unity where the floor applies (an interferer from
nearly the direction of h, case ``aligned_interferer``). Only a tone whose h
rounds to nearly zero can give h\ :sup:`H` v under 1, and such a tone gets
zero weights.

The load is tied to the quantization and not to the trace, so the
interference rejection is kept. In white noise the weights still lose
against maximum-ratio combining, because a group's 4 to 8 tones are few for a
2x2 covariance (a loss of (n - 1) / (n + 1) in SINR, about 1 dB at 8 tones).

The soft symbols' signs were measured on a flat channel (one tap per
antenna, independent phases) with QPSK data, carrier offsets within 5 kHz
and random start fractions. SNR is per antenna. A captured packet starts in
the data of a packet 12 dB weaker, which stays on air until after the
captured one ends, and is taken with a RESTART. The figures come from
``python3 model/soft_quality.py``, which chains the bit-exact models of the
detector lane, synchronizer, FFT and estimator as ``model/chain.py`` does, at
20 data symbols a packet. Its output, with the seeds, is kept in
``model/soft_quality.txt``. The last column combines the same FFT bins by
maximum-ratio combining with the known channel. It has no wrong sign in any
case, so the wrong signs of the estimator come from its own estimates and
weights, not from the bins.

.. list-table::
   :header-rows: 1

   * - Case
     - SNR
     - Packets
     - Signs wrong
     - MRC, known channel
   * - One packet
     - 11 dB
     - 200
     - 144 of 768,000 (1.9 x 10\ :sup:`-4`)
     - none
   * - One packet
     - 14 dB
     - 200
     - 3 of 768,000 (3.9 x 10\ :sup:`-6`)
     - none
   * - Captured, the weaker packet at 11 dB
     - 23 dB
     - 100
     - 19 of 384,000 (4.9 x 10\ :sup:`-5`)
     - none
   * - Captured, the weaker packet at 14 dB
     - 26 dB
     - 100
     - 4 of 384,000 (1.0 x 10\ :sup:`-5`)
     - none

With a narrowband interferer the soft-symbol signs are not specified: no
figure is given for a packet with a tone under it, whether the tone's
direction is independent of the packet's channel or aligned with it (as in
case ``aligned_interferer``).

The input level is not limited, and a weak packet at gain index 0 reaches
the FFT with a few LSB a bin. ``python3 model/soft_quality.py --levels``
runs the same chain on one packet at a time at 20 dB SNR per antenna from
-30 to -52 dBFS per antenna, with carrier offsets within 20 kHz and 8 data
symbols a packet. Its output is kept in ``model/soft_levels.txt``. A symbol
carries 192 signs.

.. list-table::
   :header-rows: 1

   * - Level
     - Packets
     - Signs wrong
     - Symbols with 2 or more
     - Most in a symbol
     - MRC, known channel
   * - -30 to -46 dBFS
     - 100 each
     - none of 153,600 at each level
     - none
     - 0
     - none
   * - -48 dBFS
     - 100
     - 2 of 153,600 (1.3 x 10\ :sup:`-5`)
     - none of 800
     - 1
     - none
   * - -52 dBFS
     - 100
     - 118 of 153,600 (7.7 x 10\ :sup:`-4`)
     - 18 of 800
     - 3
     - 2 of 153,600

Block runs of the RTL of ``633b36d`` (two lanes, 29 runs a level, each with
four packets of six data symbols at 20 dB SNR, offsets within 20 kHz and
random start fractions, from scratch variants of case ``low_level`` that are
not kept) gave 1 wrong sign of 133,632 at -48 dBFS, with no symbol of 2 or
more, and 148 of 133,632 (1.1 x 10\ :sup:`-3`) at -52 dBFS, with 36 of 696
symbols of 2 or more and at most 4 in a symbol. At -52 dBFS the RTL misses
the table, which the model's chain meets.

The front, the offset search, the weights and the output pass share four
two-stage multipliers. The front owns them in the antenna 1 pass of an LTF2
or data frame, and its quiet signal falls at least 32 cycles before its first
product there. An LTF1 frame needs no products and reads nothing from the
bank, so the multipliers stay free through it. The other three start work
only while the front is quiet and no other user has products in flight, in
the order search, weights, output pass. The search keeps both others out for
its whole pass, and the weights hold off the output pass while they have
tones in flight or are about to issue one. An abort of the searched channel
empties the search's pipeline in the cycle in which its claim falls, and
the aborted products are dropped rather than drained. Another user or the
next pass therefore starts with no product of the aborted pass in flight
(cases ``search_abort`` and ``search_abort_next``). A user waits only for
users ahead of it and for products already in flight, so no two users can
wait for each other (case ``three_users``). Assertions check that only one
user drives the multipliers in a cycle and that no search pass starts with
products in flight.

Back end
^^^^^^^^

One offset search and one weights engine serve every channel. Their speed,
not their number, is set for twelve channels:

* The weights issue one tone every 6 cycles, as often as a tone's six
  multiplier cycles allow. A tone reads the bank in stage 0, uses the
  multipliers in stages 3, 4, 5, 8, 12 and 13, and rounds its weights into one
  of three write slots in stages 14 and 15. Tones enter 6 cycles apart or at
  least 11 apart, so these stages never meet and no register is overwritten
  before the tone ahead has read it. Each group of received bins that holds
  active tones adds 17 cycles for its covariance read, loading and scale,
  determinant, SINR and write, and each other group one. The 104 tones fall
  in 14 groups at every integer offset, so a channel takes
  W = 6 x 104 + 17 x 14 + 2 + 3 = 867 cycles.
* The search reads each of the channel's bins once a pass, one every other
  cycle, and keeps K offsets in a pass, with K = 4 at four channels and
  K = 8 above. A search
  takes S = 265 P + 2 (2 x IFO_RANGE + 1) + 1 cycles, with
  P = ceil((2 x IFO_RANGE + 1) / K) passes: 830 at IFO_RANGE 8 and 842 at 11
  with K = 8, and 2,183 at 15 with K = 4.

Both serve one channel at a time, the lowest pending channel first. A weight
waits in its slot for a cycle that the front and the search leave free on
the bank, and no tone is issued without a free slot. A back end per CE bank
would need four multipliers of its own for each bank beyond the first, about
17,000 cells a bank with its weights and search, against 3,500 for the
faster engines at twelve channels (see Sizes).

Deadlines at twelve channels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The worst case is every channel's preamble starting in the same instant. The
FFT then delivers the n LTF1 frames back to back, F = 128 + 256 + 12 = 396
cycles apart, the n LTF2 frames 12,288 cycles later in the same order, and
each data symbol 15,360 cycles after that. Two deadlines follow:

* An offset counts only until its channel's LTF2 reaches the antenna 1 pass,
  12,417 cycles after the start of its LTF1 frame. A later result is
  dropped, and the channel decodes with an offset of 0.
* A data symbol is combined only if its channel's weights are in the bank
  when its antenna 1 pass starts, 15,488 cycles after the start of the
  channel's LTF2 frame. Otherwise the symbol is dropped.

The first search starts when the first LTF1 frame leaves the front, F after
it starts. The searches then run back to back at full rate, because the LTF1
frames leave the multipliers free and write the bank only every other cycle,
so every search ends before any LTF2 reaches its antenna 1 pass if
F + n S <= 12,417. At twelve channels that is 10,356 cycles at IFO_RANGE 8
and 10,500 at 11. At 12 a search needs a fourth pass (S = 1,111) and the
sum is 13,728, so IFO_RANGE 11 is the largest that fits at twelve channels.
At four channels every range fits (9,128 cycles at 15).

The LTF2 frames hold the multipliers for all but the first 96 bins of each
frame, and an LTF2 frame's slope reads hold its bank during those bins, so
the weights gain little during the n F cycles of LTF2 frames. After them the
weights run at full rate until the first data symbol arrives. Every
channel's weights are therefore ready in time if n (F + W) <= 15,488:
15,156 cycles at twelve channels and 5,052 at four. The bound gives twelve
channels and no more.

The estimator testbench runs both deadlines at twelve channels and checks
each offset and each first data symbol's weights against them. Its frames are
399 cycles apart (a pause of 15 after each frame). The least margins are:

.. list-table::
   :header-rows: 1

   * - Case
     - Channels
     - IFO_RANGE
     - Frame order
     - Least offset margin
     - Least weights margin
   * - ``twelve_range_8``
     - 12
     - 8
     - rising channel
     - 6,442 (channel 11)
     - 9,707 (channel 3)
   * - ``twelve_range_11``
     - 12
     - 11
     - falling channel
     - 2,301 (channel 10)
     - 1,546 (channel 10)
   * - ``ifo_range_edge``
     - 4
     - 15
     - falling channel
     - 3,683 (channel 2)
     - 10,845 (channel 2)

In falling channel order the channel of the second frame is served last by
both the search and the weights, so ``twelve_range_11`` is the tightest
order. The same testbench on the estimator of release 1.1 (commit
``5b47b54``: about 1,900 cycles a channel for the weights, four offsets a
pass, and LTF1 frames holding the multipliers) fails both twelve-channel
cases: 6 and 7 offsets arrive late, and 10 and 11 channels have no weights
at their first data symbol.

The bounds assume no output pass, which holds for preambles that start
together. A channel that starts while others are in data takes the
multipliers ahead of their output passes for W cycles. At fourteen and
sixteen channels (seven and eight lanes) the weights bound gives 17,682 and
20,208 cycles, and at sixteen the searches at IFO_RANGE 8 end at 13,676, so
neither size meets the deadlines with every preamble in one instant. Those
sizes would need a second weights engine with multipliers of its own, and
they were not run.

Memory schedule
^^^^^^^^^^^^^^^

The front owns every cycle it asks for, because bins cannot wait, and each of
its accesses sits in a fixed stage of its pipeline (stage s is s cycles after
an antenna 1 bin enters it). The other users take the cycles it leaves, in a
fixed priority, so requests never meet. ``umbriel_sram`` asserts this, and
no run of the estimator testbench or the block testbench has tripped it. At
twelve channels, per symbol:

.. list-table::
   :header-rows: 1

   * - Memory
     - Front
     - Other users, in free cycles and in this order
     - Accesses per symbol at twelve channels
   * - CE bank ``c/4``, ``{c[1:0], bin}``
     - LTF1: one write per antenna 1 bin in stage 5 (every other cycle).
       LTF2: 96 slope reads in consecutive cycles of the antenna 0 pass, then
       a read in stage 2 and the H write in stage 5 of each antenna 1 bin
       (every cycle). Data: one weight read at bin + offset in stage 2
       (every other cycle).
     - Search: 129 reads a pass, never two in consecutive cycles. Weights:
       one read as each tone issues, then one write from the slots, per
       active tone.
     - Per bank: LTF1 symbol 512 front writes and up to 1,548 search reads
       (four channels, three passes); LTF2 symbol 1,408 front accesses and
       832 for the weights; data symbol 512 front reads.
   * - covariance, ``{c, group}``
     - LTF2: for each active bin, its group read in stage 6 and written back
       in stage 11 (every cycle)
     - Weights: one read and one write per used group. Output pass: 16 reads
       per symbol.
     - LTF2 symbol 2,496 front accesses and 336 for the weights; data symbol
       192 output reads.
   * - FFT buffer 1, ``{slot, bin}``, 4 slots
     - Antenna 0: one write per bin. Antenna 1: one read per bin (stage 0 for
       LTF2, stage 2 otherwise), and for data the combined value written in
       stage 11.
     - Output pass: 8 pilot and 96 data-tone reads per symbol.
     - Data symbol 4,608 front accesses and 1,248 output reads.

A search read waits at most one cycle in an LTF1 pass of its bank. The front
holds a bank for at most about 260 cycles in a row (the antenna 1 pass of an
LTF2 frame), so a weight waits in its slot at most that long, plus one
search read. The weights' covariance accesses come only at group boundaries,
with no tone in flight, and wait there for a free cycle.

With the FEC port held off, up to 3 symbols wait in FFT buffer 1 (one in the
output pass, two queued) before ``est_stall`` rises; while it is high the FFT
starts no new frame. A SYMBOL whose header has left is always completed, an
ABORT carries the index after the last symbol sent, and an END carries the
number of symbols its epoch sent.

Memories
--------

Every SRAM sits behind ``umbriel_sram``, which registers the read data next
to the macro (two-cycle read latency), ties A_DLY high and checks that no two
requests meet in a cycle. There is one ring per lane and one channel-estimate
bank per four channels, so at two lanes the block holds seven macros: two
rings, one bank, the two FFT buffers, the covariance memory and the stream
state.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ring 0 to ``LANES`` - 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 channels x 256 instants, both antennas
   * - CE bank 0 to (``CHANNELS`` + 3) / 4 - 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4 channels x 128 tones, H and then the weights
   * - FFT buffer 0
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4 frames of 128 derotated samples
   * - FFT buffer 1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - first antenna's FFT output, then the combined symbol
   * - covariance
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 12 channels x 16 groups
   * - stream state
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - NCO, offsets, timing and symbol count per stream

At two lanes the macros total 3 x 0.150 + 2 x 0.080 + 0.093 + 0.050 =
0.75 mm\ :sup:`2` (1.65 mm\ :sup:`2` at six lanes).

Clocking
--------

``core_clk`` (7.8125 ns) clocks everything but capture. ``fe_clk0`` and
``fe_clk1`` (20 ns) clock the capture flops and the FIFO write sides.
``scan_clk`` (40 ns) clocks every flop in shift mode. Each functional clock
passes a clock mux at its root that selects ``scan_clk`` when ``scan_mode``
is high.

Clock gates are ``umbriel_clock_gate`` wrappers, one per unit enable, with
the test enable on ``scan_en``. Crossings use ``umbriel_sync_bit`` (two
flops) on Gray pointers and quasi-static bits, and ``umbriel_reset_sync`` on
each reset.

Timing budget
~~~~~~~~~~~~~

* SRAM read: the 512-word macros' clock to output is 6.50 ns at the slow
  corner, 6.83 ns with the 5% derate, against 7.56 ns after uncertainty. The
  read register sits next to the DOUT pins with no logic in front of it,
  which leaves about 0.74 ns for clock skew between the macro and its read
  register, wire and setup. The macro's clock pin and its read registers
  must therefore sit within about 0.5 ns of each other in the tree, well
  inside the block's 0.6 ns skew target.
* Lane inputs: data is valid 3.0 ns either side of each edge at the pins,
  which leaves hold slack only while the lane clock's insertion stays well
  under 3 ns. Each lane clock therefore gets a small local tree aimed at about
  1 ns of insertion, with 0.5 ns of skew and 0.5 ns of data spread from pin
  to capture flop.
* Multipliers are two-stage pipelines with the partial-product reduction
  split from the final adder, since the library has no full-adder cell.
* Shift mode: every register runs on ``scan_clk``, and the lanes' local
  trees are far shorter than the core tree. Two delay cells on the scan
  input of each lane clock mux bring the lanes' shift clock near the core
  tree's, so that the port registers of both stay within 3% of the 40 ns
  period of their mean arrival (``runs/008``). The functional lane clocks do
  not pass them.
* The two-lane block is one level and is signed off flat. The six-lane top
  is signed off through the tile's timing models, which leave out the paths
  inside the tiles, so its worst paths across the tile boundary are timed
  flat by the project's own script (``make top-flat-timing``) from both
  levels' netlists and wires. The boundary's port budgets are given in the
  integration notes (Lane tile port budgets).
* Tile clocks: the tile's own tree is kept short (about 0.6 to 0.9 ns at the
  slow corner) and the top's tree drives each tile's clock pin early by that
  latency, so that skew and insertion over every core sink of both levels
  together meet the block's 0.6 ns and 3.0 ns. Until both levels are routed
  with their trees, this is a target and not a measured figure.

Floorplan
---------

The core is a 5:4 rectangle with its long edge south. Every port sits on the
south edge in the order of the pad-ring segment (lane 0, lane 1, scan) and
then the MAC bus channel (core clock and reset, command, event, FEC). Within
each lane the pins run ``rst_n``, ``frame``, ``data[7:5]``, ``clk``,
``data[4:0]``, so the clock sits in the middle of its nine data and frame
pins. Lane and scan pins are 10 um apart and MAC pins 6 um, on Metal2.
Signals route on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power.

The macros block Metal1 to Metal4, and Metal5 runs east to west, so signals
cross a macro only around it. The plan's three rows of three 784 um macros
were sized for six lanes. At two lanes there are seven macros, placed from
the data flow:

* The two rings sit at the north corners, flush with the west and east core
  edges, pins facing south into the lane band. Each lane is placed under its
  ring, and the 962 um opening between the rings is lane space too, with the
  restart controller in it.
* The lane band is 400.7 um tall: the lanes' cell area (``g_lane*`` and the
  restart controller) times 1.25 for scan, repair and the tree, at 65%, less
  what the opening holds, plus one halo.
* The south region holds two macro rows facing each other across a 400 um
  channel. The upper row faces south: the stream state one halo in from the
  west edge, next to the synchronizer, and the channel-estimate bank at the
  east edge,
  next to the estimator. The lower row sits on the 250 um macro-free band
  along the south edge and is flipped to face north: FFT buffer 0 at the west
  edge, the covariance memory at the east edge, and FFT buffer 1 two halos
  west of it.
* The estimator fills the east end of the channel. Its front end and the
  wrappers of the covariance memory and the CE bank, about 163,000 um\ :sup:`2`
  at 65%, need the 320 um of rows that the channel leaves between the two
  halos over the 785 um of the covariance memory, and the rest of the
  estimator lies west of them in the same channel. At 200 um the estimator
  was split across the CE bank and the covariance memory, whose pins face
  the channel, and its wires crowded round both (``runs/005``).
* The covariance memory and the CE bank wall the channel off from the south
  band under the one and from the south region over the other. Soft
  placement blockages cover both areas, from the halo to the core edge and
  to the lane band, so that the global placer puts no logic there that
  would reach the channel only round a macro. Port buffers and the
  legalizer may still use them.
* The stream state is the only macro between the synchronizer's cells to its
  north and south. Flush with the west edge, its west end left only the die
  margin for the nets between them, which overflowed at global route
  (``runs/007``). Its 40 um inset is a routing channel without rows.
* Every macro has a 40 um halo, is placed N or FS, and carries a hard
  placement blockage over itself and its halo. Each SRAM read register is
  placed in the first row past the halo, in line with its ``A_DOUT`` pin.
* The core clock mux is fixed at the middle of the seam between the lane band
  and the south region, with the ``core_clk`` pin directly under it in the
  MAC bus channel, so the tree starts at the middle of the block.

The outline is sized at 63% utilization from the measured area. A first trial
with the macros in back-to-back stacks split the FFT's logic on both sides of
a stack and missed setup by 2.5 ns, which the facing rows avoid. The script
``flow/report_place.tcl`` reports the cell density of the lane band and of
the south region after global placement, and ``checks/floorplan_check.py``
holds both within 10 points of the total.

Six-lane top
~~~~~~~~~~~~

At six lanes the lanes are the hardened ``umbriel_lane_tile``, placed six
times, and the top holds the rest of the block and its seven SRAMs. The top
is a 5:4 rectangle with its long edge south and the flat block's 180 pins in
the same order and pitches. The tiles block Metal1 to Metal5, so the top's
signals pass them only through the gaps between them and round their east
end. The arrangement follows the data flow:

* The tiles stand in two rows of three across the north of the core, flush
  with its west and north edges, tiles 0 to 2 above and 3 to 5 below. Both
  rows' pins face the channel between them: the upper row is in N and the
  lower row mirrored (FS), since the tile's pins are on its south edge.
* The channel holds the restart controller and the sample merge, and is
  sized for the round assembler too. Its rows lie between the two tile
  halos, and their height is the three units' synthesized area, grown by a
  quarter, at 60% over the width of the tile rows. The channel carries every
  tile pin's wire, so it may be emptier than the rest of the core, never
  denser: at 173 um and 62% full a trial global route overflowed ten times
  as many gcell edges as at 222 um and 52%. The round assembler may stand
  in the channel or beside capture, from where its write buses climb the
  gap between tiles 3 and 4.
* The gaps between the tiles are two halos (80 um) wide and carry the
  channel's wires to the south: capture's words to the round assembler, the
  merged samples to the synchronizer and the aborts to the south units.
  Down the middle of each gap of the lower row runs a clock spine, a column
  of rows 30 um wide for the core tree's buffers. Placement runs without
  these rows, and the clock tree has them, so that the tree reaches the
  south region straight from the channel.
* East of the tile rows the estimator holds its three channel-estimate banks
  flush with the east edge, one at the north edge, one at the floor of the
  channel and one at the top of the south region, each facing south to its
  back end. The covariance memory stands back to back over the third bank
  and faces the back ends above it. A column of rows between the tile halos
  and the banks' halos joins the channel's east end to the south region.
* The south region holds capture with both lane FIFOs under the lane pins,
  the FFT and the synchronizer. No placement region holds capture there,
  because the placer's regions are fences: a band for the lane clock
  registers kept capture's logic out and drew the round assembler south.
  FFT buffer 0 and the stream state stand under tiles 4 and 5, one halo
  below them and clear of the gaps, facing south to their users: the stream
  state nearest the channel's east end, where the synchronizer takes the
  merged samples. FFT buffer 1 takes the south-east corner facing north,
  across the estimator's output rows from the third bank.
* The core clock mux stands in the channel over the gap between tiles 4 and
  5, the one nearest the middle of the core, with the ``core_clk`` pin under
  it, so the tree starts among the tiles' clock pins. The MAC bus channel's
  pins run east from it and end short of FFT buffer 1's halo. The 1.8 mm
  from the pin to the mux is driven by cells of the ``_8`` drive.
* The top's TopMetal2 straps cross the tiles and drop onto the tiles'
  TopMetal1 supply straps. The top's own TopMetal1 straps stop at the tiles.

The outline is derived by ``flow/top/floorplan.tcl`` from the tile's LEF and
the top's synthesized cell area, as below for the run of ``runs/016``. The
tiles are counted with their halos, where no cell of the top may stand, and
the SRAMs' halos belong to the top's free area, as in the flat block.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - tile, from its LEF
     - 804.96 x 1092.42 um
   * - tile rows with halos, across
     - 3 x 804.96 + 2 x 80.16 + 40 = 2615.2 um
   * - tile rows with halos, tall (channel aside)
     - 2 x 1092.42 + 3 x 40 = 2304.8 um
   * - tile rows with halos, area
     - 6,027,618 um\ :sup:`2`
   * - top's synthesized cells
     - 2,271,937 um\ :sup:`2`
   * - top's SRAMs
     - 753,417 um\ :sup:`2`
   * - top's own share at 63%
     - (2,271,937 x 1.25 + 753,417) / 0.63 = 5,703,711 um\ :sup:`2`
   * - core
     - 11,731,329 um\ :sup:`2`, 3828.96 x 3058.02 um
   * - die
     - 3849.12 x 3080.70 um (11.86 mm\ :sup:`2`)

That leaves a channel of 222 um of rows, an east strip 1214 um wide and a
south region 531 um tall. The plan's 9 mm\ :sup:`2` assumed a tile of about
0.8 x 0.9 mm. The tile is as wide as planned, since the ring sets its width,
but its cells are a quarter more than the plan's, which makes it 0.19 mm
taller. The top's own 140,254 cells, with the estimator's back ends and the
synchronizer's second burst engine, are also far above the plan's share.
Two rows of such tiles take 2.3 mm of the core's 3.1 mm height, so the south
region is thin and the east strip, 1.2 mm wide, holds the estimator. A
flatter tile of the same area would give the south region room for all its
SRAMs.

At placement the top's cells and SRAMs fill 61.7% of the core less the tiles
and their halos. ``checks/top_floorplan_check.py`` holds the placed top to
this plan: tile places and orientations, the channel's width, the halos,
SRAMs clear of the channel and the gaps, utilization, the densities of the
east strip and the south region within 10 points of the core's and the
channel's at most 10 points above it,
the clock root, the pin side, order and layer, the routing layers and the
scan chains.

Power
-----

The grid has Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal
straps, and Metal5 stripes across each SRAM's Metal4 supply pins. The block's
supply pins are its TopMetal2 straps. The two-lane block is held to a static
drop of 3% per rail from its own supply pins. The SoC grid's drop to those
pins adds to it, so the SoC top must budget its own share against its limit.

In the six-lane derivative the tile's supply pins are TopMetal1 straps, which
the top joins from its TopMetal2 straps. The drops of the two levels add, so
the 3% is split: at most 1% inside a tile from its TopMetal1 pins, and 2% at
the top from the block's pins to the tiles' pins.

Test
----

Eight scan chains are balanced and stitched by location after global
placement. A chain stays on one clock tree or crosses to another through a
lockup latch. Flops on the inverted lane clock go at the head of their chain,
and no chain ends on a synchronizer's first stage.

In the six-lane derivative each tile carries two chains of its own on
``scan_in[1:0]`` and ``scan_out[1:0]``, stitched in the tile's flow (1,455
flops each). The top's stitch at placement takes each tile chain as one
segment at the tile's scan pins, deals the twelve segments out from west to
east over the eight block chains, and fills each chain with the top's own
flops, so that the chains hold 5,255 to 5,262 flops (24,608 of the top's and
17,460 of the tiles'). Every entry into and exit from a tile passes a lockup
latch, and no chain ends on a tile segment (``runs/017_top_route.rst``).

RTL freeze
----------

The RTL was first frozen at commit ``213b33e``, and the outline was fixed
from the whole sign-off run on the layout of ``11bcf13`` (``runs/signoff.csv``
of that run, record ``runs/008_first_signoff.rst``): 2,621,826 um\ :sup:`2` of
standard cells without fill and 753,417 um\ :sup:`2` of macros give, at 63%
on a 5:4 core with the flow's margins, a core of 2587.68 x 2067.66 um (547
rows) and a die of 2607.84 x 2090.34 um. The flow keeps that outline
(``FLOORPLAN_CORE`` in ``flow/config.mk``).

After the freeze, RTL changes were made only for reasons from the design
review, the sign-off reports or failing tests, each with a test that fails
before it. They are the rows R4-1 to R8-5 of ``doc/design_review.rst``
that name an RTL change, and the register names for the sign-off's RTL
comparison. The RTL is frozen again at commit ``20c1254``. The cells grew
with those changes, so the fixed outline is used at more than 63%; the
measured figures are in the README.

The RTL of release 2.0 is frozen at commit ``7c64912``, the last change to
``rtl/`` (the DR-17 checks split at the tile's pins). Its outline is fixed
from the synthesized top at that RTL and the tile's LEF, at 63% of the top's
own share as above:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - top's synthesized cells
     - 2,266,222 um\ :sup:`2`
   * - top's SRAMs
     - 753,417 um\ :sup:`2`
   * - tile rows with halos
     - 6,027,618 um\ :sup:`2`
   * - core
     - 6,027,618 + (2,266,222 x 1.25 + 753,417) / 0.63 = 11,719,989 um\ :sup:`2`,
       3827.52 x 3054.24 um (808 rows)
   * - die
     - 3847.68 x 3076.92 um (11.84 mm\ :sup:`2`), 5:4 with the long edge
       south

The flow keeps that core (``FLOORPLAN_CORE`` in ``flow/top/config.mk``). At
placement the top's cells and SRAMs fill 63.5% of the core less the tiles
and their halos.

The RTL of release 2.0 is frozen again at commit ``90bf196``, after fixes of
faults seen in top-level simulation, each with a case that fails before it
(``runs/028_release_fixes_layout.rst``). The tile grew 3.8 um taller and the
top's synthesized cells to 2,283,664 um\ :sup:`2`. The outline above is
kept, and the top's cells and SRAMs fill 64.9% of the core less the tiles
in the final DEF. At this RTL the freeze rule would give a core of
3855.36 x 3076.92 um. A layout at that outline, made while the RTL still
held the synchronizer's octant mend that was later taken out, overflowed at
global route, and the top at the kept outline routes, so the outline was
not changed.

RTL 1.1 (commit ``14bba12``) changes the 1.0 RTL of ``20c1254`` for two
review findings, R7-7 and R7-8, each with a block-level run that fails on
1.0: rounds lost to lane skew are counted in ROUND_STATUS and reported by a
LANE_STATUS event, and words that reach a lane before its FIFO's write side
first runs are no longer counted as dropped. The change is kept as
``eco/rtl_1_1.patch`` and made as an ECO on the 1.0 layout
(``doc/integration.rst``, Release 1.1 and its ECO).
