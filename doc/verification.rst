Verification
============

The receiver is verified at three levels: each unit against its own
bit-accurate model, the protocol between the lanes, the restart controller,
the fetch and the synchronizer in two Murphi models, and the whole block by a
self-checking testbench written from the interface specification (``doc/interface.rst``). This page lists what
is run, how, and what is not run yet. Current results stand in the README and
in ``signoff/pending``.

The RTL and the benches in place carry the function of release 1.1. The
block-level testbench serves both sizes of the block: the two-lane block of
``design.json`` (four channels) and the six-lane top of
``designs/umbriel_pcr12.json`` (twelve channels, release 2.0).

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
       mid-traffic, framing and tag errors; a second bench
       (``run_reset_split.sh``) asserts each reset just before a clock edge
       of the other domain and lets chosen groups of flops take the late
       value, 388 splits, none of which may hang the lane, pass a stale word
       or change LANE_STATUS on a lane reset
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
       after a reset, grant stalls, a preamble 5 dB over a held tone as the
       hold limit passes and one 9 dB over it later (``hold_limit_stf``),
       a one-antenna STF at 18 dB with a lane reset inside it
       (``refill_one_antenna``) and the same at -15 dBFS with
       CAPTURE_MARGIN 0x120 (``margin_one_antenna``), preambles 9 dB
       over a tone at 41.7 kHz and at DC (``tone_margin``), a gain step
       of one index 16 instants into a preamble (``step_in_preamble``),
       preambles half an instant late 24 and 45 instants after a resume
       (``refill_fraction``), a lane reset in the sign-change dip of an STF
       with an echo (``refill_dip``), an abort and a channel closed at an
       aligned instant inside the STF before a refill (``abort_in_stf``),
       flags that do not open the channel (``disabled_channel``), a packet
       that starts 6 and 11 instants after another packet's end, whose
       filter match 16 instants early lies over that packet's tail
       (``second_match``), a lane reset 550 instants into an STF on a
       two-tap channel of the top-level scenes at 20 and 26.7 kHz
       (``refill_dip_echo``), and preambles 12 and 15 instants after a
       resume on a two-tap channel of the top-level scenes, whose ramp reads
       strong for HOLD_STEADY instants before the first match
       (``refill_two_tap``), a preamble half an instant off 20 instants
       after a round lost in the last instants of a stronger packet
       (``refill_after_tail``), a packet 9 dB over another that starts
       inside its STF half an instant after a sample, with offsets 36.6 kHz
       apart (``under_stf_fraction``), a round lost 546 instants into an
       STF on a two-tap channel whose first judged window is quiet
       (``refill_dip_rise``), and a preamble 26 instants after a round lost
       in the tail of a packet 8.5 dB stronger that ends 2 instants before
       it, flat and two-tap (``refill_in_tail``), a round lost 565 instants
       into an open STF after the sign-change dip, static and two-tap
       (``refill_dip_level``), and a preamble 20 instants after a round
       lost in the tail of a packet only 2.3 and 2.6 dB stronger that ends
       3 and 2 instants before it (``refill_tail_close``), and a preamble 13
       instants after a refill in the tail of a packet 1.1 and 1.8 dB
       stronger, at its own offset (``refill_tail_near``)
   * - synchronizer
     - ``model/synchronizer.py``
     - abort in a burst, gain step in the STF, integer offset, timing moves,
       packets at -40, -44 and -48 dBFS and 20 dB SNR whose step must come
       from the rounded products (``low_level``)
   * - FFT
     - ``model/fft.py``
     - aborts, gaps and stalls, the pause after a second-antenna frame,
       OFDM frames of 4 to 16 LSB rms, whose bins near DC show the halving
       stages' rounding (``low_level``)
   * - estimator and combiner
     - ``model/estimator.py``
     - integer offset at window advances of 0 to 8, covariance scale, LTF
       slope, FEC back-pressure, channels 12 and 15 in the fourth bank
       (``upper_bank``), a frame cut by an abort (``cut_frame``), an
       offset search cut by an abort while the weights or another channel's
       search wait for it (``search_abort``, ``search_abort_next``), four
       back-to-back searches at IFO_RANGE 15 (``ifo_range_edge``), flat
       clean channels from no noise to 38 dB SNR and at 11 dB with every soft
       value's sign checked against the sent bits (``clean_strong``), an
       interferer from nearly the direction of h that takes the weight floor
       (``aligned_interferer``), flat channels at 6 and 10 LSB a bin and
       20 dB SNR with LTF2 shifted by 0 and 0.3 samples, where the slope
       must be measured and no sign may be wrong that maximum-ratio combining
       gets right (``low_level``), and every tone's adjoint against a
       full-width recomputation (the testbench runs at 16 channels)

``model/chain.py`` runs the unit models end to end on a top-level case and
checks the hard decisions against its truth.

The round assembler, capture and command parser benches follow RTL 1.1.
The round assembler bench runs each lane 60 core cycles late. One whole round
is lost and counted, the code 3 event names the earlier lane, and the lanes
then pair one instant apart with ROUND_STATUS [15:8] at -36 or 36. With lane
0 late, the event stream is held from before the lanes come up, so that code
3 waits behind lane 1's up report. Three dropped partial rounds must count
nothing. A run in which lane 1 sends every second round loses 275 rounds. It
holds one code 3 event while the stream stalls for five losses, saturates the
count at 255, and takes a clear in the exact cycle of a loss (the count reads
1 and the event is raised) and one between losses. The bench takes the lane
events through the event port, so a stalled stream holds them at the pins
as in the block. Lane 1 reset four times while the stream stalls must
report one down and one up. A second loss after a clear, with the first
code 3 still at the pins, must let the down and up reports of a later
lane 0 reset pass it. The capture bench releases
a lane reset with a round on the pins eight times, and once with the core
still in reset. The words lost before the write side first runs must not be
counted, but the words dropped in a core reset that follows must be. The
command parser bench reads 0x0A, and it must get ERROR 3 for a READ reaching
0x0B, for READ 0xFF with count 2, and for a WRITE reaching 0x09 or 0x0A. Each
new check fails on RTL 1.0 or on a one-line mutant of RTL 1.1 made on a
scratch copy. Not run at unit level: both lanes losing a round in the same
cycle, R7-8 at power-up with words already on the pins, a lane reset that
discards counts not yet at the core, and a skew loss while packets are open.
A clear while a code 3 event still waits behind an up or down report, with
another loss after it, raises no second event, because at most one waits;
the interface states it, and no bench runs it.

Protocol models
---------------

``make model`` builds and runs the two Murphi models in ``model/murphi/``
(about three minutes each, outside CI). ``model/murphi/FINDINGS.rst`` gives
what each covers, what it leaves out, the decisions taken and the
counterexamples found.

Block level
-----------

The testbench ``tb/umbriel_pcr_tb.sv`` drives both lanes double data rate at
50 MHz from generated sample streams, models the MAC on the command and event
streams and the FEC decoder with back-pressure, and checks events, FEC
framing, epochs, markers and the hard decisions of every soft symbol. The
lane model ``tb/umbriel_tb_lane.sv`` can also send extra byte pairs and words
between rounds without moving the rounds, swap two words of a round, reset
its lane after any byte of a word, and delay every round. A run can play
several cases one after another, each moved to its own first instant.

The testbench takes the block's size from the block itself. The first
READ after the core reset covers 0x00 to 0x07, and ID [15:8] gives
``LANES``. CHANNEL_ENABLE is judged against the channel count that follows
from it, and the rest of the word and the other registers against their
reset values. The testbench then loads the cases of that channel count:
those of four channels from ``tests/cases``, those of any other count from
``tests/cases/tb_<N>ch``. Both are written by ``tests/gen_tb_patterns.py``
(with ``--channels 12`` for the larger folder), which draws every scene
with the reference model and checks that the detector model flags every
packet within the testbench's start tolerance of 24 instants. No parameter
is overridden and nothing inside the design is read.

The runs are listed in the design file of each size and run under the
sign-off command's ``bench`` check. ``tests/run_bench.sh`` takes the runs
and defines from a design file (``BENCH_DESIGN``, by default
``design.json``), so ``make bench`` runs the four-channel list and
``BENCH_DESIGN=designs/umbriel_pcr12.json tests/run_bench.sh`` the
twelve-channel one. The workload run prints ``FIGURE symbol_cycles N``.

The four-channel runs play cycle for cycle as they did in release 1.1: the
MAC's and the decoder's pace are set from power-up, and the READ that gives
the size is the one the runs always began with. The logs of all twelve runs
on the RTL of ``f57c419`` are equal to those of the release 1.1 testbench
apart from the line that names the size.

``make lanes-check`` (outside CI, about 40 s) elaborates the block at
``LANES`` = 2, 4 and 8 with out-of-range selects as errors, runs the
testbench's ``workload``, ``lane0_reset`` and ``lane1_reset`` at the built
size, and runs the estimator testbench at 16 channels. Cases are written
for four and twelve channels only, so at 4 or 8 lanes the testbench stops
on the missing truth file.

The four-channel runs:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Run
     - Stimulus
     - Checks beyond the scoreboard
   * - ``workload``
     - ``workload``
     - Worst time from a symbol's last sample to its last beat, against
       15,360 cycles.
   * - ``strong_under_weak``
     - ``strong_under_weak``
     - Captures with RESTART and FEC ABORT of the weaker packet.
   * - ``back_to_back``
     - ``back_to_back``, then ``gain_step``
     - Lane 1 sends every round 250 ns (a third of an instant) after lane
       0 for the whole run, so rounds must still pair up by tag and
       instant. Channel 1 gets PACKET_END for the epoch that its first
       detection opens, one command after another from the packet's first
       instant until the DETECT has arrived (see Packet commands against a
       flag or an abort). Twelve instants before ``gain_step``, lane 0 sends
       two extra words with tags 0 and 1 behind its round while lane 1 is
       still behind. LANE_STATUS stays clear and ``gain_step`` is received
       in full.
   * - ``core_reset``
     - ``waves``
     - A core reset in a half-sent READ_DATA packet and 16 instants before
       an STF ends, and a second one between a WRITE header and its data.
   * - ``lane0_reset``, ``lane1_reset``
     - ``waves``
     - Two lane resets each, in mid-round and after a round, with a word on
       the pins in the first cycle after release. PACKET_END for an open
       stream from two instants before the first reset until its
       LANE_ABORT. After the first reset, which is released with the
       round's last word, LANE_STATUS must read 0 in all four fields.
   * - ``fec_backpressure``
     - ``workload``
     - The FEC decoder takes 35% of beats with long stalls. The MAC holds
       the event stream until instant 300 while every channel is detected,
       and no event is lost. RELEASE in the LTF, a stale PACKET_END,
       SYMBOL_LIMIT of 2, and a PACKET_END below the issued count, which
       ends the packet at once. Packet commands for an ended epoch get an
       ACK, for any other epoch ERROR 4.
   * - ``fec_stall``
     - ``workload``, 500 idle instants, ``workload`` with channel 0 quiet,
       then ``workload`` with the channels of each ring swapped
     - The FEC decoder stops for 600 instants after the first symbols. At
       least one stream must end in LANE_ABORT reason 3, with an FEC ABORT
       if it had sent symbols, and no channel is open 400 instants after
       the stall. Every packet of the two later cases is received in full
       with no abort. With channel 0 quiet, channel 1 alone uses ring 0
       after a sample fetch has held its burst token for a stale burst.
   * - ``config_traffic``
     - ``waves``
     - Before the stimulus, every error code with its framing cases, the
       read-back of every register written with all bits set, responses
       in command order through a stalled event stream, and a core reset
       between a WRITE header and its data. Then bad commands, register
       writes and channel switch-offs while packets run.
   * - ``framing``
     - ``waves``, then 1000 idle instants
     - A bad frame and a bad tag while packets run. In the idle part,
       LANE_STATUS counts per byte pair and per word shifted by one edge,
       tag errors of both lanes, saturation at 255, dropped words during a
       48-instant core reset, a round with two tags swapped, and one down
       and one up event for a lane reset in mid-word and one between
       rounds. Then lane 1 sends its rounds 400 ns late, for 100
       instants, for one round, and for two with a clear of LANE_STATUS
       between the two losses, and ROUND_STATUS and the code 3 events are
       checked (see below).
   * - ``frequency``
     - ``ifo``, ``drift``, then ``large_cfo``
     - The window 8 instants into the cyclic prefix for ``ifo``, the reset
       value after it.
   * - ``soft_exact``
     - ``cov/soft_exact``, then the first two groups of ``cov/ifo_range``
     - Every SYMBOL packet, header and all 24 beats, equal to the chained
       unit models (see below).

A quiet channel carries the noise of the ``idle`` case in place of its
words, and its packets are left out of the truth.

Packet commands against a flag or an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface takes a flag before a packet command of the same channel in
the same cycle and judges the command against the new epoch. The testbench
cannot see the flag's cycle, so it sends the commands one after another,
each as soon as the previous response has arrived, about every 9 cycles.
One of them is judged within a few cycles of the flag, but the testbench
does not know whether any landed in the flag's own cycle.

* In ``back_to_back``, every PACKET_END for channel 1 epoch 1 must get
  ERROR 4 (idle channel) up to the flag and ACK from then on, never ERROR 4
  after an ACK, and at least one of each. The acknowledged count is the
  only one that the channel gets, so ENDED must report it. The sweep sent
  349 commands, of which 347 got ERROR 4 and 2 got ACK.
* In ``lane0_reset`` and ``lane1_reset``, every PACKET_END for the open
  stream (channel 0) must get ACK up to its LANE_ABORT and ERROR 4 from
  then on. The sweep sent 25 commands, 23 acknowledged and then 2 with
  ERROR 4.

The sweeps reach the parser's wait for the restart controller, a branch
that no run reached before.

Exact soft symbols
~~~~~~~~~~~~~~~~~~

In ``soft_exact`` every SYMBOL packet on the FEC link is compared with the
output of the chained unit models (``model/chain.py``) for its case, and the
run stops at the first difference. The epoch field is left out, because the
models number each case's packets from 1; the scoreboard checks epochs
against the events.

* ``tests/cases/cov/soft_exact`` (``model/gen_soft_cases.py``) has two
  2-symbol packets at 20 dB SNR. The first takes two gain steps in its STF,
  which leaves a large norm shift in the weights. The second lies under a
  carrier half a tone off the grid, 10 dB below it and from another
  direction.
* ``tests/cases/cov/ifo_range`` (``model/gen_ifo_cases.py``) has three
  groups of four 2-symbol packets at 20 dB SNR, one per channel, starting
  within four instants of each other so that their LTF frames reach the
  estimator back to back. The carrier offsets are -8, 0 and +8 tones plus
  a small fraction. The testbench writes IFO_RANGE before each group.

.. list-table::
   :header-rows: 1

   * - Group
     - IFO_RANGE
     - Offsets on channels 0 to 3 (tones)
     - Offsets the models find
   * - 1
     - 8 (reset value)
     - +8.05, -7.95, +0.10, -8.10
     - 8, -8, 0, -8
   * - 2
     - 3
     - +8.05, -7.95, +0.10, +8.10
     - -2, 2, 0, -2
   * - 3
     - 15
     - -7.90, +8.05, -0.10, -8.05
     - -8, 8, 0, -8

With a range under 8 the true offset is out of reach, and the soft symbols
are those of the best wrong candidate, which the models give exactly. The
packets of this case start at a fraction of 0.1 to 0.4 of an instant.

Runs beyond the twelve
~~~~~~~~~~~~~~~~~~~~~~

``make bench`` runs the twelve runs, then ``ifo_range_full``, which the
sign-off command's list has no room for and which must pass as well. It is
``soft_exact`` with all three groups of ``cov/ifo_range``, the third at
IFO_RANGE 15 with four LTF1 frames back to back. It failed on the RTL when
it was written, because the searches ended after their channels' LTF2 had
begun (R7-5). The run once listed as ``fec_stall_recovery`` (R7-4) is now
part of ``fec_stall``. ``make bench`` also runs the twelve-channel runs
``resets``, ``packet_pairs``, ``config_framing`` and ``one_instant`` at
four channels, where they must pass too, and ``dropped_count``.

``dropped_count`` holds the core in reset while each lane sends 600 words
(150 instants at four channels, 50 at twelve) and then reads LANE_STATUS.
The interface gives [31:24] as a saturating count, so it must read 0xFF.

Two more runs at four channels each play one case of ``model/gen_cases.py``.
In ``second_match`` a packet at 22 dB SNR starts 11 instants after the end
of a 28 dB packet on its channel. The matched filter's match 16 instants
before its first full window lies over that packet's tail and passes every
bar of the filter path alone but the last. The packet must be detected
once and its symbols decoded. In ``step_in_preamble`` the gain index rises
by one 15 instants after a preamble's start, and the packet must be
detected once, with no RESTART.

Three more runs at four channels play one case of ``model/gen_cases.py``
each, written for faults at low input levels and in the refill hold:

* ``low_level`` has one 4-symbol packet a channel on a flat channel at gain
  index 0, at -40, -42, -44 and -46 dBFS per antenna with the noise 20 dB
  below (1 to 2 LSB rms), offsets within 20 kHz and start fractions of 0.17
  to 0.28. Every data symbol must be delivered and judged, with at most one
  wrong sign, which is the scoreboard's bound above 15 dB SINR. We keep that
  bound because a sound receiver gets every sign right at 20 dB per
  antenna (the reference receiver with ideal timing makes no error on the
  case), so a single wrong sign can only be an isolated error. On the RTL
  of ``edb3ead`` channels 2 and 3 got 16 to 21 and 4 to 10 signs wrong per
  symbol, and the run was a listed miss until the rounded offset sum, the
  scaled LTF2 slope bins and the FFT's halving that rounds half to even
  came in::

      BENCH FAIL low_level: channel 2 epoch 1 symbol 0: 21 of 192 hard decisions wrong at 20 dB SINR

* ``dip_phantom`` plays a packet at 21 dB SNR, -33 dBFS and +26.7 kHz,
  starting 0.2 of an instant after a sample, on channel 2. Lane 1 is reset
  from the gap after the round 544 instants after its first instant until
  word 0 of the third round after that. The sums refill from the round 548
  instants after the first instant, about 549 instants into the STF, and
  the first judged window lies in the sign-change dip. The
  packet was flagged at its start and must not be flagged again (the
  scoreboard's allowance for a flag on the rest of a cut STF is turned off),
  and a packet of the same strength 30 instants after its end must be
  flagged. ``+dip_reset_after=N`` moves the reset, and ``+dip_refill=round``
  or ``+dip_refill=core`` puts a round with word 1 left out on lane 1 or a
  core reset of three instants in its place.
* ``late_half`` leaves word 1 out of lane 0's round at instant 100, which
  loses the round and refills the sums. A packet at 20 dB SNR, -24 dBFS and
  +29.5 kHz follows on channel 0, its first STF sample 0.51 of an instant
  after instant 120, with noise at -44 dBFS. The block then numbers its
  instants exactly one behind the stimulus, so the flag's start is held to
  the start tolerance of 24 instants, and both data symbols must be
  delivered. ``+late_half_gap=N`` moves the lost round to N instants before
  the packet's first instant.

``dip_phantom`` and ``late_half`` pass on the RTL of ``edb3ead``, so they
are not listed as misses. We could not make either fail there. The sweeps
below played scratch copies of the two cases with the packet and the noise
drawn from other seeds, and none of their runs failed:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Run
     - Conditions
     - Runs, all passed
   * - ``dip_phantom``
     - lane reset after the round 530 to 604 instants into the STF, in
       steps of 2, on the committed case
     - 38
   * - ``dip_phantom``
     - lane reset, lost round and core reset 540 to 600 instants into the
       STF in steps of 4, on 8, 4 and 4 other seeds
     - 128, 64, 64
   * - ``dip_phantom``
     - lane reset 540 to 600 instants into the STF at twelve channels
     - 16
   * - ``late_half``
     - lost round 14 to 40 instants before the packet, on the committed case
     - 27
   * - ``late_half``
     - 12 seeds, start fractions 0.42, 0.47, 0.51 and 0.52, 20, 23 and 26 dB
       SNR, lost round 20 and 21 instants before the packet
     - 288
   * - ``late_half``
     - the same at twelve channels on 6 seeds
     - 144

The detector model of ``edb3ead`` agreed. Run from a refill on the same
scenes, it flagged no preamble twice for refills 540 to 603 instants into
the STF (43 seeds), and it flagged every preamble whose first instant lies
20 or 21 instants after a refill (41 seeds, the fractions and SNRs above).
In none of 896 scenes at start fractions 0.40 to 0.54, 20 to 26 dB and +29.5
or -29.5 kHz did an instant qualify before the filter's full alignment. In
the model's trace of the committed ``dip_phantom`` scene, and with the start
fraction changed to 0.5 and 0.8, the lag-16 test fails on every window from
the first judged one to instant 590 of the STF and passes at 591. The run
rule of ``edb3ead`` needed a longer run there. The present watch rules
decide that match on its rise and its strong run instead, and neither these
model runs nor the sweeps in the table have been repeated under them.
``model/gen_detector_cases.py --refill`` covers the nearest scenes (refills
500 to 639 instants into the STF at 20 and 25 dB, 26.7 kHz and start
fraction 0.2, static and two-tap) and flags none of them late (Detector
lanes in the specification). Each check was seen to fail on a scratch copy
of ``umbriel_lane_decision.sv``: with every watched match taken as new,
``dip_phantom`` fails with::

    BENCH FAIL dip_phantom: DETECT on channel 2 with start field 178, 592 instants after the start of the packet at 901, which was on air at the refill

and with none taken as new, ``late_half`` fails with::

    BENCH FAIL late_half: packet on channel 0 at instant 121, 21 instants after the round lost at 100, was not flagged

Both faults fail on the RTL of ``edb3ead`` in the detector's unit bench. The
phantom flag after the dip needs an echo (``refill_dip_echo``). The lost
preamble needs a signal under the older half of the first judged windows
that pairs with the STF at lag 16. With noise alone there, the lag-16 floor
keeps the filter path alone out until the filter's full alignment, where the
window energy has risen past HOLD_RISE_ALONE of ``edb3ead``. In
``refill_after_tail`` the round is lost 5 instants before a packet at 28 dB
ends, and a preamble at 20 dB (-24 dBFS, noise at -44 dBFS) starts 0.51 of
an instant after the instant 20 after that round, at +29.5 and -29.5 kHz on
the two channels. The first judged window holds the preamble's first 12 STF
samples and the packet's last 5. The filter path alone passes 4 and 5
instants later, at a window energy 58 (Q8.8) over and 62 under the lowest
of the watch, so ``edb3ead`` holds both channels and loses the preamble. On
a scratch tree with the ``rtl/`` of ``edb3ead`` and the new vectors, with
the case list cut to this case::

    refill_after_tail: expected flags never came, next 1a 2 0 fb c32f 4f81 1d40

Under the pairing rule neither match qualifies, and the preamble is flagged
at its start plus 31 on both channels.

Three more cases fail on the RTL of ``886f437`` and pass now. In
``under_stf_fraction`` a packet 9 dB over another starts inside its STF at
offsets 36.6 kHz apart, 0.46 of an instant after a sample, and must be
captured within 24 instants. The latest filter pass before its 9/8 match was
the one just before it, so ``886f437`` captured it 31.5 and 63.5 instants
late. In ``refill_dip_rise`` the first judged window after a lost round lies
in the sign-change dip of an STF with an echo and reads quiet, and the STF
after the dip was taken as a new preamble after a short strong run::

    refill_dip_rise: unexpected flag on channel 2 start 249

In ``refill_in_tail`` the round is lost 26 instants before a preamble, in
the tail of a packet 8.5 dB stronger that ends 2 instants before it::

    refill_in_tail: expected flags never came, next d 2 0 ee 473a ff6d 1d2e

Two more cases fail on the RTL of ``ad2a6d8`` and pass now. In
``refill_dip_level`` a round is lost 565 instants into an open STF, at
17.4 dB and -30 dBFS on a static channel and at 20 dB and -20 dBFS on a
two-tap one. The first judged window after the refill is not quiet, and
the STF after the dip reached its first match with a rise of 21 after a
lag-16 run of one on the first channel, and with no rise after a run of 10
and a strong run of one on the second. Either sign alone made the match
new::

    refill_dip_level: unexpected flag on channel 3 start 8

In ``refill_tail_close`` the round is lost 20 instants before a preamble in
the tail of a packet only 2.3 (static) and 2.6 dB (two-tap) stronger that
ends 3 and 2 instants before it. The first judged window holds the tail and
reads quiet, and the preamble's first match rose 12 and -3 over the lowest
window, short of HOLD_RISE_FIRST, while that window lay 27 and 76 under
the first one::

    refill_tail_close: expected flags never came, next 97 2 0 78 5ae 521a 195c

One more fails on the RTL of ``b5156f4``, whose ramp after a first window
that is not quiet needed a lag-16 run of 10. In ``refill_tail_near`` the
sums are refilled 13 instants before a preamble, in the tail of a packet
1.1 (static) and 1.8 dB (two-tap) stronger that ends 3 and 4 instants
before it, with the two packets at their own offsets. The first judged
window holds the tail and the first STF samples and is not quiet, and the
preamble's first match came after lag-16 runs of 8 and 5 with rises of 41
and 31::

    refill_tail_near: expected flags never came, next b0 2 0 91 de95 253e 2083

``python3 model/gen_detector_cases.py --tails`` sweeps the geometry of the
tail cases over 3,000 scenes (a packet at 15 to 30 dB ending 1 to 19
instants before a preamble at 20 to 26 dB, the refill 20 instants before
the preamble, start fractions 0 to 0.75, offsets 0, 20 and 29.5 kHz either
way, static and two-tap, the ring holding the words before the refill). The
preamble is lost or flagged more than 24 instants off its start in 11 scenes
(``model/detector_tails.txt``), all with the packet 0 to 6 dB over the
preamble and ending 1 to 5 instants before it, 10 of them on the two-tap
channel. ``--close`` narrows the packet's lead to 0.5 to 4 dB, with the
refill 17 to 30 instants before the preamble at -44 or -57 dBFS noise, and
loses 53 of 1,500 preambles. Both are an open weakness, listed in the
README.

Runs that fail on the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/run_bench.sh`` keeps a list of runs that fail on the RTL for each
design file. A listed run is still run and reported as ``MISS``, and the
script fails once one of them passes, so that the list is kept. An earlier
entry, ``lane_reset_drops``, was ``lane1_reset`` with all four fields of
LANE_STATUS checked, which read ``01000000`` on RTL 1.0 (R7-8).
``lane0_reset`` and ``lane1_reset`` now check all four fields after each
reset and pass.

Both lists are empty. The four-channel list held ``second_match`` and
``low_level`` (see above) until the RTL passed them. Both lists held two
other runs until the capture stopped its dropped-word count at 255
(``74310fa``):

* ``dropped_count`` read 0xB0 at both sizes, which is (600 - 512) x 2 = 176,
  as a count that wraps at 512 words per lane before it reaches the core
  gives. A framing run changed on a scratch copy to a core reset of 100
  instants (400 words per lane) at four channels read 0xFF. Release 1.1
  therefore under-reports the words dropped in a core reset longer than
  128 instants.
* ``config_framing`` at twelve channels met the same fault in the
  48-instant core reset of its framing part, in which each lane sends 576
  words, and read 0x84 ((576 - 512) x 2 + 4) where 0xFF is due.

Both read 0xFF on the fixed RTL.

Rounds lost to lane skew
~~~~~~~~~~~~~~~~~~~~~~~~

Every run reads ROUND_STATUS at its end. Runs without a reset in mid-traffic
must count 0 and see no LANE_STATUS event with code 3. A core reset or a lane
reset in mid-traffic may cost one counted round, so ``core_reset`` allows 1
and the lane reset runs allow 2, and each count must come with exactly one
event since the last clear. On RTL 1.1 every such run counted 0. [15:8] must
lie within 4 core cycles of the skew of the last paired round starts at the
pins, which allows the 25 ns that the synchronizers may spread a start and
one cycle of stamping. ``back_to_back`` (250 ns) reads 0 before and after
its stray words, which are no whole round. ``config_traffic`` reads 0x0A
alone and at the end of two longer READs, and gets ERROR 3 for READs
reaching 0x0B and WRITEs reaching 0x09 or 0x0A.

In ``framing`` each step is placed where the lane clocks put every pairing
decision under 350 ns or over 400 ns at the pins, and the edges actually
sent are checked afterwards. ROUND_STATUS must count exactly 1 after the
onset, at least 2 after the 100 instants, 2 after the single round, and 3
then 1 around the clear, and one code 3 event follows each clear, for lane 0
twice and for lane 1 after the clear between losses. A steady skew near the
window gives only a lower bound, because the pairing one instant apart runs
330 to 370 ns at the pins as the lane clocks drift, and the text guarantees
pairing only up to 350 ns. In the 100-instant step on ``14bba12``, 49
pairings fell in that band and the RTL lost no round among them. Every new
check fails on RTL 1.0, which refuses a READ of 0x0A and sends no code 3
event. With ID raised to version 2 on a scratch copy of 1.0, each check
still fails on its own point.

Such a placement exists only for some phases of lane 0 against the
instants. An instant is exactly 37.5 lane 0 periods, so lane 0 starts its
rounds with two lags behind their instants that alternate and hold for the
whole run. When the larger lag is above about 23.5 ns, no phase of lane 1
gives a certain three-round step, and the search ends with the stimulus
however long it is. ``framing`` and ``config_framing`` therefore start the
stream on the first core edge that keeps both lags at or under 20 ns, which
is never more than 3 core cycles away.
Lane 1 drifts 1.5 ns against the instants every two instants, which then
leaves certain steps at most 24 instants apart.

The simulator's seed moves the end of those commands by a few cycles
through the random handshakes of the MAC model. Before the alignment,
``config_framing`` at twelve channels passed under ``tests/run_bench.sh``
(Verilator's default seed) and failed under the sign-off command, which
adds ``+verilator+seed+1``::

    BENCH FAIL config_framing: no instant from 2675 gives certain skew decisions before the stimulus ends

With the alignment, seeds 1 to 12 pass ``config_framing`` at both sizes
and ``framing`` at four channels. The steps and their checks are unchanged.

We also ran ``workload`` with every round of lane 1 delayed
(``+lane1_delay_ns=N``) on RTL 1.0 (``20c1254``) and on RTL 1.1 with a
debug copy of the round assembler that prints each drop:

.. list-table::
   :header-rows: 1

   * - Lane 1 delay (ns)
     - RTL 1.0
     - RTL 1.1
   * - 250
     - 4 of 4 packets
     - no round lost, 4 of 4 packets
   * - 360
     - 4 of 4 packets
     - not run
   * - 370
     - 0 of 4 packets
     - 268 rounds lost and counted, 0 of 4 packets
   * - 400
     - 4 of 4 packets
     - one round lost and counted, then paired one instant apart, 4 of 4
       packets
   * - 1,000
     - 4 of 4 packets
     - one round lost and counted

The earlier table, which had every packet lost from 370 ns on, was taken on
``1fc491a`` and no longer holds. The loss is complete only close to the
48-cycle window, and a larger skew costs one round, after which the lanes
pair one instant apart. These runs are not part of ``make bench``.

Not covered at block level, and left to the unit benches where they have
one (see Unit level): a clear in the cycle of a loss, the code 3 event
behind a pending up or down report, a pending code 3 event while the event
stream stalls, saturation at 255 in a judged run, a skew loss while packets
are open, lane 0 sent late, a lane that stops without a reset, R7-8 at
power-up with words on the pins, overlapping lane and core resets, and a
lane reset that discards counts not yet at the core.

Twelve channels
~~~~~~~~~~~~~~~

The six-lane top runs the same testbench, built with ``UMBRIEL_LANES=6``,
on cases that the reference model draws at twelve channels. A simulated
instant of the six-lane top costs about twice that of the two-lane block,
so the content of the twelve release 1.1 runs would take about 70 s at
twelve channels, against the 40 s that all runs of a configuration may take
together. We therefore fold the twelve runs and the one-instant run into
eight runs whose packets fill the twelve channels side by side, taken from
the model's four-channel cases where they exist. A ninth run,
``capture_edge``, was added later for three mutant survivors, and a tenth,
``clean_strong``, for the weights' active-tone count (Mutants, below).

We fold rather than add an extra bench to the configuration. An extra bench
lifts the limit of twelve runs but not the time, which covers every run of
the configuration, and its runs do not count at a release, where the
one-instant run that tests DR-16 and DR-17 must count.

.. list-table::
   :header-rows: 1
   :widths: 15 17 34 34

   * - Run
     - Covers
     - Stimulus at twelve channels
     - Checks beyond the scoreboard
   * - ``workload``
     - ``workload``
     - The model's workload with two data symbols per packet, the starts 5
       instants apart (1,376 instants)
     - Worst time from a symbol's last sample to its last beat, against
       15,360 cycles.
   * - ``packet_pairs``
     - ``strong_under_weak``, ``back_to_back``
     - Even channels, one per ring: A at 10 or 20 dB and B 10 or 20 dB
       stronger, every B from instant 1,236. Channel 1: a packet and a
       second one two instants after its end. Channel 3: a busy packet.
       Channels 5, 7, 9 and 11: the model's gain-step packets. Lane 1 sends
       every round 250 ns late, and lane 0 sends two stray words at instant
       4, 60 instants before the first packet.
     - RESTART and FEC ABORT on six rings in one instant, PACKET_END against
       a flag on channel 3, LANE_STATUS and ROUND_STATUS around the stray
       words.
   * - ``resets``
     - ``core_reset``, ``lane0_reset``, ``lane1_reset``
     - Three waves of 1-symbol packets, starts 8 instants apart
     - A lane 0 reset in mid-round in the first wave's data, with PACKET_END
       against its abort; a lane 1 reset in the gap after a round before
       the second wave; a core reset in a half-sent READ_DATA 16 instants
       before a second-wave STF ends; the third wave received in full; a
       core reset between a WRITE header and its data after the traffic.
   * - ``fec_backpressure``
     - ``fec_backpressure``, ``frequency``
     - The model's workload on channels 0 to 2, its offset case on 3 to 6
       (offset 0 on channel 3), large offsets on 7 to 9 and drift on 10 and
       11, the groups 20 instants apart
     - Those of ``fec_backpressure`` on channels 0 to 3, with the window 8
       instants into the cyclic prefix for every packet.
   * - ``fec_stall``
     - ``fec_stall``
     - The workload, idle up to 130 instants after the stall, then the
       workload with the channels of each ring swapped and channel 0 quiet
     - The decoder stops for 300 instants from instant 1,230; at least one
       LANE_ABORT reason 3 and no open channel 106 instants after it; the
       last case received in full with ring 0 used by channel 1 alone.
   * - ``config_framing``
     - ``config_traffic``, ``framing``
     - Two waves, then 600 idle instants
     - The commands of ``config_traffic`` before the stimulus and its
       traffic in the first wave; the lost rounds of ``framing`` in the
       second wave's data; the lane errors and skew steps in the idle part.
   * - ``soft_exact``
     - ``soft_exact``
     - The model's two packets of ``cov/soft_exact`` on channels 0 and 1
       beside 2-symbol packets at IFO_RANGE 3 on channels 2 to 11
     - Every SYMBOL packet equal to the chained unit models.
   * - ``one_instant``
     - DR-16, DR-17, and the first group of ``soft_exact``
     - Twelve preambles in one instant at IFO_RANGE 8 (below)
     - See below.
   * - ``clean_strong``
     - The estimator unit case ``clean_strong`` at block level
     - One 3-symbol packet a channel at -20 dBFS without noise, at
       IFO_RANGE 6, the odd channels 7.95 tones low (below)
     - Every SYMBOL packet equal to the chained unit models, and no wrong
       sign on the even channels.

``make bench12`` runs this size and adds ``ifo_range_full``
(``soft_exact``, then twelve 2-symbol packets at IFO_RANGE 15 starting one
instant apart) and ``dropped_count``.

The folding leaves out some of what the four-channel runs do:

* Each lane is reset in one way only, lane 0 in mid-round and lane 1 in the
  gap after a round, where the four-channel runs reset each lane both ways.
* The drift and large-offset packets run with the window 8 instants into
  the cyclic prefix, not at the reset value of 4.
* The FEC stall lasts 300 instants instead of 600, and one recovery case
  combines the quiet channel 0 and the swapped rings.
* No packet starts after the lost rounds of ``config_framing``, so the shift
  of the instant numbering over a lost round is not measured at twelve
  channels. The resets measure it over a lane reset.
* The idle part for lane errors and skew is 600 instants. The skew steps
  begin about 190 instants into it and take about 140, and a step that
  finds no phase in time fails the run.

The sign-off command's ``bench`` check (``--only lock,design,bench``)
measured these sums of the run times (``rtl_simulation_s``) on the RTL of
``74310fa``, one run after the other. ``tests/run_bench.sh`` gives the sum
of the same runs in its ``listed runs`` line.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Sign-off command
     - ``tests/run_bench.sh``
     - ``bench_symbol_cycles``
   * - ``signoff/umbriel_pcr.toml``
     - 12
     - 27.9 s
     - 29.9 s
     - 2,838
   * - ``signoff/umbriel_pcr12.toml``
     - 8
     - 28.0 s
     - 31.9 s
     - 6,383 (11,303 in ``one_instant``)
   * - ``signoff/umbriel_lane_tile.toml``
     - 8
     - 27.3 s
     - not run
     - 6,383

The tile's bench is that of the six-lane top, with the same files, cases
and runs, and the tile is judged as ``dut.g_lane[2].u_tile``. The longest
twelve-channel runs under ``tests/run_bench.sh`` were ``resets`` (6.7 s)
and ``config_framing`` (5.6 s). On ``7cae0a9`` the two block
configurations took 28.2 s and 32.3 s.

The sums depend on the machine's load. The same configurations took 26.5 s
and 26.3 s on a quieter machine (``703786b``, with the three-wave
``config_framing`` of an earlier revision), and 35.9 s and 41.8 s on a busy
one. The twelve-channel runs are therefore kept close to the four-channel
ones, which share the 40 s. A larger top will take longer per instant, and
the next runs to fold are ``one_instant`` into ``soft_exact`` and a shorter
recovery in ``fec_stall``.

The one-instant run
~~~~~~~~~~~~~~~~~~~

``one_instant`` plays one packet per channel, all starting 0.2 of an
instant after instant 40, each with two data symbols at 20 dB SNR on a
static channel. Every channel carries an integer frequency offset of 8
tones, alternately positive and negative, with a fractional rest of 0.05
to 0.1 tone (+8.05, -7.95, +8.10, -8.05, +7.90, -8.10 tones, repeated).
IFO_RANGE stays at its reset value of 8, which the run reads back. The
generator checks that the detector model flags every channel in the same
instant, and the expected soft symbols come from the chained unit models
(``model/chain.py``), which find every offset.

The run checks at the ports:

* no LANE_ABORT (the scoreboard allows none) and no FEC ABORT marker, which
  fails without an abort event;
* one DETECT per channel, all with the same start field, so that all six
  lanes flagged their channels in the same instant and so offered their
  flags in the same cycles;
* every SYMBOL packet, header and 24 beats, equal to the models', which
  needs the right offset, since a channel that decodes at offset 0 gets
  about half its decisions wrong. No register reads back the offset found;
* both data symbols of every channel delivered, and the worst symbol within
  15,360 cycles (``FIGURE symbol_cycles``).

The RTL carries the assertions on the abort latency and on the flag to its
first replay read (``a0414a2``); this run drives six flags in one cycle into
them, and ``packet_pairs`` drives captures on six rings at once, so that
aborts of channels in different tiles meet. The detector model flags the B
packets of channels 0, 2, 4, 8 and 10 in one instant and that of channel 6
16 instants later.

Twelve-channel results
~~~~~~~~~~~~~~~~~~~~~~

We ran the twelve-channel runs on the RTL of the first six-lane top
(``f57c419``), after its top-level checks (``a0414a2``), and after the
second burst engine (``703786b``). On the first two, ``config_traffic``,
``framing`` and ``frequency`` still ran apart, and the packets of
``packet_pairs`` started at instant 16. Every failure in the table is the
RTL's:

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Run
     - ``f57c419`` and ``a0414a2``
     - ``703786b`` and ``7cae0a9``
   * - ``workload``
     - LANE_ABORT reason 3 on channel 3 at instant 756 (its timing burst,
       ready about instant 694, lost although the starts are 5 instants
       apart); channels 6 and 8 to 11 send symbol 1 first and END with
       index 2, so their first data symbol is lost; 12,995 cycles
     - pass, 6,155 and 6,383 cycles
   * - ``packet_pairs``
     - LANE_ABORT reason 3 on channels 1, 5, 9 and 11 at instants 726 to
       750 and on channel 0 at 1,898
     - pass
   * - ``resets``
     - ``f57c419``: the estimator's assertion that one user drives the
       shared multipliers fails at instant 1,090; with assertions off,
       channels 4 to 11 report one symbol in ENDED after the core reset and
       deliver none. ``a0414a2``: pass
     - pass
   * - ``fec_backpressure``
     - LANE_ABORT reason 3 on channel 3 at instant 756
     - pass
   * - ``fec_stall``
     - LANE_ABORT reason 3 in the recovery case, and channels 9 and 11 lose
       their first data symbol
     - pass
   * - ``config_framing``
     - ``framing``: the estimator assertion (``f57c419``), then LANE_STATUS
       [31:24] 0x84 after its 48-instant core reset (``a0414a2``);
       ``config_traffic`` passed; ``frequency``: LANE_ABORT reason 3 on
       channels 1, 5 and 9 at instant 729
     - ``7cae0a9``: listed miss, LANE_STATUS [31:24] read 0x84 where 0xFF
       is due; pass since the saturating count (``74310fa``)
   * - ``soft_exact``
     - LANE_ABORT reason 3 on channels 3, 5, 7 and 9, 16 of 24 soft symbols
     - pass
   * - ``one_instant``
     - LANE_ABORT reason 3 at instant 765 on channels 1, 3, 5, 7, 9, 10 and
       11, whose packets deliver nothing; five channels deliver both
       symbols, 5,289 cycles
     - pass, 11,411 and 11,303 cycles
   * - ``ifo_range_full``
     - LANE_ABORT reason 3 on channel 3
     - pass

The worst symbol of the twelve-channel runs on ``7cae0a9`` is 11,303
cycles, in ``one_instant``, where every channel's symbols are due in the
same instant. The staggered workload reaches 6,383 cycles, which the
sign-off command records as ``bench_symbol_cycles`` for this configuration.
Both are within the 15,360 cycles of a symbol period.

Findings of the twelve-channel work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The dropped-word count of LANE_STATUS wrapped at 512 words per lane
  until ``74310fa`` (``dropped_count``, see Runs that fail on the RTL). It
  affects release 1.1 for core resets longer than 128 instants.
* The detector model does not flag channel 5 of the model's own workload
  case at twelve channels: 20 dB SNR, two-tap, +4.9 kHz, starting 0.64 of
  an instant after a sample. The RTL of ``f57c419`` missed it too. Our
  twelve-channel workload moves starting fractions from 0.5 to 0.7 down by
  0.4, and the generator now fails on any packet that the detector model
  does not flag.
* A packet with gain steps on each antenna in its STF, starting 16
  instants after the stray words of ``packet_pairs``, was never flagged.
  The stray words end in a dropped round, which refills the detector sums,
  and the interface gives D up to 16 instants. The scoreboard treats a
  packet as free to be missed only up to 8 instants after a disruption,
  so the case now keeps every packet 60 instants clear of it. No
  four-channel run has a packet in that range.
* In ``back_to_back`` the stray words cost a counted round, with a code 3
  event for lane 0, when the stimulus started a few cycles later than in
  release 1.1 (an extra READ before it, on ``9de3870`` and ``f57c419``). The
  four-channel runs keep the release 1.1 timing, and the outcome of stray
  words behind a round therefore depends on the lanes' phase.
* Timing bursts were lost at twelve channels with starts 5 instants apart
  until ``703786b``, not only with preambles in one instant as DR-16
  computed.
* The bench cannot see a flag's cycle. That the six lanes flagged together
  is read from the DETECT start fields, which give the instant, and the
  lanes judge each instant on one schedule.

Coverage
--------

The sign-off command's coverage check runs the block-level testbench alone.
The figures come from ``signoff run signoff/umbriel_pcr.toml --only
design,bench,coverage,mutants`` (sign-off 1.6d) on a copy of the tree named
in each row.

.. list-table::
   :header-rows: 1

   * - Tree and benches
     - Lines
     - Branches
   * - ``c583477``, block-level testbench before the merge
     - 96.1%
     - 94.3%
   * - ``c583477``, twelve runs of that tree
     - 98.0% (3,883 of 3,962)
     - 96.4% (1,618 of 1,678)
   * - ``3b1d492`` with the testbench of ``d7b4e12``
     - 97.8% (3,927 of 4,014)
     - 96.3% (1,622 of 1,685)
   * - release run of ``a6a9542`` (``make signoff``)
     - 97.7%
     - 96.3%

The bar is 90% for both. On ``1fc491a`` the testbench of ``d7b4e12`` raised
the covered branches from 1,617 to 1,618 of 1,681 and left the lines at
3,903 of 3,989.

Four-state power-up
-------------------

``make xcheck`` runs ``tests/xcheck/xcheck_tb.sv`` on the RTL in the
simulator's four-state mode, with the real SRAM wrappers over the kit's SRAM
models. Memory contents and every register without a reset start unknown.
The testbench asserts the three resets with all clocks running, releases the
lanes after 20 core cycles and the core 10 cycles later, and then

* sends the word that the parser discards after a reset, reads ``ID`` and
  writes ``DETECT_THRESHOLD``,
* sends 64 rounds of low-level noise on each lane, past the 33 instants
  after which a detector lane judges its channels,
* reads ``LANE_STATUS`` and ``CHANNEL_STATE``.

On every falling core clock edge from the second cycle of reset on, it
requires ``cmd_ready``, ``evt_valid``, ``evt_last``, ``fec_valid``,
``fec_last`` and ``scan_out`` to be 0 or 1, ``evt_data`` and ``fec_data`` to
be known while their valid is high, and ``cmd_ready``, ``evt_valid`` and
``fec_valid`` to be low while the core reset is asserted. The run must also
see both responses, one lane-up event per lane and one instant per round,
so that the outputs are checked under traffic. It ends with ``BENCH PASS``
or ``BENCH FAIL`` and exits nonzero on a failure. ``make xcheck-bad`` runs
it with ``+skip_core_reset``, which leaves ``core_rst_n`` high from time
zero, and must see it fail on unknown outputs.

No preamble is sent, so ``fec_valid`` stays low and ``fec_data`` is never
checked while valid. Lane resets, command errors and back-pressure are left
to the block-level testbench. The run is on RTL, where an ``if`` or ``case``
on an unknown value takes one branch, so an unknown can be hidden there that
a four-state run of the netlist would show. No netlist is run in four
states yet.

Four-state check at six lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make xcheck12`` runs the same testbench on the six-lane top. The RTL list
and the ``UMBRIEL_LANES=6`` define come from ``designs/umbriel_pcr12.json``,
so the six lane tiles and the twelve-channel sizes are what is simulated.
The testbench takes the channel count from ``ID``, as at two lanes, and
sends twelve channel words a round on each lane. Two modules of
``tests/xcheck/`` are bound into the design:

* ``xcheck_tile_pins``, in every ``umbriel_lane_tile``. From the fifth core
  cycle after the core reset is released, the tile's ``rst_n`` must be high
  and every control pin in both directions known: the valids, readies,
  request and grant, the instant tick, the seek loads, ``flag_open``, the
  ring fill, the configuration, ``lane_id`` and the scan pins. The fields
  of a ring write, an instant, an abort, a seek, a flag, a fetch and a drop
  must be known while their valid is high.
* ``xcheck_end_state``, in the testbench. It dumps the whole design once,
  two instants after the last round, and ``tests/xcheck/xcheck12.py`` lists
  every signal left unknown there by unit
  (``build/checks12/xcheck12/unknown_state.txt``).

The run passes only with ``BENCH PASS``, 12 channels read from ``ID``, the
pin checks of tiles 0 to 5 each run under traffic (ring writes, and one tick
per instant of the testbench) and no unknown pin. It takes about 2 s. The
figures below are from ``make xcheck12`` at commit ``ebf3e76``, seed 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Channels read from ``ID``
     - 12
   * - Tiles checked, cycles each
     - 6, 7,021
   * - Ring writes and instants, each tile
     - 128, 64
   * - Unknown block outputs, outputs active in reset
     - 0, 0
   * - Unknown tile pins
     - 0
   * - Signals unknown after the traffic
     - 1,299 of 7,673

``make xcheck12-bad`` runs two faulty inputs, each of which must fail for
its own reason:

* The core reset is never asserted (``+skip_core_reset``). The testbench
  fails on ``cmd_ready`` at cycle 2, as at two lanes. It ends at its
  twentieth failure, in cycle 6, before the pin checks start, and a tile
  checked for no cycle fails the run too.
* ``tests/xcheck/xcheck_tile_fault.sv`` drives tile 3's ``flag_open``
  unknown for 8 cycles, 1,000 cycles after the reset. The block's outputs
  stay known and the testbench passes, while tile 3's pin check, and no
  other, reports ``xcheck_tb.dut.g_lane[3].u_tile.flag_open`` 8 times.

The signals left unknown after the traffic are these:

* In every tile the detector's autocorrelation sums become unknown at the
  first judgement (core cycle 3,647, about 33 instants into the traffic)
  and stay so to the end of the run, and with them the per-channel decision
  state ``u_detector.u_decision.quiet`` and the metrics it is judged on
  (``u_detector.u_metrics.power``, ``flag_sum_re``, ``flag_sum_im``, the
  ``judge_*`` and ``pass_*`` signals). A trial run of 300 instants, outside
  the check, ended with the same state unknown. The first unknown is the
  ring's read data at core cycle 529, a word that was not written since
  power-up, which the SRAM model reads as unknown. A sliding sum that has
  taken in such a product keeps the unknown. The tile pins and the block's
  outputs stay known, but an ``if`` on an unknown takes one branch in RTL,
  so a four-state netlist run may carry it further. In three
  trial runs outside the check, the rings of tiles 0 and 4 were filled with
  three different random contents before the run. All three ended with the
  same sums and decision state, so a stable power-up content leaves the
  sums exact by the end of the run, and the unknown comes from the model's
  unwritten words alone. The judgements between instants 33 and 64 were not
  compared. While the sums stay unknown, the check cannot see an unknown
  that the decision logic itself might make. The two-lane run ends with the
  same signals unknown in its two tiles.
* The only unknown state of the six-lane top that the two-lane block does
  not show is the datapath of the synchronizer's burst engines
  (``u_synchronizer.g_timing_engine[*].u_engine``, 228 signals), which take
  the place of the two-lane timing path. No burst reaches them, because no
  preamble is sent.
* The rest lies in datapaths that no packet reaches (the FFT pipeline, the
  rotators, the estimator's front end, weights and output) and in the data
  of transfers whose valid stays low.

No preamble is sent at six lanes either, so no flag, fetch or drop is
valid and their fields are never checked. Unpacked arrays and the SRAM
contents are left out of the listing.

Mutants
-------

On the RTL of ``90bf196`` the twelve-channel bench caught 25 of the 30
mutants over all modules (bar 26), and the row ``umbriel_pcr12:mutants:all``
of ``signoff/pending`` held the miss. With the run ``clean_strong`` it
catches 26 of 30, and 14 of 20 in control logic (bar 14), so nothing fails
under that row any more. The survivors over all modules are the FFT stage-7
saturation and the idle frame-buffer read of release 1.1, the tile's instant
counter, which is read only after its first cycle, and one bit of the offset
search's first product. The weights' active-tone count of a seven-tone group
is now caught. It shows only where the found offset lies out of reach (see
The weights' active-tone count, below).

The release run of release 1.1, commit ``02d5c4e`` (record
``runs/013_release_1_1.rst``), caught 26 of 30 mutants over all modules and
14 of 20 in control logic, against bars of 26 and 14, with the block-level
testbench alone, and proved seven more equivalent. The draw is that of 1.0,
and no survivor lies in the logic that RTL 1.1 added. One mutant that 1.0
caught survives on 1.1: the first stage of lane 1's reset synchronizer
stuck at 1. On 1.0 the lane left reset one edge early, took the word on
the pins at release and counted it as dropped. RTL 1.1 no longer counts
words before the write side first runs (R7-8), which was the only effect
the bench saw, and no run yet shows the early release. It is listed here
until a test sees it.

The release run of ``a6a9542`` (``make signoff``, record
``runs/011_release.rst``) caught 26 of 30 mutants over all modules and 15 of
20 in control logic, against bars of 26 and 14, with the block-level
testbench alone, and proved seven more equivalent. Its draw and survivors
are those of the earlier runs on ``1fc491a`` and ``3b1d492``, which gave the
same counts with this testbench (25 and 14 before it).

Two survivors of the earlier runs are now caught:

* The abort while the sample fetch holds its burst token is caught by
  ``fec_stall``. A stale burst leaves the fetch of ring 0 in its hold state
  for channel 0. With the mutant an abort no longer frees it, and channel
  1's next packet, the only one on ring 0 in the quiet case, loses its
  windows (LANE_ABORT reason 3).
* The first stage of lane 1's reset synchronizer stuck at 1 is caught by
  ``lane1_reset``. The lane then leaves reset one edge early, takes the
  whole word on the pins at release and counts it as dropped.

The survivors over all modules:

* The FFT's last-stage limit. Derotated samples are at most 2,896 in
  magnitude, so a stage-7 difference stays below 46,400, while the limit
  acts only from 65,535. No input reaches it.
* One bit of a partial sum of the offset search (``first_im[9]``). It
  changes only close decisions, and the second group of ``cov/ifo_range``,
  which puts the true offset out of reach, changes no decision with it.
* Idle reads of FFT buffer 1 by the output pass. The front has priority,
  and every read result is taken on a fixed cycle, so no output sees them.
* The detector's lost-instant clear on lane 1. Lane 1 loses instants only
  when both its flag slots wait and a third flag is wanted, which takes a
  capture on a channel whose flag is still held by a full event queue, and
  the lane must then resume exactly 257 instants later. The testbench
  cannot time this from the ports without copying the detector's internal
  timing, and no check at the ports reads the sums that the clear restarts.

The survivors in control logic:

* The round assembler's ready term (lane 1 more than four words behind lane
  0). At four channels a round fills the four-word buffer exactly, so a
  fifth word of lane 0 can arrive before lane 1's round only when lane 0
  sends extra words, and then both the RTL and the mutant drop the round
  and pair the next one. ``back_to_back`` now sends such words, but the
  outcome is the same.
* The capture's dropped-word mark (``u_capture1``), which appears
  unreachable. A lane reset clears the read side's request one cycle before
  the read side stops, and with or without the mutant the seen counts are
  zero before the lane is linked again.
* The detector's settle count, the estimator's weights-pending term at an
  LTF1 frame start and the front's job drop between the two antenna passes.
  Each needs an event a few cycles inside a unit that no port sequence can
  place.
* On RTL 1.1, the first stage of lane 1's reset synchronizer stuck at 1
  (see above).

The six-lane top
~~~~~~~~~~~~~~~~

``signoff run signoff/umbriel_pcr12.toml --only
lock,design,bench,coverage,mutants`` runs the ten twelve-channel runs on
the six-lane top. The draw differs from that of the two-lane block, because
every lane tile and its units are instances of their own there. The figures
below are from that command on commit ``6151b78``, with run 018
(``runs/018_twelve_channel_function.rst``) beside them, and from ``make
function-twelve`` (``--only lock,design,bench,mutants``, no coverage) with
``clean_strong`` added. That run's bench time was taken on a busy machine,
where the nine earlier runs took 54.1 s under ``tests/run_bench.sh``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - ``6151b78``
     - With ``clean_strong``
     - Bar
   * - Lines
     - 97.7%
     - 97.7%
     - not run
     - 90%
   * - Branches
     - 96.1%
     - 96.1%
     - not run
     - 90%
   * - Mutants over all modules
     - 23 of 30
     - 26 of 30
     - 26 of 30
     - 26
   * - Mutants in control logic
     - 15 of 20
     - 15 of 20
     - 14 of 20
     - 14
   * - Bench runs, simulation time
     - 8, 32.3 s
     - 9, 34.7 s
     - 10, 54.0 s
     - 12, 40 s

The run ``capture_edge`` was added for three survivors of run 018. Its case
(``tests/cases/tb_12ch/tb_capture_edge``, written by
``tests/gen_tb_patterns.py --channels 12 capture_edge``) has five packets,
and word 7 of each truth record gives the detector model's outcome for the
packet: the strength of its flag, or no flag. The scoreboard expects exactly
that outcome, also where the power rule alone would allow either, and
compares the strength word of the DETECT or RESTART with the model's. The
case holds three tests:

* Channel 9, the second channel of lane 4, carries packet A at 10 dB SNR
  and, 700 instants later, once A's reference has frozen at 0x1E44, a
  preamble B 5.64 dB stronger. B's best qualified instant reads 2/256 of a
  log2 unit under the reference plus the capture margin, so B must not be
  captured. We found the level by bisection with the detector model, and
  the generator stops unless B stays 1 to 3 steps under the bar with bit 2
  of the reference set.
* On channel 10 antenna 1 runs four gain indices above antenna 0, so that
  its filter power at the flag has its leading one at bit 10 and its
  strength is level with antenna 0's. The DETECT must carry the model's
  strength, 0x22B6.
* Channel 6's one-symbol packet ends 8 instants after channel 10's. The
  testbench holds ``fec_ready`` low for 100 instants from the header of
  channel 10's symbol, so that channel 6's symbol waits in the estimator's
  queue while its END comes due, and the END must still follow the symbol.
  The six symbols before it put it in the third of the queue's four
  entries. Only two channels are busy then, so no timing burst is dropped.
  The run fails if the hold ends less than 72 instants after channel 6's
  last sample or before its ENDED event.

Each new check was seen to fail on the mutant that it was written for, in
the sign-off run's mutant simulations (``mutants/runs/NUMBER.log``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Failures in ``capture_edge``
   * - 3
     - ``queue_channel[2] == 6`` inverted in the END hold
     - channel 6 epoch 1 ended after 1 symbols and has no END marker
   * - 8
     - bit 2 of lane 4's reference for its second channel held at 0 in the
       capture bar
     - RESTART on channel 9 gives start 217, the packet starts at stimulus
       instant 761 (error 32), and then: RESTART on channel 9 for the packet
       at 761, which is disabled or too weak to capture
   * - 29
     - bit 0 of lane 5's energy log2 exponent inverted at the bit-10 step
       of the leading-one search
     - DETECT on channel 10 for the packet at 441 gives strength 23d8, the
       detector model's flag 22b6

The run's own guards were seen to fail on copies of the testbench built for
the purpose, each on its bad input:

* a hold of 40 instants: the decoder resumed 40 instants after channel 6's
  last sample, 72 are needed;
* a hold released at once: channel 6's packet had not ended with its symbol
  still to send when the decoder resumed;
* a hold on a symbol index that never comes: channel 10's last symbol did
  not come out within 320 instants of its packet's end;
* the ``one_instant`` case played under this run: the case does not end with
  a one-symbol packet 8 instants behind another.

The generator stops on B 10 steps under the bar (5.50 dB over A), on a
model flag that no packet explains (a capture of B at 6.00 dB, 96 instants
into its STF) and on channel 5's packet moved to instant 5.2, where the model
does not flag it.

Three readings of run 018 were wrong. Mutant 3 inverts one of the 48
compares, that of queue entry 2 against channel 6, so only a symbol of
channel 6 in that entry shows it. With one symbol in the epoch the END is
then dropped as empty rather than sent early. Mutant 8 masks the reference
of the lane's second channel (the multiplexer's input for ``held[0]`` low),
so it is channel 9 and not channel 8. Mutant 29 changes every energy whose
leading one is at bit 10 or below, not only at bit 10.

These survivors stand:

* Lane 1's ``instant_now`` register without its reset. It keeps its old
  value for the first cycle after a core reset only, when the sample fetch
  has no seek and the detector no tick to use it.
* The output pass's frame buffer request held high, a survivor of release
  1.1 as well. The front has priority, so the extra requests are idle
  reads of FFT buffer 1 whose data no output uses.
* The FFT's last-stage limit, unreachable as on release 1.1.
* Bit 9 of the offset search's partial sum (``first_im[9]``). It moves each
  tone's differential product by 64 after the shift. In the estimator
  model with the change applied, the offset metrics of the ``soft_exact``
  case move by 128 to 5,200, while the chosen offset leads the next by at
  least 9,380, so no decision changes. Fifteen other seed sets of its
  group at ``IFO_RANGE`` 3 gave leads of at least 7,700 and no change,
  because an offset of 8 tones always reads best at 2 tones there. At
  ``IFO_RANGE`` 1 the candidates of such a packet lie close, and two of six
  seed sets changed a decision in the model, but no exact-symbol run
  searches at that range, and moving the ``soft_exact`` group to it would
  give up its test of range 3 with twelve LTF1 frames together.
* In control logic, as in run 018: the timing engine's drift case match,
  lane 1's flag-queue ``keep_out`` term, lane 0's ``target_high`` load
  condition, the estimator's weights-pending term at an LTF1 frame start
  and ``u_capture1``'s dropped-word mark. They were not analysed again.

The two-lane block's runs (``design.json``) pass with the new scoreboard
rules, since its truth files give no model outcome. The capture test sits
2/256 of a log2 unit under the bar by design. A change of the detector's
arithmetic that moves B's strength by that much fails the run on a correct
design, and the case must then be written again. The END hold is tested for one queue entry and channel only, and the
model's strength is compared only in this case.

The weights' active-tone count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 6 of the draw holds bin 7's active bit at 1 where the weights' walk
adds bin 6 to the group's count (``rtl/umbriel_est_weights.sv`` line 138,
the second step of the unrolled walk, ``mutants/mutated.v`` of the sign-off
run). The count then reads one high only in a group whose bin 6 is active
and bin 7 is not. The load is ceil(n / 4) LSB at covariance exponent 0, 2
for both seven and eight tones, and ceil(5n / 2) LSB above it, 18 against
20. A run shows the mutant only if both of these hold:

* The offset that the search finds is 2 or 7 modulo 8, so that the band
  edge or DC falls between bins 6 and 7 of a group. After the lag-16
  estimate only multiples of 8 remain, so a packet within reach of
  IFO_RANGE never gives such a group, and neither does a clean strong
  packet at offset 0.
* That group's covariance exponent is above 0, and one antenna's residual
  is near zero, so that the 2 LSB count against its diagonal.

Out of reach, the search settles on the best wrong candidate. In the model
a packet 8 tones high or low gives -2 or +2 at IFO_RANGE 2 to 5, and +2
leaves the group of bins 48 to 55 without signal. At IFO_RANGE 6 and 7 a
packet 7.95 tones low gives -6, and group 5 (bins 40 to 47) then has seven
active bins, five of them with signal.

``clean_strong`` (``tests/cases/tb_12ch/tb_clean_strong``, written by
``tests/gen_tb_patterns.py --channels 12 clean_strong``) plays one 3-symbol
QPSK packet on every channel, flat, at -20 dBFS per antenna, with the noise
at -120 dBFS and the start on instant 40. The testbench writes IFO_RANGE 6
at instant 4.

* The even channels have no offset. Both LTF symbols are sampled alike and
  the residual is zero. All 18 of their symbols must be judged, with no
  wrong sign.
* The odd channels arrive 7.95 tones low and decode at -6. A carrier at bin
  44.5, 10 dB below the packet and on antenna 0 alone, raises group 5's
  exponent to 4, while antenna 1's diagonal holds 1 to 95 LSB against a load
  of 18. Their truth carries the model's own sign errors, so the scoreboard
  passes over their signs, and only their soft values are held to the model.

The generator stops unless the model finds 0 and -6 as planned, gets every
sign of the even channels right, and gives other soft symbols on an odd
channel when every seven-tone group is loaded as eight tones (channels 5, 7
and 11).

We applied the mutant by hand to a copy of the RTL outside the repository
and ran it with ``BENCH_RTL_DIR``. ``clean_strong`` failed, while
``soft_exact`` and ``one_instant`` passed on the same copy::

    BENCH FAIL clean_strong: soft symbol of channel 5 epoch 1 symbol 0, beat 23: expected 7f7f8192817f7f81, got 7f7f819a817f7f81

A first copy that counted all eight bins of every used group failed all
three runs, so it was not the mutant of the draw. In ``make
function-twelve`` the mutant failed ``clean_strong`` with the same line
(``mutants/runs/6.log``). The run took 3.2 s alone under
``tests/run_bench.sh``, and 3.7 s with the machine busy. Only the three odd
channels whose antenna 1 diagonal holds 1 to 4 LSB (5, 7 and 11) show the
count, and the odd channels' signs are not judged.

The lane tile's own bench
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's mutants are drawn in its own RTL and, with the tile tested where
it stands, caught by the twelve-channel bench at ``dut.g_lane[2].u_tile``.
That bench flags each channel a few times per run and never holds a flag
back, so record 019 left 17 of 30 and 13 of 20. The tile now has a bench of
its own, ``tb/tile/umbriel_lane_tile_tb.sv``, which the tile's sign-off runs
as an extra bench beside the block bench (``[[extra_bench]]`` in
``signoff/umbriel_lane_tile.toml``). An extra bench counts for coverage and
mutants but not at a release, so the release figures of the tile stay those
of the block bench alone until its own runs reach these cases.

The bench holds one tile as ``dut`` at lane 5 and drives only its pins. It
does not reach inside the tile, because the mutated tile is a flat netlist
without the RTL's own checks. ``make tile-bench`` builds it and runs the
configuration's runs (``tests/tile/tile.mk``), and ``make
tile-bench-cases`` writes the cases again.

* The detector runs read ``tests/cases/tile_*/lines.hex``, one instant a
  line: ring words of both channels, fill, ``flag_open``, an abort, the
  thresholds and margin, and how long ``flag_ready`` stays low from the
  tick. ``flags.hex`` holds the lane model's flags (``model/detector.py``).
  Both files are written by ``tests/gen_tile_patterns.py``. Every taken flag
  is compared in order, all fields, and a flag may not change while it
  waits.
* The fetch run is written in the bench. A stand-in for the merge grants
  the token and takes samples, and a shadow of the ring gives each sample's
  word. Samples must follow the expected bursts in order (either channel's
  burst may come first), never start before the burst's last instant is
  written, and never show a channel and epoch that an abort at the pins has
  closed, unless a seek of that epoch came later. A drop needs a stale
  seek. The request stays low for two cycles between bursts, and no sample
  is offered without it.
* The fetch run ends with a burst of 48 samples on each channel while the
  ring is idle: the ticks are stopped, so the lane reads nothing, and the
  bench makes every ring write itself. Each sample then takes one cycle at
  the pins, and the burst loses one more for every cycle that the ring
  spends on a write and for every replay read, which goes ahead of the
  burst. Inside each burst the bench places a write of two words, a replay
  load of the other channel, and a replay load in the first cycle of
  another write, so that the ring refuses the replay read in its load
  cycle and the next. The burst must last exactly 53 cycles from its first
  sample to its last (47, two writes of two cycles and two replay reads).
  Channel 1's burst is the timing burst after a replay start, which becomes
  ready only with ticks, so the merge stand-in holds its grant until the
  ring is idle.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - Content
     - Survivors of record 019 it catches
   * - ``tile_weak``
     - A clean STF 46 dB under full scale on one antenna, so R stays under
       2^13, with the other antenna silent at gain index 9. The other
       channel flags an STF at a different normalization step.
     - 9 (log2 below 2^9), 20 (P shift at sR 0 and 2)
   * - ``tile_ramp``
     - A capture 18.1 dB over an open packet, at the power at which R
       crosses 2^21 at the flagged instant, while the other channel sits at
       sR/2 = 2. The generator checks the step on the model.
     - 23 (previous instant's sR), 15 (flag age)
   * - ``tile_hold``
     - The fill restarts 260 instants into an STF, and a packet 6 dB over it
       clears the hold reference at the largest margin that lets it through
       (found by the generator on the model).
     - 11 (held strength, larger gain index), 23
   * - ``tile_queue``
     - Flags of both channels held 32 instants, and a capture wanted while
       both wait, released 88 cycles after its tick. The tracked epoch is
       then aborted with the channel left open, so the rest of the STF is
       held, and a packet 12 dB over it must then be flagged as new, not
       as a capture.
     - 14 (held qualification), 104 (epoch while waiting), 23
   * - ``tile_skip``
     - The instant count skips 50 with the fill at 33, after every ring word
       was written once. The lane must clear and refill its sums.
     - 5 (sum clear), 23
   * - ``tile_watch``
     - A gain step inside a tone on one channel at a refill, and a preamble
       flagged from the watch on the other, over a tone that keeps its
       windows from reading quiet.
     - 93 (stepped flag)
   * - ``fetch``
     - Replay pointers held valid through bursts, a burst on a ring written
       without ticks (so that the lane reads nothing) with a replay load in
       it, aborts in the cycle of a seek and the cycle after, windows of
       both channels, a grant that comes with the tick that readies the
       other channel's window, an abort mid-burst and a stale seek. At the
       end, a burst of each channel on an idle ring with a write, a replay
       load and both together inside it.
     - 2 (replay pending), 18 and 92 (seek kept after its abort), 96 (last
       instant of a burst), and 13 of the present RTL (replay read refused
       twice)

Checks seen failing
^^^^^^^^^^^^^^^^^^^

Every check of the bench stops a run on a bad input. The mutants give most
of them, on the mutated tile of record 019 with the bench as committed.
``make tile-bench-faults`` (``tests/tile/faults.sh``) gives the rest: it
builds the bench on broken copies of the tile, without the RTL's own
checks as the mutated tile is, and runs it on altered cases. Each must
print its check's message.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Bad input that stopped it
   * - Flag fields against the model
     - mutants 5, 9, 14, 20, 23; ``flags.hex`` with one strength raised by 1
   * - A model flag that never comes
     - mutants 11, 93, 104
   * - A flag the model does not have
     - mutant 15, and mutant 26 in ``fetch``
   * - Flag unchanged while it waits
     - decision copy that pops without ``flag_ready``
   * - Burst delivered within its time
     - mutants 22, 27, 100
   * - Sample order, channel, epoch and instant
     - mutants 12, 102; fetch copy that keeps a granted burst queued (a
       sample outside any expected burst)
   * - Samples of this lane's channels only
     - mutant 95
   * - Sample word equal to the ring's
     - mutants 8, 94
   * - No sample of a closed epoch
     - mutants 18, 92
   * - Gap between samples on a free ring (at most 4 cycles)
     - mutant 2 (79 cycles)
   * - Burst started before its last instant was written
     - fetch copy that readies a window one instant early
   * - Drop with no stale seek, no sample or drop in a detector run
     - mutants 96, 97
   * - Stale seek reported once, for its channel and epoch
     - mutant 110; fetch copy that reports the drop for lane 2
   * - Burst on an idle ring 53 cycles long
     - mutant 13 (52 cycles)
   * - Request low for two cycles between bursts
     - tile copy whose token skips its release cycle
   * - Sample offered without the request
     - tile copy that drops the request before the output stage is empty
   * - Sample unchanged while it waits
     - tile copy whose output stage ignores ``fetch_ready``
   * - ``scan_out`` low in functional mode
     - tile copy that drives ``scan_out`` to 01
   * - Case files missing or unreadable
     - a case name with no folder, a line cut after six fields

Results
^^^^^^^

``signoff run signoff/umbriel_lane_tile.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit ``6151b78`` took 26
minutes. The seven runs of the tile's bench take 0.08 to 0.32 s each there,
1.5 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 019
     - ``6151b78``
     - Bar
   * - Mutants over all modules
     - 17 of 30
     - 26 of 30
     - 26
   * - Mutants in control logic
     - 13 of 20
     - 17 of 20
     - 14
   * - Lines, branches
     - 96.6%, 96.1%
     - 97.8%, 97.3%
     - 90%

The tile's bench catches 2, 5, 9, 11, 14, 15, 18, 20 and 23 over all
modules and 92, 93, 96 and 104 in control logic. The check still fails on
the two rows of ``signoff/pending`` for these bars, which nothing fails
under now. At a release only the block bench counts, and it alone gives
17 of 30 and 13 of 20.

On the RTL of ``dbfa32e`` the same draw gave 25 of 30 and 16 of 20 with
the bench of that commit (``signoff run signoff/umbriel_lane_tile.toml
--only mutants -j 6``, 18 minutes). Two mutants that ``6151b78`` caught
survived there, 10 and 104 (below). With the idle-ring bursts of the fetch
run, the same command on ``99e1b79`` catches 13 as well (19 minutes), and
with packet D of ``tile_queue`` on ``f5feb75`` also 104 (19 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dbfa32e``
     - ``99e1b79``
     - ``f5feb75``
     - Bar
   * - Mutants over all modules
     - 25 of 30
     - 26 of 30
     - 26 of 30
     - 26
   * - Mutants in control logic
     - 16 of 20
     - 16 of 20
     - 17 of 20
     - 14

Mutant 13 changes the pending bit of local channel 0 only, so only channel
1's burst, with channel 0's replay loads in it, shows it. On the mutated
tile of the draw the fetch run stops with::

    BENCH FAIL burst of channel 11 took 52 cycles from its first sample to its last, expected 53

A copy of the RTL with the same change made by hand in both channels,
outside the repository and built without the RTL's own checks, fails both
bursts with 52 cycles, while the RTL gives 53 for both.

Mutant 104 steps a channel's epoch whenever a flag is wanted, not only
when it is taken, so in ``tile_queue`` the lane's epoch of B no longer
matches the abort, which the lane then ignores. Without D the RTL and the
mutant both hold the rest of B's STF, the RTL because B was aborted and
the mutant because it still tracks B. D shows the difference, on the
mutated tile and on a copy of the RTL changed by hand in the same way::

    BENCH FAIL tile_queue: flag channel 10 capture 1 start 90 p 7103 0006 strength 2023, model's flag of instant af: channel 10 capture 0 start 90 p 7103 0006 strength 2023

At a release only the block-level testbench counts, and it alone still
gives 15 of 30 and 13 of 20 (50% and 65% in the check's notes), against
bars of 26 and 14.

The survivors over all modules. We judge each by reading the RTL and find
no input that reaches a port, so we take all four as equivalent at the
tile's pins. The check's own analysis ended undecided on each, at its time
limit (``mutants/proofs/spread*.log`` of the run).

* 4, the value of ``list_active`` held at 1 where the list steps to its
  next operation (``rtl/umbriel_lane_metrics.sv`` line 151). The step is
  taken only on an issue, which needs ``list_active`` already high.
* 10, ``~macro_write`` held at 1 in the ring macro's read enable
  (``rtl/umbriel_sram.sv`` line 42), so that a write also reads and the
  macro's output takes the written word. The read register loads the
  macro's output one cycle after every access, and the ring hands read
  data to the lane or the fetch only two cycles after a grant of theirs,
  which was a read. The written word is therefore loaded only into a read
  register that no reader takes in that cycle. This is a read that no
  output uses, which the check sets aside when its analysis finishes.
* 17, ``sum_p_re`` without its reset. The first instant after any reset
  clears the sums, because the lane has no previous instant, before a
  product is added, and the sum is read only at a normalization step,
  which follows the instant's own products.
* 25, bit 1 of the tap index inverted where the filter adds the missing
  ones of negative digits (``re_ones[tap]`` in antenna 0's imaginary
  product). The change swaps the correction between taps t and t xor 2,
  which always lie in the same eight-tap segment. The taps have no
  imaginary part, so a product and a segment sum are both 20 bits wide
  and add modulo 2^20 without sign extension, and every segment is summed
  over all eight taps in order, because an instant's reads always run to
  the end before the decision lets the next instant start. Every segment
  sum is therefore unchanged.

The survivors in control logic, none of them analysed again on the
present RTL:

* 90, ``list_channel`` without its reset. It is set at every instant start
  and read only while ``list_active``, which resets low.
* 106, the held count's default taken from channel 1. The default is the
  count of a channel in NORMAL mode, which is never read there, and the way
  out of NORMAL (an unjudged instant) loads it again.
* 107, the flag's lag-16 sum loaded in every cycle but the normalization
  step. The decision takes it only with a judgement, and each channel's
  judgement comes before the next channel's normalization moves
  ``norm_channel``, so it still holds the same value then.

Some stimulus of these runs was placed with the model and is worth knowing
when the lane changes:

* ``tile_ramp`` depends on R crossing 2^21 at the flagged instant; the
  generator stops if the model no longer shows it.
* ``tile_hold`` sets its margin by search, so any change of the lane's
  strengths moves the margin with it.
* ``tile_watch`` holds at one tone and preamble level found by a screen of
  the model (tone 5 dB over the noise, preamble 3 dB over the tone); other
  levels let the preamble's leading edge read quiet.
* ``tile_queue`` releases ``flag_ready`` 88 cycles after the tick. The RTL
  reports an instant tick that finds the lane still busy, so the hold must
  end before the next tick; 84 to 92 pass on the RTL. For the same reason
  no run loses an instant, and the sum clear is reached through the skip in
  the instant count instead, which the round assembler itself never makes.
  The lane's rule for an instant that is not the next one is what is
  tested. Mutant 104 steps the epoch in every cycle in which a flag is
  wanted, also while the capture waits for room, and the epoch has three
  bits, so the case shows it only where the count of those cycles is not
  a multiple of eight. On the mutated tile of the draw it is caught with
  the release at 88 and 90 cycles, and not at 89.
* The burst on a free ring writes the ring without ticks, as the lane stop
  of the detector unit bench does.

Open findings
~~~~~~~~~~~~~

* No top-level case starts a packet at a fraction of an instant. Packets
  that start 0.55 to 0.6 of an instant after a sample were never flagged
  (found with ``model/chain.py``); the detector was changed (R7-6), and
  the detector unit case ``start_fraction`` runs such starts on the RTL.
  The block-level testbench sees the change only through its own cases.
* In white noise at moderate SNR the weights can make a few more sign
  errors than maximum-ratio combining of the same bins, as the small-sample
  loss of a group's covariance leads one to expect (see the specification,
  Estimator and combiner). ``clean_strong`` holds its 11 dB channel to no
  more errors than maximum-ratio combining, but three symbols at one SNR
  cannot show a difference of that size, and no case measures it.
* A packet that starts a few instants after the previous packet ends on
  air can still be flagged 15 or 16 instants early on the lag-16 path,
  whose lag-16 sum then pairs the packet's first STF peak with the previous
  packet's tail. The filter path alone needs the filter's pass 16 instants
  earlier and no longer flags there. In ``python3
  model/gen_detector_cases.py --pairs`` 20 of 2,000 pairs are flagged 15
  or 16 instants early, and 1 of them has a P more than 45 degrees off
  (specification, Detector lanes). The synchronizer model was not run on
  these pairs, so whether that packet is lost is not known.
* The watch rules after a refill rest on narrow margins. In ``python3
  model/gen_detector_cases.py --refill`` the STF on air reaches a rise of 6
  after a short strong run and a lag-16 run of HOLD_RAMP or more, against
  HOLD_RISE = 12, and a run of 3 at a match that rose over HOLD_RISE,
  against HOLD_RAMP = 4. After a quiet first window its dip reaches 25
  against HOLD_DIP = 32. A new preamble's smallest rise after a run of
  HOLD_RAMP is 21. At a match that is not paired after a long strong run
  the STF on air rises by at most 33 and a new preamble by at least 52, on
  either side of HOLD_RISE_FIRST = 44. The sweep runs 15 to 25 dB SNR on
  the static and two-tap channels of the top-level scenes only, and has no
  echo stronger than the two-tap channel's (0.2 of the power, 5
  instants). A stronger echo can change the energy in the sign-change dip
  by more and move these figures across the constants.
* Several detector figures of the specification were measured under
  earlier rules and have not been repeated under the present ones: the
  qualification scan at 4 to 6 dB SNR and the tone scans (simple scenes of
  ``model/gen_detector_cases.py``), the gain-step sweep of the capture
  reference, and the sweeps of the block runs ``dip_phantom`` and
  ``late_half`` with the model runs beside them (RTL and model of
  ``edb3ead``). The detector unit cases nearest to them (``hold_tone``,
  ``hold_limit_stf``, ``tone_margin``, ``step_in_preamble``, ``lane_stop``,
  ``refill_dip_echo`` and ``refill_fraction``) pass on the present RTL.
* No scene of the model loses a preamble 19 to 21 instants after a refill
  at 0.42 to 0.52 of an instant late (20 to 26 dB SNR, 29.5 kHz, top-level
  and simple scenes), a loss seen in block runs, so no unit case covers it.
  Its cause there, a first qualified instant on the filter path alone whose
  window held the STF in its newer half only, cannot recur: after a refill
  no filter pass lies 15 to 17 judged instants before that window.
* Below about -44 dBFS a packet at gain index 0 meets several places in the
  synchronizer, FFT and estimator that drop bits at a fixed position rather
  than at one scaled to the signal. None of them is mended. Together they
  cost at most an isolated sign a symbol down to -48 dBFS at 20 dB SNR, and
  118 of 153,600 at -52 dBFS, where maximum-ratio combining with the known
  channel makes 2 (``model/soft_levels.txt``, which also gives the NCO error
  and SINR figures below):

  - The timing burst's lag-16 products are rounded at the fixed 6-bit drop.
    At -48 dBFS a product holds about 2 LSB there, and the NCO is left
    186 Hz rms off (329 Hz at -52 dBFS), against 52 Hz at -30 dBFS. The
    search's projection and quantizer take the same products truncated,
    whose common offset adds the same amount to every candidate's score. No
    run has measured the placement at low levels.
  - The integer-offset search quantizes LTF1 to 8 bits with a shift down
    only and drops 3 bits of each differential product at a fixed
    position. It found the true offset (0) on every packet of the sweep,
    down to -52 dBFS, but no run puts an integer offset on a weak packet.
  - H and the residual are halved with truncation, which biases each part
    by a quarter LSB on average. Rounding both half to even was tried in the
    model at -48 dBFS, before the FFT's rounding was mended, and did not
    lower the wrong signs, so they were left.
  - The covariance's diagonal load and the residual's rounding are fixed in
    LSB, so at low levels they are as large as the noise. The header's SINR
    field then reads low for the same 20 dB SNR, with a mean of
    2\ :sup:`4.54` at -48 dBFS and 2\ :sup:`3.36` at -52 dBFS against
    2\ :sup:`7.50` at -30 dBFS, and the soft values are scaled down by as
    much.
  - The FFT's output is the transform divided by a fixed 16, so at -44 dBFS
    a bin holds about 10 LSB and the channel estimate 3 to 4 significant
    bits. A scale that follows the signal would need a block exponent
    through the FFT and the estimator, which was not tried.
  - The twiddle and derotator products round half up. Ties are rare there,
    and no bias from them was found once the halving stages rounded half to
    even.
* A steady lane skew between 48 and 96 core cycles costs one counted round,
  after which the lanes pair one instant apart (R7-7, R9-1). ROUND_STATUS
  and the code 3 event report the loss, and [15:8] the arrival difference,
  but the block cannot tell which instant a round belongs to.

The weights once formed both imaginary parts of adj(R) h two LSBs low
before the 15-bit shift, and the model had been changed to match. Both now
form the exact adjoint. The estimator testbench checks every tone's adjoint
against a full-width recomputation, which failed on ``ifo_advance_0`` before
the fix, and ``soft_exact`` failed at beat 22 of its first symbol.

Layout level
------------

* ``checks/floorplan_check.py`` holds the placed design to the floorplan and
  scan targets; ``make check-floorplan-bad`` builds faulty copies that it
  must reject.
* ``checks/placed_timing.py`` reads the placed timing reports of both modes.
* ``make equivalence`` proves the routed netlist equal to the RTL in two
  steps, RTL to synthesized netlist and synthesized to routed netlist.
* ``signoff run --early`` judges the constraints on the placed design.
* ``checks/routed_design.py`` fails on an unrouted net, a router DRC or
  antenna violation, or negative extracted slack in any mode and corner
  that ``signoff/pending`` does not list; ``make check-routed-bad`` feeds it
  nine faulty copies of the routed report.
* The whole sign-off run (``make signoff``) times the block flat in both
  modes at the slow, typical and fast corners. The block has one level, so
  no timing across a hierarchy is needed.

Scan shift
~~~~~~~~~~

``make scan-shift`` writes a netlist from a DEF (``SCAN_DEF``, by default the
routed ``6_final.def``, with the fill cells left out) and shifts a pattern
through all eight chains at once. The chain tracer
``tests/scan/trace_chains.py`` first follows each chain from ``scan_in[i]`` through scan-data pins, buffers, inverters and
lockup latches to ``scan_out[i]``. It fails on a break, a fork, a chain that
reaches another chain's port, a flop or latch on no chain, a clock that does
not come from ``scan_clk`` through the clock muxes and open clock gates in
shift mode, or a scan enable that is not 1 when ``scan_en`` is. From the edge
that clocks each element it gives the shift delay in cycles, which is the
chain length less one where the chain starts with flops on an inverted lane
clock.

Verilator then runs the netlist with cell models that Yosys reads from the
kit's slow Liberty. The reader skips the clock gate, whose function is a
state table, so the clock gate and the lockup latch have models in
``tests/scan/scan_cells.v``. The testbench holds ``scan_mode`` and
``scan_en`` at 1 and all three resets asserted, keeps the functional clocks
running and drives the functional inputs at random, so that a clock mux, a
reset or a scan enable that does not follow shift mode gives wrong bits.
Each chain gets its own pattern, 256 bits longer than the longest chain: a
walking one, a walking zero, then LFSR bits. Every bit at ``scan_out`` is
compared with the pattern delayed by that chain's traced delay. Verilator
has two states, so unknown start values are drawn at random, and the run is
repeated with a second seed. A bit that depends on an unknown value then
differs from the pattern, but an unknown is not reported as such.

``make scan-shift-bad`` swaps the scan-data nets of flop 100 of chain 2 and
flop 1900 of chain 5 in a copy of the netlist
(``tests/cases/scan_bad/swap_chain_nets.py``). The tracer must report each of
the two chains ending at the other's port, and the simulation must see wrong
bits at those two ports and at no other.

The placed DEF, the DEF written from the clock-tree database and the routed
DEF pass with both seeds. The routed DEF of commit ``3f046c7`` gave these
chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverted-clock flops at the head
     - Lockup latch
     - Shift delay (cycles)
   * - 0
     - 2,845
     - 9
     - ``scan_lockup_0_0``
     - 2,844
   * - 1
     - 2,858
     - 9
     - ``scan_lockup_1_0``
     - 2,857
   * - 2
     - 2,832
     - 0
     - none
     - 2,832
   * - 3
     - 2,839
     - 0
     - none
     - 2,839
   * - 4
     - 2,850
     - 0
     - none
     - 2,850
   * - 5, 6, 7
     - 2,845
     - 0
     - none
     - 2,845

The whole check took 2 min 5 s on the routed DEF with three threads, of
which the simulator's build of the netlist took about two minutes. The simulation is zero-delay and covers shift alone, so
hold and skew along the chains are left to the shift-mode timing checks,
and capture is not simulated.

Own layout checks
-----------------

The sign-off command does not measure the clock trees, the lane capture
spread or the utilization, so we measure them on the flow's databases and
judge each figure against the specification's target. ``make
check-clock-tree STAGE=cts`` reads ``4_cts.odb`` with placement estimates,
and ``STAGE=route`` reads the routed database with its extracted SPEF
(``5_route.odb``, or ``5_3_eco.odb`` on a level with a routed ECO). Each
corner is timed in a session of its own, because a session with several
corners mixes the latencies of generated clocks. The figures are defined as
follows:

* A sink is the clock pin of a register, lockup latch or SRAM macro. Its
  latency is the late arrival, derate included, of the edge that clocks it,
  counted from the clock port, so sinks under a lane's inverter count from
  the falling edge.
* Skew is the largest less the smallest latency over all sinks of a clock,
  with both branches of a lane clock taken together. Insertion is the
  largest latency. We compute both from the sinks, because
  ``report_clock_skew`` mixes the early and late derates into its figure.
* Data spread is taken for each lane and each edge: the largest less the
  smallest late delay from a frame or data pin to the D pin of its capture
  flop. The worst setup and hold slack of those flops is listed as well.
* Utilization is the LEF area of standard cells and macros over the core
  area, with fill and decap cells left out.

Skew, insertion and spread are judged at the slow corner, and the fast
corner's figures are printed beside them. Capture slack must not be
negative at either corner. A check exits with 1 on a miss and with 2 when it
cannot measure, for example on a missing database or corner, a clock with
no sinks, a macro that is no sink of ``core_clk``, a lane pin without its
two capture flops, or an unparsed line. ``make check-clock-tree-bad`` and
``make check-utilization-bad`` must see every bad case rejected: limits
tightened below the measured figures, faulty copies of the measurements
written by ``tests/cases/own_checks_bad/make_bad_measurements.py``, the
placed database, which has no clock tree, and a database that does not
exist.

Static IR drop has no script of its own, because the sign-off command's
``ir`` check judges each supply net against the 3% limit of the locked
limits.

Not run
-------

* A four-state simulation of the netlist. The four-state check runs on the
  RTL, and the scan shift simulation and the sign-off command's gate-level
  runs are two-state.
* Capture cycles of the scan chains, and any ATPG or fault coverage.
* The kit's extra DRC rules, which the sign-off configuration leaves out as
  at a release of a block of this size, and the density rules.
* Lane skew other than the 250 ns of ``back_to_back`` and ``packet_pairs``
  in ``make bench``.
* The gate-level runs of the twelve-channel configuration. Its coverage
  and mutants are given under Mutants.
  The measurement under Lane skew was run on ``1fc491a`` only.
