Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, in three passes: ordinary operation, limits and mode changes, and the
budgets. A second pass later worked three more cases through the plan (R2-1
to R2-3). The plan as changed by those fixes, by the detector's metric rules
and by the packet-end commands was then reviewed again from the requirements
and the changed specification and interface alone (R3-1 to R3-9). The plan at
two lanes, with its floorplan, the burst interface of the sample fetch and
the synchronizer's boundary score, was reviewed the same way (R4-1 to
R4-17). The refill hold of the detector lanes was then reviewed from the
requirements, the specification and the interface alone, with its cases run
through the bit-accurate detector model on top-level scenes and no RTL (R5-1
to R5-9). The changed plan, with the handover of a channel's stream state
between two live epochs and the detector's strength and qualification rule,
was reviewed again from the requirements and the changed specification and
interface alone (R6-1 to R6-11), with the detector cases run through the
bit-accurate model. The detector plan as changed after that review, with its
hold limit and quiet window, was reviewed once more the same way (R8-1 to
R8-5). R7-1 to R7-8 are faults found while the fixes were made and tested.
The interface change of release 1.1, which fixes R7-7 and R7-8, was
reviewed from the requirements and the released interface beside the
change alone, by reasoning on timelines with no simulation (R9-1 to
R9-17). The lane FIFO's split reset handshake, the LANE_STATUS events of a
stalled event stream, the offset search's abort and the statements added
for verification were reviewed from the requirements and the changed
specification and interface alone (R12-1 to R12-11), with the reset cases
run on a copy of the capture bench, the stall cases on a copy of the round
assembler bench, the abort cases on the estimator bench with generated
cases, and the rest by reasoning and recomputation.

Each row gives the failing case as it was shown, the fix that went into the
specification, and the test or run that covers it. Items marked open are not
yet fixed in the design and stand in the list of open items of the README. A
row that is closed without a fix gives the operating range or the reason
instead, and its test column names a test at the edge of that range or says
that none exists yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Capture compared normalized metrics, which cannot exceed 1. Packet A at
       20 dB SNR settles at :math:`|P|^2/R^2 = 0.98`; packet B, 10 dB
       stronger and starting in A's data, reads 0.83 because A's energy sits
       in R, so B never wins. Storing A's metric at its flag instead makes A
       re-flag on its own STF ramp.
     - high
     - Normalized metrics only qualify a detection. Capture compares strength
       (:math:`|P|` scaled by the gain index) with the current packet's
       running peak, frozen at its LTF, times the margin.
     - Testbench run ``strong_under_weak``; detector unit test with the
       model's capture cases.
   * - DR-2
     - FFT windows placed from the flag's start instant, which is known only
       to within one 16-sample STF period. A window 16 samples late leaves
       about 5 dB of signal to interference.
     - high
     - Fine timing by boundary detection at the end of the STF and on the
       LTF. Windows are placed from it with a fixed advance into the cyclic
       prefix (register WINDOW_ADVANCE).
     - Model sweep ``model/sweeps.py`` (SNR 0 to 20 dB, with and without a
       gain step); testbench run ``gain_step``.
   * - DR-3
     - Integer frequency offset from a coherent correlation over the LTF. At
       zero offset with the window 8 samples early, the wrong offset wins
       (:math:`|C(0)| = 4.0` against :math:`|C(8)| = 9.8`).
     - high
     - Differential correlation across adjacent LTF tones over the search
       range in register IFO_RANGE.
     - Model sweep (advances 0, 2, 4 and 8 samples); estimator unit test;
       testbench run ``ifo_drift``.
   * - DR-4
     - Sampling offset estimated in the synchronizer, where no equalized
       pilots exist. A 2047-octet packet at 40 ppm drifts 8.7 samples and
       leaves the cyclic prefix.
     - medium
     - One slope estimate in the combiner on equalized pilots. A timing
       correction goes back to the synchronizer, which moves its window by
       one instant whenever the accumulated drift passes half a sample.
     - Model sweep at +40 and -40 ppm; testbench run ``ifo_drift``.
   * - DR-5
     - Two accesses per tone on single-port memories: the second LTF pass
       reads FFT buffer 1 and the CE bank and writes H in one cycle, and data
       tones leave the FFT before the last pilot in bit-reversed order.
     - medium
     - The second antenna's FFT pass runs at half rate. The combined symbol
       stays in FFT buffer 1 for a second pass in natural tone order. Each
       memory has an access schedule per symbol.
     - Assertion in every SRAM wrapper that requests never meet, held
       through the sustained workload; FEC tone order checked by the
       testbench.
   * - DR-6
     - A lane reset cleared only the FIFO write side. With the FIFO empty and
       both pointers at 1, the read side then sees 31 words and replays the
       last round as a new instant.
     - high
     - Each asynchronous FIFO is reset as one unit through a handshake, for a
       lane reset and for a core reset.
     - Testbench runs ``lane0_reset`` and ``lane1_reset`` (between rounds and
       mid-round); capture unit test with the pointers at 1 and 9; occupancy
       assertion.
   * - DR-7
     - Detectors read ring words from before a reset. After a core reset in
       a strong STF, the window still holds 16 old samples, and from
       power-up the SRAM holds X that reaches ``evt_valid``.
     - medium
     - A lane judges a channel only after 33 instants have been written since
       the last reset or resume, and no replay starts before that. After
       every refill the channel is held without flags while its window may
       lie inside an STF whose start is lost.
     - Detector lane unit cases ``reset_old_ring``, ``refill_after_d`` and
       ``refill_mid_stf``; testbench run ``core_reset`` (mid-STF, no
       detection until a new preamble); four-state power-up simulation.
   * - DR-8
     - A detection after a packet's end aborted its last symbol, which was
       still queued behind the FFT.
     - medium
     - Packet epochs. A detection on an ended packet opens a new epoch with
       no abort, and an abort flushes only its own epoch's work.
     - Testbench run ``back_to_back`` (2-instant gap, all channels busy);
       protocol models.
   * - DR-9
     - Command and event streams had no framing, so a core reset after a
       command header made the parser take the data word as a header.
     - medium
     - ``cmd_last``, ``evt_last`` and ``fec_last`` (180 pins). After a reset
       the parser discards words up to the next ``cmd_last``.
     - Testbench run ``core_reset`` (between a header and its data, and in
       the middle of an event packet); command parser unit test.
   * - DR-10
     - The lane band was about 94% full and the rest about 42%.
     - high
     - Band height from the lanes' cell area at about 65%, outline derived
       region by region; region densities reported after global placement.
     - Floorplan check in CI on every landing.
   * - DR-11
     - Lane and FFT estimates too low for cells without a full adder; the
       total reached 131,000 to 148,000 instances.
     - high
     - Sliding sums keep each lane at three complex multipliers; FFT
       budgeted at 18,000; ``LANES`` set from the first synthesis.
     - First synthesis, counted per unit (``runs/``).
   * - DR-12
     - Per-stream state in the single-port SRAM made the first replay read
       come at cycle 10 against the bound of 8.
     - medium
     - Per-stream valid bits and the replay pointer in flops, loaded in one
       cycle and forwarded into the ring request. SRAM state counts as reset
       while its valid bit is clear.
     - Protocol pipeline model; assertion that the first replay read follows
       its flag within 8 cycles.
   * - DR-13
     - Corridors of 200 um left 23 um per side for a 40 um halo, and the
       core's centre, planned as the clock root, lies inside a CE bank.
     - low
     - Macros flush with the west and east core edges, corridors of about
       240 um; the clock tree starts in the east corridor between the lane
       band and the south region.
     - Floorplan check (halos, corridors, orientation); clock-tree insertion
       report.
   * - DR-14
     - The covariance of half the LTF difference is half the noise
       covariance, which biases SINR and soft-symbol scale by up to 3 dB.
     - low
     - The specification states the scale, and the model and RTL apply it.
     - Estimator unit test of the soft-symbol scale at known SNR.
   * - R2-1
     - The 32-tap matched filter spans two STF periods. At 41.7 kHz of
       offset the halves cancel at every alignment, and at 36.6 kHz (20 ppm
       at each end at 915 MHz) 2% of the peak power is left, so a strong
       packet is never detected.
     - high
     - Segmented matched filter: the taps are summed coherently in segments
       and the segment powers are added. The same multipliers serve.
     - Detector unit test and testbench run ``large_cfo``; model sweep of
       segment power against offset.
   * - R2-2
     - Nothing tells the receiver that a packet has ended, since its length
       is in the coded PHY header. An open channel keeps the old packet's
       strength as reference, so a later packet of equal strength is lost.
     - medium
     - Command PACKET_END (channel, epoch, data symbols) and RELEASE; the
       epoch travels in the FEC header; register SYMBOL_LIMIT ends a packet
       that no command ends.
     - Testbench run ``config_traffic``; protocol message model.
   * - R2-3
     - A reset clears the sliding sums P and R while the ring keeps old
       samples, so the first window subtracts products that were never
       added, and R stays offset by their sum.
     - medium
     - A leaving product is subtracted only if it was added since the sums
       were cleared, after every reset or resume.
     - Detector unit test with old ring contents; testbench run
       ``core_reset``.
   * - R3-1
     - A lane flag waited on the event stream. With ``evt_ready`` low for 100
       cycles the first replay read comes after cycle 100, and a stall of
       more than 225 instants replays overwritten samples. Six flags in one
       cycle serialize behind 3-word DETECT packets, so the sixth misses 8
       cycles.
     - high
     - The restart controller acts on a flag in the cycle it accepts it and
       queues the event separately, so lanes wait only on a full event
       queue. Held flags are dropped when a lane aborts or resumes.
     - Testbench run ``fec_backpressure`` with ``evt_ready`` low; flag to
       replay assertion in the restart controller.
   * - R3-2
     - A core reset alone broke framing. An idle MAC's first WRITE after the
       reset was discarded with no response, and a SYMBOL packet cut at beat
       10 ran into the next one at a decoder that was not reset.
     - high
     - After a core reset the MAC sends one discarded word with ``cmd_last``
       before its next command. The MAC's event receiver and the FEC
       decoder input are reset with ``core_rst_n`` (integration rule).
     - Testbench run ``core_reset`` (idle MAC, then WRITE and READ).
   * - R3-3
     - A stronger packet under the current packet's STF at 36.6 kHz of
       relative offset: the two lag-16 sums meet at 0.88 pi and cancel, so
       :math:`4|P|^2/R^2` stays at 0.60 to 0.67 below the threshold until the
       older STF has left the window, and both packets are lost (B 7 to 9 dB
       stronger from instant 10).
     - high
     - Fixed. Strength comes from the matched filter, which sees only the
       aligned preamble. An instant also qualifies when the filter metric is
       between 9/8 and 2 times its threshold, the lag-16 metric is over 0.25
       and no gain step lies in the window. B of the failing case reads 0.43 to
       0.46 on the lag-16 metric and 0.78 to 0.79 on the filter.
     - Detector unit case ``stronger_under_stf`` (A at 15 dB SNR, B 9 dB over A
       from A's instant 10 at +36.6 and -36.6 kHz). B is flagged at its start
       plus 31 with the start exact. On the previous RTL the flag came 32
       instants late.
   * - R3-4
     - Strength over-estimated when the antennas' gain indexes differ. With
       g0 = 0 and g1 = 2 at equal measured power the plan's rule reads 0.91
       octave (2.7 dB) high, which then blocks a packet up to 8.7 dB
       stronger.
     - medium
     - Fixed with R4-2.
     - Detector unit case ``gain_split``, as for R4-2.
   * - R3-5
     - Long FEC back-pressure: a window is overwritten in the ring 256
       instants after its first sample, so a 200-instant stall with every
       channel busy would send a SYMBOL from overwritten samples.
     - medium
     - Fixed by the fetch's window-age check. A window whose first instant
       is more than 252 behind the writer when it would start, or whose next
       read falls more than 252 behind, is dropped and reported. The stream
       is aborted with LANE_ABORT reason 3, the channel is idle, and an FEC
       ABORT follows if it had sent symbols. The interface states the
       tolerated stall.
     - Sample fetch unit test (a window 260 instants behind is dropped and
       reported once, and a burst that goes stale while it runs holds the
       token until its abort). Testbench run ``fec_stall`` (600-instant FEC
       stall): 4 streams aborted, all with reason 3, an FEC ABORT exactly
       where symbols had been sent, and CHANNEL_STATE read back. The
       workload played again after the stall, once with channel 0 quiet and
       once with the ring channels swapped, is part of ``fec_stall`` and
       passes since the fix of R7-4.
   * - R3-6
     - Packet-end rules contradicted each other (SYMBOL_LIMIT against a
       larger PACKET_END, a PACKET_END below the symbols issued, RELEASE of
       an epoch that has just ended, issued against delivered).
     - medium
     - One rule in the interface: SYMBOL_LIMIT applies only without
       PACKET_END, a count already reached ends the packet at once, a
       command for the current ended epoch is acknowledged with no effect,
       and symbols are counted at issue.
     - Testbench run ``config_traffic``; restart controller unit test.
   * - R3-7
     - The interface put the autocorrelation threshold on
       :math:`|P|^2/R^2`, which never exceeds 0.25, and the filter threshold
       on an unnormalized power that reads 150 for a clean STF.
     - medium
     - Both fields are defined on the specification's normalized metrics,
       which read 1 for a clean STF.
     - Detector unit test with a noiseless STF at threshold 0xF0.
   * - R3-8
     - Register writes waited for a sample instant, so a READ after a WRITE
       with both lanes down was undefined.
     - low
     - A WRITE is applied at once and read back; the units take it at the
       next instant.
     - Command parser unit test (WRITE then READ with no instant).
   * - R3-9
     - Command framing for READ and the one-word commands was contradictory.
     - low
     - ``count`` is data words for WRITE, registers for READ (header only),
       and 1 for PACKET_END and RELEASE.
     - Command parser unit test.
   * - R4-1
     - The replay pointer was never defined. Taken as the oldest ring
       instant, the timing burst (flag start plus 456) lies 680 instants
       after it, outside the fetch's 256 to 511 window, so the burst is
       placed 256 instants early, holds only STF, and every window lands
       332 instants early with no error.
     - high
     - The pointer is the flag's start instant (the restart controller
       loads ``flag_start``). The boundary search now ends a stream whose
       timing burst has no boundary. A best score under 16, or lag-16
       products less than a quarter coherent (rounded products, magnitude of
       the sum against the sum of magnitudes), sends a seek without samples,
       which the fetch reports as a lost window (LANE_ABORT reason 3, no
       symbol). In ``model/sync_timing_sweep.py`` no packet that the lanes
       could flag loses its window, while 5 of 100 noise bursts at -45 dBFS
       and 4 of 100 flags 73 to 149 instants late still pass.
     - Sample fetch unit test: the first read after each replay load is at
       the flag's start, and each timing burst hands over exactly the
       flag's start plus 456 to plus 663. Synchronizer unit test: every
       stream's first seek is the flag's start plus 456 with 208 instants,
       and case ``no_boundary`` (a burst of noise alone, one of data alone)
       expects a seek without samples and no frame, which fails on the
       previous RTL. Each placement check fails with its expectation one
       instant off.
   * - R4-2
     - Strength takes the larger gain index over the two antennas. Indices 0
       and 2 at equal digital levels read 0.91 octave high; 0 and 3 read up to
       5 octaves high, so a packet 3.3 dB stronger can capture.
     - high
     - Fixed. Strength is taken per antenna with that antenna's own gain index
       (the smaller of instants n and n-32), and the larger value over the
       antennas is used.
     - Detector unit case ``gain_split``. One channel has steady indices 0 and
       3, and its strength is checked against the model. On the other, B
       arrives 5 dB over A in A's data while antenna 1 steps to index 2, and
       must not capture. The previous RTL captured it.
   * - R4-3
     - Two live epochs on one channel share the channel's per-stream state.
       A new preamble 10 instants after PACKET_END ends a packet whose last
       window is still pending clears the valid bits, and the old epoch's
       last symbol is computed from reset state.
     - high
     - An end by count leaves no window behind, but a packet that ends at
       once (RELEASE, or PACKET_END at the issued count) can have a burst in
       the synchronizer. The next epoch's start cleared the channel's stream
       state at the synchronizer's input and cut that burst, and its queued
       beats reached the FFT as a frame without its last beat, which the FFT
       completed with the new epoch's LTF1. The synchronizer now takes a
       start for a channel only while it is not inside a burst of that
       channel, so the burst is completed first (no flop). The restart
       controller withdraws a held start whose epoch is aborted.
     - ``tests/unit/run_stream_handover.sh`` (restart controller, RTL fetch
       and merge, synchronizer): ``packet_end`` and ``release`` fail on the
       previous synchronizer (the frame of data symbol 2 cut after 26 beats)
       and pass after the change. ``queued`` and the ``replay_at`` sweep (9
       offsets, 4 of which fail before the change) pass. Restart controller
       unit case for the withdrawn start.
   * - R4-4
     - The timing burst is ready 207 instants after its first instant and
       overwritten at 256, so it tolerates a 48-instant stall, not the 128
       stated. A 6,000-cycle FEC stall over a timing burst aborts the
       packet.
     - medium
     - Not fixed, because a data window that holds the synchronizer under
       FEC back-pressure also holds the fetch's burst token, and neither can
       set it aside without reading overwritten samples. The item is closed
       by the stated limits instead. A timing burst must start within 45
       instants of being ready, so FEC stalls over a ready timing burst must
       stay under 40 instants (3,840 cycles). The specification and the
       interface state both.
     - Sample fetch unit test: a timing burst held behind the other ring's
       stalled burst is read whole when it starts 252 instants behind its
       first instant, and dropped and reported once at 253. No test at the
       ports stalls the FEC stream for 40 instants over a ready timing
       burst.
   * - R4-5
     - Flags wait for event-queue room, so with ``evt_ready`` low the first
       replay read can come after more than 8 cycles.
     - medium
     - A taken flag pushes one event and blocks every other push of its
       cycle, so a flag now needs one free entry instead of two. The queue
       holds one event per channel, so a stall holds no flag until 2 x
       ``LANES`` events wait. The interface states the operating range. The
       bound holds while the queue is not full, which a MAC that takes event
       words whenever offered keeps under the heaviest load, and stalls of
       48 cycles an instant keep it with a flag on every channel every 8
       instants. Past the range flags wait and no event is lost.
     - Restart controller unit case: one flag per channel during a stall,
       each taken in the cycle offered (the fourth waited forever before),
       and the next one waits. ``run_event_bound.sh``: heaviest load without
       a stall, worst 30 cycles before the change and 3 after. Bursts every
       8 instants with 48 of 96 cycles stalled, 61 before and 2 after. With
       40 of 96 stalled and a flag every instant (past the range), 72.
   * - R4-6
     - A flag held across a lane reset was accepted after it, built from
       samples before the reset.
     - medium
     - Fixed: the restart controller takes and drops every flag held across a
       lane reset or a lost round, and one offered in that cycle.
     - Restart controller unit test (lost-round case).
   * - R4-7
     - An abort could cut a SYMBOL packet after its header, and the ABORT
       header then arrives inside the packet.
     - medium
     - Already handled: a SYMBOL whose header has left is completed, and
       ABORT carries the next index. No change.
     - ``run_fec_abort.sh`` (estimator and FEC port, ``scale`` vectors):
       aborts at beats 1, 10 and 24 with 30% ready and at beat 10 with 5%
       ready. The packet completes with 25 beats, one ABORT follows with the
       next index, and nothing of the epoch after it. Seen to fail (pin
       framing assertion) on a copy that drops a job after its header.
   * - R4-8
     - LANE_ABORT reason 3 (window overwritten) was not in the interface,
       and its FEC side was undefined.
     - medium
     - Fixed in the interface: reason 3, the channel idle, an FEC ABORT if
       symbols were sent. Reason 3 now also covers a timing burst without a
       boundary.
     - Testbench run ``fec_stall``, as for R3-5.
   * - R4-9
     - The discarded word after a core reset fails if the MAC completes a cut
       command packet after the reset.
     - medium
     - Fixed in the integration notes: the MAC's command sender abandons a cut
       packet.
     - Testbench run ``core_reset``.
   * - R4-10
     - At two lanes a front end sending 12 words a round gives 16 tag errors an
       instant.
     - medium
     - Fixed in the integration notes: exactly CHANNELS words a round.
     - Testbench run ``framing``.
   * - R4-11
     - The lanes never learn that a packet has ended, so an ended packet's
       reference would block a weaker next packet.
     - medium
     - Already handled: ``chan_open`` falls when a packet ends, and a lane
       drops a closed channel's tracking.
     - Testbench run ``back_to_back``.
   * - R4-12
     - A 208-read burst cannot run without gaps, since the detector lane takes
       66 of 96 cycles.
     - low
     - Fixed in the specification: bursts are never interleaved, and gaps are
       allowed. The first replay read goes ahead of a running burst.
     - Sample fetch unit test.
   * - R4-13
     - A window starting exactly 255 instants behind passes the stale check
       while the round in progress overwrites its first word.
     - low
     - Already handled: the fetch reads only up to 252 behind, and asserts 254.
     - Sample fetch unit test (260 behind dropped).
   * - R4-14
     - A lane reset aborts only open channels, so an ended channel's
       pending window is completed from samples after the outage.
     - low
     - No fault in the design. An end by count comes after the last counted
       window was written back, a closed stream begins no further burst,
       and a burst that has begun was fully written before it started, so
       nothing of an ended packet is read from instants after an outage.
       Its drain goes on and no LANE_ABORT is sent. The interface states
       this.
     - ``run_stream_handover.sh`` ``outage_count`` and ``outage_at_once``
       (40-instant outage during an FEC stall) pass, and fail on a copy of
       the synchronizer that ignores ``stream_open``. Restart controller
       unit case: a lane reset during a drain.
   * - R4-15
     - Outcomes were not given where a flag and a packet-end command meet on
       one channel, or a LANE_STATUS clear meets an error.
     - low
     - Fixed in the interface. The flag goes first, and a clear keeps the
       new error. The RTL already did both.
     - Restart controller unit cases (PACKET_END and RELEASE in the cycle of
       a detection and of a capture, for the old and the new epoch), seen to
       fail on a copy that judges the command in the flag's cycle.
       ``run_lane_status.sh``: 128 clear times swept across a framing
       error, two of them in the error's cycle, with the count read back
       over the command stream. Seen to fail on a copy of the capture whose
       clear drops the new count.
   * - R4-16
     - The SRAM read budget was mis-added (6.83 ns derated leaves 0.74 ns, not
       0.35), and the path depends on the skew between the macro and its read
       register.
     - low
     - Fixed in the specification; the macro and its read registers must stay
       within about 0.5 ns in the tree.
     - Whole sign-off run of ``11bcf13``: setup met at every corner on
       extracted wires, +0.237 ns at the slow corner.
   * - R4-17
     - LANES of 7 and 8 exceed the estimator's three bank ports, and the IR
       limit was given to the block whole.
     - low
     - The bank ports of the front end, the offset search and the weights
       are (``CHANNELS`` + 3) / 4 wide, so the block has one bank per four
       channels from two to eight lanes. Each unit reads the banks through a
       four-entry view whose missing banks read as zero. The integration
       notes leave the SoC grid's share to the top.
     - ``make lanes-check`` elaborates the block at LANES = 2, 4 and 8 with
       out-of-range selects as errors (the previous RTL fails at 8). The
       estimator testbench runs at 16 channels, and its case ``upper_bank``
       (channels 12 and 15) fails before the change with a missing FEC beat
       of channel 12.
   * - R5-1
     - A refill inside an STF below 15 dB SNR is still flagged late. With
       refills every 8 instants of an STF, 35 (static) and 33 (two-tap) of
       80 positions are flagged late at 10 dB, 72 of 80 at 8 dB and 64 of
       80 at 6 dB, with starts 16 to 608 instants late. Only 6 to 8 of them
       fall inside the timing burst's reach. For the rest the boundary
       search, which has no minimum score, scores the LTF or the data, and
       the MAC gets SYMBOL packets it cannot decode. Without PACKET_END the
       packet runs to SYMBOL_LIMIT (327,520 instants), and its reference,
       the packet's true strength, blocks a next packet at the same SNR.
     - high
     - The interface asks the MAC to send RELEASE for a channel whose PHY
       header fails its check. The boundary check of R4-1 now ends a stream
       whose timing burst holds only LTF or data. In
       ``model/sync_timing_sweep.py`` none of 200 flags 150 to 1,099 instants
       late pass, and 4 of 100 flagged 73 to 149 late do. The detector part is
       closed by a range. The refill protection is stated from 15 dB SNR with
       the autocorrelation threshold from 0xB0 to 0xC0. Below that the
       interface gives the late fraction per SNR, and a late flag is ended by
       the synchronizer's boundary check (LANE_ABORT) or by the MAC's RELEASE.
       Flagging a held preamble at its sign-change dip was modelled and not
       taken. At 10 dB, refills 0 to 540 instants into the STF were flagged
       with the start exact and 544 to 556 with it 16 late, but the flag comes
       591 instants after the start. The fetch takes the 8-bit replay pointer
       as at most 255 instants old, so it would place the timing burst 512
       instants late. The restart controller and the fetch would have to carry
       a far start.
     - Synchronizer unit case ``no_boundary`` (a flag 700 instants late, the
       burst in the data). Detector unit case ``refill_low_snr`` at the edge of
       the range (lane reset in mid-STF at 15 dB SNR) raises no late flag. The
       hold measurement (``gen_detector_cases.py --hold``, 6 to 40 dB) flags
       102/93, 107/107 and 53/55 of 160 refills late at 6, 8 and 10 dB, and at
       most 1 from 12 dB up. No testbench run with a lost round in a 10 dB STF
       exists yet.
   * - R5-2
     - A stronger packet that starts while an idle channel is held was lost
       with the held one. With A at 15 or 20 dB from instant 100 and a
       refill at 300, a packet B 10 dB stronger starting at 400, 600, 700
       or 760 raised no flag on either channel, and at 800 (in the quiet
       wait) none on the static one. Without the hold B was detected at its
       start plus 31.
     - high
     - Fixed: a held channel keeps a hold reference, the strength of the
       window it entered the hold with, raised by every stronger qualified
       held instant. A qualified instant that beats it by CAPTURE_MARGIN is
       flagged as without the hold and ends the hold. In the model every
       B of the failing case is now detected at its start plus 31 on both
       channels.
     - Detector unit case ``hold_capture_idle`` (B in the held STF, and B
       in the quiet wait with a gain step), which fails on the previous
       rule.
   * - R5-3
     - The hold blocked captures on an open channel and raised the open
       packet's reference. An instant that is not the next one refills a
       channel that stays open. With A at 15 dB flagged at 131 and refilled
       at 300, B 10 dB stronger at 400 to 760 got no RESTART, and B's held
       instants raised A's reference from 6061 to 6936 (3.4 octaves). A
       second case remains: if the lane stops deciding before B starts and
       the refill falls in B's STF, B gets a late RESTART in 12 of 38 refill
       positions per channel at 8 dB over A and in 7 (static) and 10
       (two-tap) at 10 dB, with starts 352 to 608 instants late.
     - high
     - The first case is fixed by the hold reference of R5-2, and held instants
       no longer raise an open packet's reference. In the model each B gets its
       RESTART at its start plus 31, and A's reference stays at 6061 until B's
       capture. The second case is fixed too. On an open channel a run after a
       refill counts as a new preamble only after a quiet window (lag-16 metric
       under 0.25 with no gain step, or under 0.125), so the dip of A's STF
       under B no longer starts a run. Such a B is held and lost, since its
       start is gone.
     - Detector unit case ``hold_capture_open`` for the first case, which fails
       on the previous rule. Detector unit case ``lane_stop`` (B 8 dB over an
       open A, lane stopped from 390 to 720) sends no late RESTART, where the
       previous RTL sent one with the start 336 late. A model scan of 52 resume
       positions and 2 seeds gives 0 of 104 late at 8, 10, 12 and 15 dB over A,
       against 53, 67, 44 and 5 before.
   * - R5-4
     - Near the detection limit a new preamble or a capture 12 to 48
       instants after a refill is lost. Below 10 dB the lag-16 test flickers
       on the ramp, so the run before the first match is shorter than
       HOLD_RUN. A preamble at 6 dB is lost in 8 of 8 scenes (4 seeds,
       static and two-tap), at 7 dB in 5, at 8 dB in 3 and at 9 dB in 1.
       A capture 7 dB over an open packet at 20 dB is lost in 8 (static) and
       6 (two-tap) of 15 cases, and at 8 dB over it in 2 and 3. The
       specification gives the loss window only as D = 11 instants.
     - medium
     - Closed by a range. The loss window D (7 to 11 instants, 16 at 40 dB with
       an AGC step) is stated from 15 dB SNR, the power over the noise and any
       open packet. Below that the interface states that a preamble up to 47
       instants after a refill can be lost. The quiet-window rule of R5-3 costs
       3 of 30 captures at 10 dB SNR 17 to 40 instants after a resume (none
       before), which lies below the stated range.
     - Detector unit case ``refill_edge`` at the edge of the range (15 dB SNR,
       20 instants or D + 9 after a resume). A new preamble and a capture are
       both flagged with the start exact. Hold measurement at 6 and 8 dB.
   * - R5-5
     - A tone 13 to 20 dB over the noise and 200 kHz off the channel centre
       held the channel for as long as it lasted, because it passes the
       lag-16 test. A preamble 10 to 17 dB over the tone at 1500 was not
       flagged after a refill at 400, while it was without the refill. A
       tone 10 to 12 dB over the noise does not hold the channel.
     - medium
     - Fixed. Every hold ends HOLD_LIMIT = 720 judged instants after its refill
       at the latest, and the hold reference is loaded from the window energy,
       so a tone sets it too.
     - Detector unit case ``hold_tone``. A preamble 10 dB over a held 50 kHz
       tone is flagged at its start plus 31, and one 3 dB over a held DC tone
       at instant 900 is flagged exactly once the limit has passed. The
       previous RTL flagged the first 48 instants late and never flagged the
       second.
   * - R5-6
     - A gain step next to a refill defeats the hold at high SNR. With one
       or two index steps 300 instants into an STF at 30 dB and the first
       judged instant 4 to 28 instants after the step, the packet is
       flagged 304 instants late on both channels, and likewise at 20 dB
       with two steps and at 15 dB with one. The step pulls the lag-16
       level under HOLD_STRONG, and the run rule then passes in about half
       the cases. A hold reference taken with the smaller gain index adds
       one late position for two-index steps at 20 and 30 dB (first judged
       30 instants after the step), because the window across the step
       reads 4 octaves low.
     - medium
     - The hold reference takes the larger gain index, which leaves the late
       positions as they were without it. After a judged window across a gain
       step that reads over 0.125 on the lag-16 metric (a step of two indices
       in an STF reads about 0.2), a run counts only after a quiet window,
       which removes the late flags.
     - Detector unit case ``hold_gain_step`` for the hold reference. Detector
       unit case ``step_refill`` (steps of one and two indices at 30 dB, reset
       24 instants before) raises no flag, where the previous RTL flagged the
       STF 304 instants late. A model scan of 19 reset positions on 2 channels
       at 15, 20 and 30 dB gives 0 of 38 late, against 9 to 14 before.
   * - R5-7
     - One lost round refills every channel of the block. A tag or framing
       error on either lane drops the round for both antennas, which refills
       the sums of every channel and aborts every open packet. The plan
       gives no error rate for the lanes. At a bit error rate of
       10\ :sup:`-9` each 800 Mb/s lane loses a round about every 1.25 s.
     - medium
     - Closed by an operating range. The lanes must keep their bit error
       rate at 10\ :sup:`-12` or better, at which a round is lost about once
       in 9 minutes and a packet of 2,047 symbols is aborted with a
       probability of 4.4 x 10\ :sup:`-4`. Writing a lost round as zero
       samples was not taken, because it also changes how the restart
       controller and the detector lanes handle a lost round.
     - Round assembler unit test: one round with swapped tags on one lane
       is dropped on both antennas, reported exactly once, and ring_fill
       counts up again. The restart controller's lost-round case and
       testbench run ``framing`` cover the aborts. No test runs at the edge
       of the range, which is derived from the lane bit rate.
   * - R5-8
     - The interface's statements on a refill cannot be checked. A preamble
       on air at a reset is said to be "sometimes" flagged below 15 dB,
       while 33 to 35 of 80 refill positions at 10 dB and 64 to 72 at 6 to
       8 dB are flagged up to 608 instants late. The specification's figures
       stop at 10 dB, and only resets are named as a cause.
     - low
     - Fixed. The interface lists every refill cause, states the range, and
       excludes channels refilled in the 720 instants before a flag from the
       24-instant start bound. The specification gives the late fraction and
       the loss window per SNR from 6 dB up. The 720-instant window was
       later dropped (R8-4).
     - Hold measurement at 6 and 8 dB (figures in the specification).
   * - R5-9
     - The hold figures hold only at the reset value of DETECT_THRESHOLD.
       With the autocorrelation threshold at 0x80, 4 (static) and 5
       (two-tap) of 80 mid-STF refills are flagged late at 15 dB, and 4 and
       4 at 20 dB, against 0 and 1 at the reset value.
     - low
     - Closed by a range. The refill figures are stated for the autocorrelation
       threshold from 0xB0 to 0xC0. At 0xA0 and 0x80 up to 7 of 160 mid-STF
       refills are flagged late at 15 and 20 dB, and at 0xE0 a preamble up to
       47 instants after a refill is lost.
     - Hold measurement at 0x80, 0xA0, 0xC0 and 0xE0 (10, 15 and 20 dB). No
       unit case runs at a threshold other than the reset value.
   * - R6-1
     - A gain step at a stronger packet's arrival, on the first version of
       the change. A is open at -35 dBFS (noise -55 dBFS). B, 8 dB over A
       at +20 kHz, starts at 300, and both antennas step from gain index 0
       to 1 at B's start plus 2. At B's start plus 31 the window holds the
       step, the lag-16 test fails, and the instant qualifies through the
       filter path. With the smaller index it reads 27.21 octaves against
       A's reference of 25.39, under the margin, so it does not flag but
       raises the reference to 27.21. At B's start plus 47 B reads 28.04,
       0.83 over it, and is never flagged. Over 8 seeds and steps at B's
       start plus 2, 8 and 14, B is lost in 14 of 24 at 8 dB over A and in
       4 of 24 at 9 dB, against none with the previous rule.
     - high
     - Fixed. The filter path no longer qualifies a window across a gain step.
     - Detector unit case ``step_at_capture`` (steps at B's start plus 2 and
       plus 8). B is captured with the start 16 late, as with the previous
       rule.
   * - R6-2
     - A tone held at a refill, on the first version of the change. A tone
       at -20 dBFS (noise -40 dBFS, at 0, 50, 83.3 or 123 kHz) passes
       HOLD_STRONG at the first judged window after a refill and holds the
       channel. A tone never qualifies on the filter, so the hold reference
       is not set, and B, a preamble 10 dB over the tone from 150, 300 or
       500, sets it with its own first qualified instant and never beats
       it. B is lost in all 12 scenes. The previous rule flags it at its
       start plus 31 in all 12, as the specification states for a preamble
       that beats a held tone by the margin.
     - high
     - Fixed. The hold reference is loaded at hold entry from the window
       energy, :math:`\log_2 R' + s_R + 2\hat g + W`.
     - Detector unit case ``hold_tone``, channel 2L.
   * - R6-3
     - A refill into an STF with a preamble soon after, on the first version
       of the change. A at -30 dBFS (25 dB SNR) from 100, the sums refilled
       at 200, and B 10 dB over A starting k instants after the refill. For
       k = 34 to 42, B's ramp makes A's aligned instants 243 and 259 fail
       the filter test, so B's own first qualified instant sets the hold
       reference and B is lost (k = 34 to 38 with the refill at 205). The
       previous rule flags all of them at their start. The specification
       states a loss window of D = 11 instants after the refill.
     - medium
     - Fixed by R6-2.
     - Detector unit case ``refill_soon`` (B 28 and 40 instants after the
       reset). Both are flagged with the start exact.
   * - R6-4
     - The floor does not reject a window 16 instants early under another
       STF, on the revised change too. With A's STF under it, the lag-16
       products keep A's periodic part, so B's window at its start plus 15
       passes the floor. In R6-3's scene with k = 28 (refill at 200, B from
       228) instant 243 qualifies through the filter path with a lag-16 run
       of 0, the watch rule holds the channel, and the hold reference of
       29.15 octaves comes from a window that already holds B's first 16
       samples. B reads 29.73 at 259, 0.58 over it, and is lost. The
       previous rule flags B at 259 with its start exact. The same instant
       flags B 16 instants early on an idle held channel (k = 44 and 60),
       and in ``gain_split`` without the step it raises A's reference from
       B's ramp. The watch rule assumes that a new preamble passes the
       lag-16 test 11 or more times before its first match, which no longer
       holds once the filter path can match.
     - medium
     - Fixed. The filter path also needs the filter metric under twice its
       threshold, because the early match reads about 1.6 to 2.
     - Detector unit case ``refill_soon`` channel 2L (B 28 instants after the
       reset, so that its start plus 15 falls in the watch). B is flagged at
       its start plus 31.
   * - R6-5
     - In ``gain_split`` channel 2L+1, B starts 400 instants after A (a
       multiple of 16) at the same frequency, so B's aligned window also
       holds A's aligned STF and reads their coherent sum. With B 2 dB over
       A it reads 30.98 octaves against A's 29.14, 0.16 under the margin.
       The case passes by that much and on the sum, not on the per-antenna
       rule it is named for. A stronger packet under another one's STF does
       not read its own power at delays that are multiples of 16 with equal
       offsets.
     - low
     - Fixed. B now starts in A's data at a delay of 1012, and the
       specification states the coherent sum at delays that are multiples of
       16.
     - Detector unit case ``gain_split``.
   * - R6-6
     - A strong packet captures itself, on the first version of the change.
       In the top-level hold scene at 40 dB SNR the AGC steps both antennas
       from index 3 to 5 right after the start. At the start plus 31 the
       window still holds the start at index 3, the lag-16 test fails, and
       the instant qualifies through the filter path at 39.38 octaves,
       which sets the reference. At the start plus 47 the packet reads
       42.00, 2.62 over it, and is flagged again as a capture of its own
       epoch (RESTART, start 16 late). The same happens at 15.6 and 36.6 kHz
       on both channels, and the hold measurement reports D = 47 instead of
       11.
     - medium
     - Fixed by R6-1.
     - Hold measurement at 40 dB. Each channel has one flag, at the start plus
       47, and D is 16.
   * - R6-7
     - A stale window of an ended epoch after a capture on the next one
       hangs the block. The plan aborted a fetch drop only for the epoch
       just before the current one, when that was opened on an ended
       channel. Channel c has epoch e and the FEC stream is stalled. RELEASE
       comes while the synchronizer runs window k of e, a DETECT 10 instants
       later opens e+1, and a capture 40 instants after that aborts e+1 and
       opens e+2. Once the stall passes the fetch's limit, window k goes
       stale. The drop names e, two epochs back, so nothing is broadcast.
       The fetch keeps the burst token, and the synchronizer stays inside
       c's burst, which holds e+2's start and every other stream until a
       core reset.
     - high
     - Every fetch drop of an epoch other than the channel's current one
       aborts that epoch with LANE_ABORT reason 3 and leaves the current
       packet. A drop of the current epoch aborts it as before unless the
       channel is idle.
     - ``run_stream_handover.sh`` ``stale_old`` (RELEASE in a stalled
       window, a detection 10 instants later, a capture 40 after that, a
       160-instant stall). With the synchronizer change alone epoch 3 never
       reaches its LTF. With both changes epoch 1 alone is aborted (reason
       3) and epoch 3 reaches its LTF. Restart controller unit cases with
       drops one and two epochs back.
   * - R6-8
     - The plan named one start register to the synchronizer, shared by
       every channel. If a start held for its burst also held later flags,
       a flag on channel 2 while channel 0's start waits would miss the
       8-cycle replay bound, and under an FEC stall a lane with two waiting
       flags would stop deciding and refill both its channels.
     - medium
     - No fault. The controller already keeps one pending start per
       channel, and flags and replay loads never wait for the start
       handover. Only the single register to the synchronizer is shared,
       so another channel's start waits at most one burst or the tolerated
       stall, which costs its timing burst nothing. The specification
       states this.
     - ``run_stream_handover.sh`` ``packet_end`` and ``release``: a flag on
       the other ring while the start is held is taken in the cycle
       offered, the fetch's replay-bound assertion holds, and that packet's
       LTF1 and LTF2 leave whole.
   * - R6-9
     - The fetch at a replay with the ended epoch's burst in flight was not
       specified. If the synchronizer's request for window k leaves after
       the replay, the fetch places it 256 to 511 instants after the new
       pointer, and the window then holds the new packet's samples under
       the old epoch's symbol index. If the replay clears the channel's
       queue while window k is being fetched, the synchronizer waits for
       samples that never come.
     - medium
     - No fault in the RTL. The synchronizer requests a window at the
       previous write-back and begins a burst only on its first sample. The
       replay drops a queued burst of the channel and completes a running
       one with its own placement. The specification states this.
     - ``run_stream_handover.sh`` with the RTL fetch: ``queued``, and
       ``replay_at`` at offsets -3, -1, 0, 1, 2, 3, 4, 8 and 40 around the
       first sample of the window. All pass with the synchronizer change.
   * - R6-10
     - Timing corrections carry no epoch. Under the FEC stall of R4-3, FFT
       buffer 1 holds up to 3 symbols of the ended epoch and the completed
       window is a fourth, so at least four corrections can reach the new
       epoch after its start was taken, not one as the plan said. The
       completed window lies at or past the packet's count, so its
       correction may be random.
     - low
     - Not fixed. Four or five corrections of at most half an instant move
       the new epoch's first data window by about 2 instants, less than the
       reset WINDOW_ADVANCE of 4, and the specification now says that at
       least four can land. Dropping corrections before a stream's first
       data window (synchronizer) or sending the epoch with them
       (estimator) would remove it.
     - None yet. A directed case would queue three symbols at the end and
       count the corrections applied to the new epoch.
   * - R6-11
     - With the window in flight completed, END's index can be the ENDED
       count plus one, while the interface's END row said that its index is
       the number of data symbols issued, which ENDED reports.
     - low
     - The END row now gives the number of SYMBOL packets the epoch sent,
       which can be one more than ENDED's count.
     - ``run_stream_handover.sh`` shows the completed window (3 issued
       against ENDED 2). No top-level case with RELEASE during a window
       exists yet.
   * - R7-1
     - The weights formed both imaginary parts of adj(R) h two LSBs low
       before the 15-bit shift. A size cast of ``~adj_late`` widened the
       operand to 34 bits before the inversion, so the carry-in was all
       ones. The model had been changed to match.
     - low
     - The carry-in is a one-bit concatenation, and the model forms the
       exact adjoint.
     - The estimator testbench recomputes every tone's adjoint at full
       width and compares it after the weights round it. Before the change
       ``ifo_advance_0`` fails there (sum 60,686,336, got 1,851, expected
       1,852). Case ``soft_exact`` fails before the change at beat 22 of the
       first symbol and passes after.
   * - R7-2
     - The sign-off's RTL comparison finds no partner for the front end's
       ``rotated_re`` and ``rotated_im`` (element 0 a wire, element 1 a
       register), because its reader flattens the array (``rotated_im[15]``)
       and synthesis names element and bit (``rotated_im[1][0]``). It also
       numbers ``stage_valid [1:11]`` from 0 in the RTL and from 1 in the
       netlist, lists removed bits of ``rotation_re`` and ``rotation_im``,
       and finds the FFT's ``stale_valid`` different. Everything these feed
       then differs.
     - low
     - The mixed arrays became a wire and a register of their own names.
       The reset arrays of the front end, the estimator's queue and the FFT
       (``stage_valid``, ``queue_valid``, ``stale_valid``, ``stale_epoch``,
       frame, pair and bin registers) became packed arrays, which both
       sides name by flat bit. The weights' ``adj_a`` became four registers,
       and the unread low bits of the rotator's sums are no longer
       registered.
     - A name comparison of the RTL as read for synthesis against a fresh
       synthesized netlist leaves, in the estimator and the FFT, only
       register bits that nothing reads and synthesis removes (129 bits,
       none of them listed by the last sign-off run), against 961 before.
       Why ``stale_valid`` differed is not shown, since one-bit reset arrays
       of the same kind in the sample fetch and the synchronizer were not
       listed. The full ``rtl`` check has not been rerun.
   * - R7-3
     - A flag taken and dropped (held across a lane reset or a lost round,
       or a capture on a disabled channel) advanced the channel's epoch
       while its packet stayed open. The lane abort that followed a dropped
       capture named the new epoch, so the synchronizer, FFT and estimator
       kept the open packet's work and no FEC ABORT or END was sent. On a
       disabled channel the open packet's PACKET_END got error 4 and its
       symbols no longer counted, so it never ended.
     - medium
     - The controller keeps the flag count, which the lanes follow, apart
       from the epoch of the channel's current packet, which only a live
       flag sets (12 flops at two lanes). A lane whose count has moved past
       the packet's epoch drops its tracking when ``chan_open`` falls.
     - Restart controller unit cases: a capture held across a lane reset
       (the abort named epoch 3 for the open epoch 2 before the change, and
       2 after), and a capture on a disabled channel followed by PACKET_END
       and two symbols (error 4 and no end before, ENDED 2 after).
   * - R7-4
     - An abort that cuts a frame in the FFT leaves the estimator's front
       inside an antenna 0 pass. The front started a pass only after the
       last bin of the one before, and a cut pass never sends its last bin.
       The next frame on any channel was then taken as the rest of the
       dropped job and dropped too. In ``fec_stall_recovery`` the bins of
       channel 2 epoch 1's data symbol 1 stopped in its antenna 0 pass while
       the FEC port was stalled, and the abort of that epoch cut the frame.
       The next frame, channel 1 epoch 2's LTF1 about 1,300 instants later,
       was lost, so that packet's LTF2 and
       data were refused and no SYMBOL or END reached the FEC port.
     - high
     - The front starts an antenna 0 pass at bin 0, which every frame sends
       first (bit-reversed order), from a flag registered with the bin. The
       open-pass register is gone.
     - Estimator case ``cut_frame`` (40 bins of a data symbol, an abort,
       then a new packet on another channel) fails before the change with
       a missing FEC beat of channel 1 and passes after. Block run
       ``fec_stall_recovery`` then passed (was a listed miss), and it is
       now part of ``fec_stall``.
   * - R7-5
     - A search over IFO_RANGE 15 took 4,303 cycles, 16 passes of two
       offsets. In the third group of ``cov/ifo_range`` four LTF1 frames
       arrive about 9 instants apart. The searches of channels 2 and 3 ended
       at cycles 507,776 and 512,250, after their LTF2 second-antenna passes
       had begun (505,219 and 507,013). Both results were dropped, and
       channel 3 (true offset -8) decoded with offset 0. Any range from
       about 11 up failed this way at four channels.
     - medium
     - A pass keeps four offsets, so a search over 15 takes 8 passes
       (2,183 cycles) and over 8 takes 5 (1,360). The operating rule for
       larger blocks is given in the specification.
     - Estimator case ``ifo_range_edge`` (four back-to-back LTF1 frames at
       IFO_RANGE 15, offsets -8, 13, 8 and -3) fails before the change with
       a wrong FEC beat of channel 2 and passes after. Block run
       ``ifo_range_full`` passes once ``cov/ifo_range/symbols.hex`` agrees
       with the models of the same tree.
   * - R7-6
     - A preamble starting 0.55 to 0.6 of an instant after a sample was
       never flagged at 10 to 40 dB SNR (0.40 to 0.60 on a two-tap channel).
       The 32 filter taps are taken at whole instants, and the best
       alignment keeps 0.58 of the filter power, under the reset threshold
       of 0.625. Found with the chained models (182 of 960 scenes of the
       fraction scan missed).
     - high
     - The filter metric adds the previous instant's filter power per
       antenna, shifted or dropped when s\ :sub:`R` changes and dropped
       across a gain step, for the three filter bars and the strength. Noise
       reads 0.16 instead of 0.08. The lane grows by about 5%, and the
       operation list is unchanged.
     - Detector unit case ``start_fraction`` (0.55 at 20 dB, 0.60 at
       36.6 kHz and 15 dB): no flag before, both flagged once after. Scan
       ``model/gen_detector_cases.py --fraction``: 0 of 960 missed, and it
       exits 1 on a miss.
   * - R7-7
     - The interface gave no bound on the skew between the two lanes'
       rounds. The round assembler pairs two round starts only when they
       arrive at most 48 core cycles (375 ns) apart. With every round of
       lane 1 delayed by 370 ns or more, every round of ``workload`` was
       dropped and no packet was detected, while LANE_STATUS stayed at 0
       and no event was sent. Found by the testbench.
     - medium
     - Fixed in RTL 1.1. A whole round dropped for skew counts in the new
       register ROUND_STATUS (0x0A, [7:0]), and the first such loss after a
       reset or a clear sends a LANE_STATUS event with code 3. ROUND_STATUS
       [15:8] holds the arrival difference of the last paired round starts
       (R9-1). On RTL 1.1, as on 1.0, the loss is complete only near 48
       core cycles: at 370 ns 268 of 1,536 rounds of ``workload`` were
       counted and no packet was detected, while from 400 ns one round is
       lost and the lanes then pair one instant apart.
     - Run ``framing`` sends lane 1's rounds 400 ns late in three steps and
       checks the counts, the arrival difference and exactly one code 3 event
       after each clear, with its lane. ``back_to_back`` (250 ns) must count 0
       and send no such event. Both fail on RTL 1.0, which refuses a READ of
       0x0A and sends no event.
   * - R7-8
     - A lane reset released with word 0 of a round on the pins made
       LANE_STATUS count one dropped word (``01000000``). Word 1 of that
       round arrives while the FIFO's write side still waits for the core
       side's acknowledgement, and the capture counts it as dropped. The
       interface counts drops only while the core side is in reset or the
       FIFO is full.
     - low
     - Fixed in RTL 1.1 at its cause. The capture keeps a flag in the lane
       domain that the lane reset clears and the write side's first run
       sets, and a word is counted as dropped only while the flag is set.
       The words before the first run belong to the partial round that the
       lane reset drops. A core reset alone leaves the flag set, so its
       drops are still counted. The interface states the rule.
     - Runs ``lane0_reset`` and ``lane1_reset`` check all four LANE_STATUS
       fields, and both read ``01000000`` on RTL 1.0. ``lane_reset_drops`` is
       gone, and no run is listed as a miss.
   * - R8-1
     - A packet on one antenna at 15 dB SNR on that antenna was flagged late
       after a refill in mid-STF, in 105 of 140 refills at -25 dBFS with
       noise at -40 dBFS per antenna. The empty antenna adds its noise to R,
       so the steady STF reads under HOLD_STRONG and only the run rule is
       left. The interface did not say how SNR is taken over two antennas.
     - medium
     - The interface now defines SNR as the packet's power summed over both
       antennas over the noise summed over both. A packet on one antenna
       therefore needs 18 dB on that antenna for the refill figures. No
       design change.
     - Detector unit case ``refill_one_antenna``: STF on antenna 0 only at
       -22 dBFS, antenna 1 noise only, lane reset 200 (channel 2L) and 100
       (channel 2L+1) instants into the STF. Each STF is flagged once, at
       its start plus 31. The same scene at -25 dBFS flags channel 2L again
       after the reset with its start 208 instants late (model run, not a
       unit case).
   * - R8-2
     - At CAPTURE_MARGIN 0x100, which the interface put in the refill range,
       a held STF with all its power on one antenna beat its own hold
       reference (59 to 137 of 140 refills flagged late from -18 to
       -10 dBFS). H is on the scale of two equal antennas, so such an STF
       reads about 1.1 octaves over it.
     - high
     - The range is now CAPTURE_MARGIN of 0x120 or more (interface register
       row and refill paragraph). Loading H from the larger antenna's energy
       was not taken, because R is one sum over both antennas. It would need
       two more 30-bit sums per channel, their updates in the metric
       schedule and a compare before the log2.
     - Detector unit case ``margin_one_antenna``: margin 0x120, STF on
       antenna 0 only at -15 dBFS, lane reset 100 (channel 2L) and 300
       (channel 2L+1) instants into the STF, and no flag after the reset.
       At 0x100 the model flags both channels again after the reset, with
       starts 104 and 312 instants late.
   * - R8-3
     - A DC tone at -20 dBFS held the channel from a lane reset at 20, and a
       preamble 5 dB over it from 600 did not clear the hold reference. The
       hold limit released the channel at 773, inside that preamble's STF,
       and the preamble was flagged at 775 with its start 144 instants late
       (3 of 6 runs).
     - medium
     - A hold that reaches HOLD_LIMIT no longer releases the channel. It is
       watched again for HOLD_WATCH judged instants with its quiet bit
       cleared, and a match ends the hold only after a quiet window and a
       run of HOLD_RUN, as on an open channel. The hold reference is kept,
       so a packet that beats it by the capture margin is still flagged,
       and the limit counts anew. Model and RTL changed together (one flop
       per channel, ``limited``).
     - Detector unit case ``hold_limit_stf``: the tone case above on both
       channels with two seeds, and a preamble 9 dB over the tone at 2100.
       Before the change the RTL flags both channels at 775 with start 744,
       and the testbench stops on the unexpected flag. After it the 5 dB
       preamble is lost and the one at 2100 is flagged at 2131 on both
       channels.
   * - R8-4
     - The interface excused a late start on a channel refilled in the 720
       instants before the flag. The late flags of R8-3 came 755 to 763
       instants after the refill, outside that window.
     - low
     - With R8-3 fixed the limit no longer releases a preamble on air, so
       the window is dropped. The interface now applies the refill range to
       a preamble whose STF was on air at a refill.
     - Covered by ``hold_limit_stf``, where no flag comes between the limit
       and the preamble at 2100.
   * - R8-5
     - With no refill after the first, a preamble 3 dB over a tone at
       -20 dBFS was flagged late in 31 of 32 channels, by 48 to 576
       instants, and 6 dB over it in 5 of 32. At 9 and 12 dB no flag was
       late.
     - medium
     - The interface now states that the start is accurate only for a
       preamble 9 dB or more over any tone on its channel, and that one 3 to
       6 dB over a tone can be flagged up to 576 instants late or lost. No
       design change.
     - Detector unit case ``tone_margin``: a preamble 9 dB over a tone at
       41.7 kHz (channel 2L) and at DC (channel 2L+1) from 300, both flagged
       at 331. The 3 dB case is the stated limit and has no unit case.
   * - R9-1
     - A steady skew of 500 ns (64 core cycles) drops lane 0's round once,
       after which lane 0's round of instant n+1 pairs with lane 1's round of
       instant n, 32 cycles apart, with no further count. The block sees skew
       only modulo an instant, and the released text ("every round is dropped")
       did not hold.
     - high
     - The interface states the modulo-instant behaviour and the one counted
       loss, and ROUND_STATUS [15:8] gives the arrival difference of the last
       paired round starts, so that the MAC can compare it with its board.
     - Run ``framing``: [15:8] read -44 after the onset, within 4 core cycles
       of the skew that the bench measures at the pins.
   * - R9-2
     - The code 3 event names the lane whose round was dropped, which is the
       lane that was on time, and a MAC that acts on the named lane acts on the
       wrong one half of the time.
     - medium
     - The interface states that [0] names the dropped lane, the one whose
       round start came first, and that [15:8] of ROUND_STATUS gives the
       direction.
     - Run ``framing``: the three events name lane 0, lane 0 and lane 1.
   * - R9-3
     - Near the 48-cycle window (350 to 425 ns at the pins) the pairing can
       alternate and the count cannot be predicted.
     - medium
     - The interface states that a skew close to 48 core cycles (370 ns) drops
       and counts rounds at many instants. The 400 ns run of the bench gave one
       loss on every run; its margin to the window is 3 cycles each way.
     - Run of ``workload`` at 370 ns on RTL 1.1 and the debug build of the
       round assembler: 268 losses counted (``doc/verification.rst``).
   * - R9-4
     - At a core reset or a resume, a round of one lane can be dropped for skew
       with the lanes aligned.
     - medium
     - Only a whole round counts, so a lane that resumes in mid-round counts
       nothing (the lane reset runs drop such a start and count 0). At any
       skew within the bound, one round can still be counted at a start,
       which the interface states.
     - Lane reset runs read ROUND_STATUS at their end and allow up to 2, as the
       text allows at a resume. RTL 1.1 counted 0.
   * - R9-5
     - A round missing on one lane, or a lane that stops sending without a
       reset, fills the other lane's buffer and FIFO, and the outcome was not
       stated.
     - medium
     - The interface states that the other lane's words are then dropped as
       FIFO-full drops in LANE_STATUS [31:24], and that its old rounds are lost
       to skew when the lane sends again. No RTL change.
     - None; stated behaviour only.
   * - R9-6
     - A clear of ROUND_STATUS in the cycle of a loss had no stated outcome.
     - medium
     - The clear acts first, so the loss counts and raises the event, as
       LANE_STATUS keeps a new error's count. RTL and interface agree.
     - None; by inspection of the RTL.
   * - R9-7
     - A clear while a code 3 event is still queued, followed by a second loss,
       could need a second event that the text could not hold.
     - medium
     - At most one code 3 event is pending, and a loss before it leaves only
       counts, which the interface states. The MAC learns the number from a
       READ of ROUND_STATUS.
     - Run ``framing``: one code 3 event after each clear and none for the
       later losses. A stalled event stream with a pending code 3 event is not
       run.
   * - R9-8
     - The order of a code 3 event against its lane's up and down events, and
       its channel and epoch fields, were not given.
     - low
     - The interface states that a pending up or down report goes first.
       Channel and epoch are 0, as in every LANE_STATUS event.
     - None.
   * - R9-9
     - A skew drop aborts open packets with LANE_ABORT reason 2 like any lost
       round, and the refill list did not name it.
     - medium
     - The refill list now names a round lost to lane skew. No new abort
       reason, because the count and the event tell skew losses from the other
       lost rounds.
     - None.
   * - R9-10
     - READ and WRITE ranges could be read with address wrap (READ 0xFF with
       count 2 ends at 0x00).
     - medium
     - The parser compares the last address in 9 bits, and the interface states
       the rule without wrap.
     - Run ``config_traffic``: READs ending at 0x0A pass, and READs reaching
       0x0B and WRITEs reaching 0x09 or 0x0A get ERROR 3. READ 0xFF with
       ``count`` 2 is not run.
   * - R9-11
     - ID still read version 1, so a MAC could find ROUND_STATUS only by
       probing.
     - medium
     - ID reads version 2 in RTL 1.1, and the interface states that
       ROUND_STATUS and code 3 exist from version 2.
     - Every run that reads ID (the register model of the bench expects version
       2).
   * - R9-12
     - The window of a core reset in which LANE_STATUS [31:24] counts is known
       only to a word or two per lane.
     - medium
     - Not changed. The core reset run checks [31:24] as before. Words of
       rounds dropped for skew or tag errors are stated not to count there.
     - Run ``core_reset`` as in 1.0.
   * - R9-13
     - A lane reset during a core reset discards the lane's count that has not
       reached the core.
     - low
     - Stated in the interface.
     - None.
   * - R9-14
     - With a lane reset not asserted at power-up, the new flag starts unknown.
     - low
     - The interface states that all three resets must be asserted at power-up.
     - None.
   * - R9-15
     - While one lane is down, the other lane's words had no stated fate.
     - medium
     - The interface states that they are taken and discarded uncounted, and
       that pairing starts afresh when both lanes run. No RTL change.
     - Lane reset runs (LANE_STATUS and ROUND_STATUS exact after the resume).
   * - R9-16
     - Any WRITE that covers 0x08, such as WRITE 0x01 with count 8, also clears
       LANE_STATUS and ROUND_STATUS.
     - low
     - Stated in the interface.
     - None.
   * - R9-17
     - No field of the change depends on LANES.
     - none
     - None needed.
     - None.

Six-lane derivative
-------------------

The plan of the six-lane derivative (release 2.0), with its lane tile and its
provisions at twelve channels, was reviewed once by reading, against its
budgets and limits (DR-15 to DR-19). R10 rows are faults found while the
derivative was designed and tested. The specification and interface as
changed for twelve channels and the tile were then reviewed from the
requirements and the changed documents alone (R11 rows). That review worked
the one-instant case, FEC stalls, captures and resets through the sample
merge, the two burst engines, the tile boundary and the estimator's back
end, and recomputed the cycle, cell and area budgets from the documents' own
figures, by reasoning with no simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-15
     - The 512x64 ring macro is 784.48 x 191.34 um and stands N or FS, so
       six tiles side by side need at least 4.71 mm (5.19 mm with halos)
       against a core of about 3.35 x 2.68 mm at 63%.
     - high
     - Two rows of three tiles, the lower row flipped, both rows' pins facing
       one channel that holds the round assembler, the restart controller
       and the sample merge. The outline follows from the tile's real shape.
     - The top's floorplan check (tile places, orientations, halos, channel
       width) and the density map after global placement.
   * - DR-16
     - Twelve preambles start in one instant. A timing burst of 208 instants
       takes at least 7.4 instants at the ring's 28 free cycles, the merge
       and the synchronizer take one at a time, and each must start within
       45 instants of being ready, so only seven start. The rest end with
       LANE_ABORT reason 3.
     - high
     - The synchronizer's timing path is provisioned from ``CHANNELS``, with
       a second burst engine that takes bursts from another tile.
     - Block run ``one_instant`` at twelve channels (IFO_RANGE 8, offsets
       of +/-8 tones): no abort, every soft symbol bit-exact. Merge bench
       ``tests/unit/run_sync_merge.sh`` (``fetch twelve``): the twelfth
       timing burst starts 39 instants after it is ready.
   * - DR-17
     - An abort register at the top followed by the tile's input register
       reaches the lanes and the fetch two cycles after its source, against
       one. Registering ``flag_`` and ``seek_`` on both sides leaves a flag
       4 cycles of arbiter wait, and with six flags in one cycle the last
       one's first replay read comes at cycle 9, against 8.
     - high
     - ``abort_`` and ``seek_`` are driven straight from the restart
       controller's registers into the tile's logic under a port budget, and
       the arbiter takes ``flag_`` from the tile's output register.
     - The pipeline model with the boundary's latencies (passes at six
       lanes); assertions split at the tile's pins (the top: abort register
       on every tile's pins in its cycle, flag to replay load within 7; the
       tile: abort applied in the next cycle, replay load to first read
       within 1), held through every block run, ``one_instant`` with six
       flags in one cycle among them; restart controller unit case with six
       flags and two waiting drops (last first read at cycle 7).
   * - DR-18
     - The tile signs off at 2.9% of static drop from its TopMetal1 pins and
       the top at 2.9% to those pins, so the tile's cells see about 5.8%.
     - medium
     - The locked limits split the drop: 1% in the tile, 2% at the top.
     - Both levels' ``ir`` checks, and the sum at the worst tile cell in the
       integration notes.
   * - DR-19
     - The top's own cells are about 108,000 at two lanes' fixed part, plus
       the back ends and the second burst engine, against a ceiling of
       148,500 that is also about what one sign-off run holds.
     - low
     - None to the limit. If the first synthesis at twelve channels comes
       near it, a second unit is hardened rather than the top grown.
     - The first synthesis at both levels, counted per unit (``runs/``).
   * - R10-1
     - Release 1.1's estimator stalls for good when an offset search starts
       while one channel's weights run and another channel's output pass is
       sending soft symbols: the search waits for the output pass, the output
       pass is held off by the weights, and the weights wait for the search.
       Seen at four channels with the FEC port ready 70% and 100% of the
       time. No block run reaches that order of events.
     - high
     - The shared multipliers take their users in a fixed priority (search,
       weights, output pass), and each user waits only on users ahead of it
       or on products already in flight. Release 1.1 keeps the fault; it is
       listed among its known weaknesses.
     - Estimator unit case ``three_users`` (fails on the 1.1 RTL, passes
       now).
   * - R10-2
     - The restart controller kept one pending fetch drop. A second drop in
       the same cycle, or one that arrived while the first waited, was lost,
       which left its channel open with its stream stopped. Release 1.1 has
       the fault too. The tile's boundary cycles moved two drops of the
       ``fec_stall`` run onto one another at six lanes.
     - high
     - A fetch drop waits per channel, and each aborts its own epoch.
       Release 1.1 keeps the fault; it is listed among its known weaknesses.
     - Restart controller unit cases for two drops in one cycle and for a
       drop that arrives while another waits (both fail on the 1.1 RTL);
       block run ``fec_stall``.
   * - R10-3
     - A core reset held while each lane sends 600 words reads 0xB0 in
       LANE_STATUS [31:24] instead of 0xFF: the lanes' Gray drop counts wrap
       while the core, in reset, reads none of them, and the core adds only
       the difference modulo 256. Release 1.1 has the fault too; at four
       channels a core reset longer than about 128 instants shows it.
     - medium
     - The lane's drop count stops at 255 while its write side is held, so
       the core's first reading after the reset saturates the field.
       Release 1.1 keeps the fault; it is listed among its known weaknesses.
     - Block runs ``dropped_count`` (both sizes) and ``config_framing`` at
       twelve channels, which failed before.
   * - R11-1
     - The budget for twelve preambles in one instant assumes a fetch that
       reads in every free ring cycle, so a timing burst takes 7.4 instants
       and the sixth burst of a port starts 39.5 instants after R, 5.5 before
       the limit of 45. The tile's fetch reads in only three of four free
       cycles in a row. A timing burst then takes about 9.2 instants and the
       sixth burst of a port starts about 45 instants after R. The
       synchronizer's unit bench starts two bursts at 46 instants and drops
       them with LANE_ABORT reason 3, and the block's ``one_instant`` run at
       six lanes passes with the twelfth burst at 44, one instant from its
       limit. The test of DR-16 (no channel aborted) is therefore not met.
     - high
     - The fetch no longer counts the word it hands over in the same cycle
       against its 4-entry buffer, so it reads in every free ring cycle.
     - ``tests/unit/run_sync_merge.sh``, run ``fetch twelve`` (the tile's
       fetch and latencies): no burst dropped, the twelfth timing burst
       started 39 instants after it was ready (46, dropped, before). Block
       run ``one_instant`` at six lanes passes.
   * - R11-2
     - At six lanes the first replay read of the last of six flags offered
       together is placed at cycle 7, from the restart controller's
       round-robin wait of 5 cycles alone. Only one event is pushed a cycle,
       and a served fetch drop (LANE_ABORT reason 3) or an ENDED after a
       PACKET_END or RELEASE pushes one too. Neither document says that a
       waiting flag goes first. With six flags offered in cycle 0 and the
       drops of two channels waiting (the ``fec_stall`` run puts two rings'
       drops on consecutive cycles), drops served in cycles 0 and 1 leave the
       sixth flag to be taken in cycle 7, and its first replay read comes at
       cycle 9 against the bound of 8. The two-lane event bench already saw a
       pointer loaded 3 cycles after its offer, where the round-robin of two
       tiles accounts for at most 1 cycle of wait.
     - medium
     - The RTL already keeps the bound: the controller makes one state
       change a cycle with a flag first, then a lane abort, a fetch drop, a
       packet-end command and an ENDED, so six flags are taken in cycles 0 to
       5 whatever waits, and the last first read comes at cycle 7. Only the
       documents missed it. The specification now states the order and that
       flags hold a fetch drop back by at most 12 cycles at six lanes, and
       the interface's boundary table gives the bound with it. No RTL change.
     - Restart controller unit case at six lanes: six flags offered in one
       cycle with the drops of channels 1 and 3 waiting and a RELEASE offered
       with them. Last first read at cycle 7 against 8
       (``six_flags_last_read_cycle``), drops and the ENDED served after the
       flags. With drops put ahead of flags in a copy of the controller the
       case fails at cycle 9, as in the failing case, and the controller's
       flag-wait assertion fires.
   * - R11-3
     - The interface lets an FEC stall last up to 40 instants over a ready
       timing burst, counting only the window that holds the synchronizer.
       At twelve channels a port whose ring offers a window waits for engine
       0, since engine 1 takes timing bursts only. Case: ten packets in data
       and a new preamble on channel 11 (ring 5). With the FEC port held off,
       engine 0 stops inside channel 2's window on ring 1 (port 0) once FFT
       buffers 1 and 0 are full, port 1 holds ring 2 with the windows of
       channels 4 and 5 ready, ring 3 has channels 6 and 7 ready, and channel
       11's timing burst becomes ready at R. The stall ends at R + 36 (3,456
       cycles, under the stated 3,840). Neither port frees before engine 0
       has read the rest of channel 2 and both windows of ring 2 or of ring
       3, at least 3 x 4.0 instants (113 of 128 samples at 28 an instant, 15
       held ahead), and round-robin gives the first freed port to ring 3
       before ring 5. The burst starts at R + 48 or later, past R + 45, and
       the packet is lost with LANE_ABORT reason 3. The tolerated stall of
       125 instants for windows misses the same backlog of windows behind the
       stalled one.
     - medium
     - Holds. Open for the merge rule, with the limit stated. The merge does
       not see which kind of burst is at the head of a fetch's queue, and a
       port keeps its ring for every burst queued there, so the rule needs a
       burst-kind pin on the tile and a release after each burst. The
       interface now limits an FEC stall over a ready timing burst to under
       10 instants (960 cycles) at twelve channels. With six windows and six
       timing bursts ready in one instant the last timing burst starts 35
       instants after it is ready with no stall, against 45. The 40 instants
       stay for four channels. The window figure of 125 instants less about
       4 for every window queued behind the stalled one is stated, not
       simulated.
     - Synchronizer and merge bench with the real fetch at the tile's
       latencies, ``mixed`` case, the FFT's input held from every second
       instant between 1356 and 1410: 10 instants lose no burst at any phase
       (last timing burst at 45), 11 drop bursts at 8 phases.
       ``run_sync_merge.sh`` keeps 10 instants at the worst phase as a pass
       and 12 as a rejected run. The block run of the case above is not done.
   * - R11-4
     - The specification's timing budget still says that the block is one
       level with no timing across a hierarchy, while at six lanes the
       ``abort_``, ``seek_`` and ``flag_ready`` paths run from the top's
       registers into the tile's logic and only the project's flat timing
       checks them, as its restart controller text says. Its power section
       holds the block to 3% from its own supply pins, so a tile at 1.5% from
       its TopMetal1 pins meets the specification and fails the locked 1%.
       Neither document gives the tile's clock latency that the top's tree
       leads by, the insertion and skew over both levels, or how the six
       tiles' two chains each join the eight block chains. The interface's
       port budgets are measured from the mean clock arrival at the tile's
       registers, which depends on that latency.
     - medium
     - The specification now states the flat timing across the tile
       boundary, the tile's tree latency and the top's early drive of the
       tile clock pins against 3.0 ns and 0.6 ns over both levels, the drop
       split (1% in the tile, 2% at the top) and the join of the twelve tile
       chains into eight chains. The clock-tree and chain figures stay open
       until both levels are routed with their trees.
     - The flat timing script and the clock-tree report over both levels,
       both levels' ``ir`` checks, and the scan shift simulation through the
       eight chains at six lanes.
   * - R11-5
     - The derived sizes give the FFT 4,608 of 15,360 cycles a symbol at
       twelve channels (12 x (128 + 256)). The FFT section and the
       estimator's frame spacing use 12 x (128 + 256 + 12) = 4,752, with the
       12-cycle pause after each second-antenna frame. A check written from
       the table allows 144 cycles a symbol that the FFT does not have.
     - low
     - The table gives 4,752 with the pause.
     - None. The sustained run at twelve channels covers the load.
   * - R11-6
     - The tile pin ``ring_fill`` is defined as the instants written since
       the last reset or resume. A lost round is not numbered, so
       ``ring_instant`` runs on across it, yet the lanes must refill every
       channel after a lost round, and no other tile pin carries it. A tile
       bench written from the pin table keeps ``ring_fill`` counting across a
       lost round and cannot expect the refill.
     - low
     - Holds in the documents only. The round assembler clears
       ``ring_fill`` at every lost round, skew losses included, and the
       lane's reader clears its sums when it reads a fill of 0 or 1, so the
       lane is told through ``ring_fill`` itself. The pin table, the round
       assembler's text and the 33-instant rule now say "since the last
       reset, resume or lost round". No RTL change.
     - The round assembler's bench checks ``ring_fill`` against its model at
       every instant, through a lost round (33 again 33 rounds later) and the
       skew cases. The detector lane's refill cases cover the clear, and the
       tile bench the pin's one-cycle register. No tile case with a lost
       round was added.
   * - R11-7
     - ``LANES`` is accepted from 2 to 8, but at eight lanes the
       flag-to-replay bound is 9 cycles (the interface says so). At seven and
       eight lanes the weights need 17,290 and 19,760 cycles against 15,488,
       and at sixteen channels the searches at IFO_RANGE 8 end at 13,676
       against 12,417. These sizes elaborate silently, and no row or stated
       range records the misses.
     - low
     - The specification (Sizes) states that the function is specified and
       verified at two and six lanes only, and that seven and eight lanes
       elaborate but miss these bounds. A second weights engine and a second
       flag taken per cycle would be needed for those sizes; not done.
     - The lanes sweep elaborates at 2, 4, 6 and 8 lanes; no run at seven or
       eight lanes checks the bounds.
   * - R11-8
     - The estimator text says that a channel starting while others are in
       data holds their output passes off for W cycles. By the stated order
       the search goes first as well, so a new channel takes S + W = 1,681
       cycles at IFO_RANGE 11 ahead of the output passes. Six preambles in
       one instant under six channels in data hold the output passes off for
       6 x 842 = 5,052 cycles in one symbol period and 6 x 839 = 5,034 in the
       next. The output pass's own cycles per symbol are not given, so the
       completion bound of 15,360 cycles at twelve channels cannot be
       recomputed from the documents.
     - low
     - Open. The specification states S + W, the output pass's cycles per
       symbol, and the completion bound at twelve channels with both.
     - The sustained run at six lanes with six preambles in one instant under
       six channels in data at IFO_RANGE 11, printing ``FIGURE
       symbol_cycles``.
   * - R12-1
     - The interface says that a lane reset stops the core side's reads
       within three ``core_clk`` edges of its assertion. A word written just
       before the assertion is handed to the core at the third edge when the
       request's first synchronizer stage takes the change at the first
       edge. When that stage misses the first edge on setup, which a
       two-flop synchronizer is allowed to do, the word is read at the fourth
       edge and the lane is seen down at the fifth. The core reset's figure
       holds: the last write comes at the second lane clock edge, or the
       third with the acknowledge's first stage late.
     - low
     - The interface gives four ``core_clk`` edges for the reads. The
       outcome at the ports does not change, because a round whose last word
       was written before the assertion is whole either way.
     - Copy of the capture bench with continuous rounds, resets at random
       phases and an option that holds the first stage for one edge
       (9,600 trials each way): reads at edge 3 without it and 4 with it.
       The capture bench's own grace of 4 cycles already allows it. A check
       at four edges in that bench with the late stage would cover the fix.
   * - R12-2
     - The handshake was driven at awkward edges of both domains: a second
       lane reset 0 to 292 ns after the first one's release, a core reset
       after a lane reset and the reverse, two core resets, both resets
       asserted together and released in either order 0 to 292 ns apart,
       one to three core reset pulses while the lane is held in reset, and
       lane reset pulses while the core is held, each with rounds on the
       pins and releases at the second own-clock edge. Power-up was also run
       with the lane clock stopped until after the core reset's release.
     - none
     - Holds. In every trial the lane came back within 2,000 core cycles and
       carried a whole round, no word written before a reset was read after
       it, framing and tag counts stayed as they were across lane resets
       (nonzero before them), and every lane reset that found the lane up
       took it down. No control output of the capture unit was unknown in a
       four-state simulation of the stopped-clock power-up.
     - Copy of the capture bench, 8 kinds x 400 delays x 3 seeds, with and
       without the late first stage, 0 failures. ``run_reset_split.sh``
       (388 trials) and ``run_capture.sh`` pass. Neither copy is kept.
   * - R12-3
     - With the event stream stalled and lane 1's down at the pins, lane 1
       goes up and then down again and is still down when the stall ends.
       The events after it are up 1 and down 1, so one lane with two resets
       reports down, up, down. With lane 0's down at the pins instead and
       lane 1 going down, up and down, lane 1 reports only its down. The
       interface says that the events report a lane's state rather than
       every change and that several resets give one down and one up, which
       settles neither case, so a scoreboard written from it expects one
       down in both.
     - low
     - The interface states the rule: after a lane's last queued report, a
       lane that passed through the other state reports it, and then its
       present state if that differs. No report is queued while the stream
       holds a word at the pins, and at most two queued reports wait behind
       that word.
     - ``run_round_assembler.sh``: five stalled cases (down-up-down and
       down-up-down-up-down behind lane 1's report, 5, 3, 5; down-up-down
       and down-up behind lane 0's report, 4, 5 and 4, 5, 3; down-up-down-up
       behind lane 1's, 5, 3), each checked against the rule and against the
       port. The depth behind the pins is reasoned from the RTL.
   * - R12-4
     - The lanes' reports are not kept in time order. Lane 1's up waits
       behind its own down at the pins, lane 0 is reset later, and the stream
       then runs: down 1, down 0, up 0, up 1, then the code 3 event. The
       interface gives no order between two lanes' reports, nor between a
       LANE_STATUS event and the restart controller's events. Since reports
       now wait in the round assembler while the stream is held, a lane
       reset's LANE_ABORT events can leave before its down report, and with
       a stall longer than the 33 instants after the resume, a DETECT on
       that lane can leave between its down and its up.
     - low
     - The interface states that these orders are free, that one lane's
       reports keep their own order, and that the MAC must take a lane's
       state from its last LANE_STATUS event and not from where its reports
       fall among other events.
     - The two-lane order is in ``run_round_assembler.sh`` (stalled changes
       of both lanes). The order against the restart controller's events is
       reasoned from the RTL (the event port's round robin). A block run that
       holds the event stream across a lane reset and a resume of more than
       33 instants, with a preamble on that lane, would test it.
   * - R12-5
     - A code 3 event raised while lane 1's down is at the pins and its up
       and lane 0's down and up are pending, and both lanes going down in
       one cycle and up again while the stream is held with the pins empty.
     - none
     - Holds. The code 3 event leaves after every pending up or down report,
       once, and both lanes report down and up (4, 5, 2, 3), as the LANE_STATUS
       row says.
     - Copy of the round assembler bench. ``run_round_assembler.sh``,
       ``run_lane_status.sh`` and ``run_event_port.sh`` pass.
   * - R12-6
     - An abort of the searched channel at every stage of the offset search:
       in each cycle from the end of the LTF1 frame to past the result, with
       another channel's LTF1 waiting for the search, with another channel's
       weights waiting on the multipliers, and an abort of an older epoch of
       the searched channel or of the waiting channel.
     - none
     - Holds at 4 and 12 channels. No assertion fired (one user of the
       multipliers a cycle, no pass started with products in flight), and
       the waiting channel found its offset of 5 every time. An abort up to
       959 cycles after the waiting LTF1 frame at 4 channels (429 at 12)
       left no result, and a later one found the result already out. An
       older epoch's abort left the search running, as the restart
       controller's rule that an abort flushes only its own epoch says.
     - Estimator bench with cases generated from ``model/gen_estimator_cases.py``
       (not kept): every cycle over 985 cycles with a waiting LTF1 and over
       460 cycles after the LTF1 frame, every third cycle over 1,000 with
       waiting weights, every fifth over 1,700 for the other aborts.
       ``run_estimator.sh``: 30 passed.
   * - R12-7
     - The specification makes bit 0 of the pilot PN9 sequence "the first bit
       that the register produces after its all-ones seed". A generator read
       at its last stage, as PN9 whitening generators are usually drawn,
       produces the nine ones of the seed first, and its sequence is the
       model's delayed by nine bits. The model takes the feedback bit, so bit
       0 is 0 and bits 0 to 9 are 0000111101. A checker written from the text
       can move every symbol's pilots.
     - low
     - The specification gives bit 0 as the first feedback bit and bits 0
       to 9. Whether the standard's generator agrees is still the open caveat
       of the tone tables.
     - ``model/tones.py`` (``pn9_bits``) gives the bits above. None at the
       ports.
   * - R12-8
     - After a flag on the window across packet A's end, the channel is open
       until LANE_ABORT reason 3 at least 663 instants after the flag's
       start, and only a packet stronger by the capture margin is flagged.
       The reference is the running peak over qualified instants, which for
       such a flag is A's tail at A's power. Packet B from another node at
       A's power, starting 300 instants (225 us) after A's end, is therefore
       not flagged, and its STF (640 instants) is over when the false packet
       aborts, so B is lost with no event that names it. The interface says
       "stronger by the capture margin" without saying stronger than what.
     - medium
     - The interface states the reference (the peak strength over qualified
       instants since the flag, frozen 640 instants after its start, so the
       tail's strength for this flag), that the channel stays open until
       LANE_ABORT reason 3 at least 663 instants after the flag's start, and
       that a packet in that time needs CAPTURE_MARGIN over that strength.
       The rate of such flags is not known.
     - Reasoned from the RTL (the lane decision's reference and freeze age)
       and the specification's timing burst (456 + 208 - 1 = 663). A block
       case with A ending under a flag on its last window and B at A's power
       300 instants later would test it.
   * - R12-9
     - Values that the interface forbids or leaves open have no outcome at
       the ports: a WRITE of 0 to SYMBOL_LIMIT (ACK or ERROR 3, and what a
       packet then does), and a command header with [27:24] not 0. A
       verifier's random command test writes both.
     - low
     - The interface states both. A WRITE of 0 gets an ACK and reads back 0,
       and every packet then ends as soon as it opens, with ENDED reporting 0
       symbols and no FEC packet. Header bits [27:24] are ignored, and the
       command is executed as if they were 0. The parser accepts both
       without an error, so a limit of 0 silently stops every delivery.
     - ``run_cmd_parser.sh`` (WRITE and READ of 0 at SYMBOL_LIMIT, the value
       at the units, and WRITE, READ and PACKET_END with [27:24] set) and
       ``run_restart_ctrl.sh`` (DETECT then ENDED with 0 symbols at limit 0).
       That no FEC packet follows is reasoned from the synchronizer, which
       seeks data windows only for an open channel.
   * - R12-10
     - The interface bounds a sender's sample clock against the front end's
       (40 ppm), but not the front ends' instant rate against ``core_clk`` /
       96, which the integration notes take as exact. The 88-cycle tick
       spacing, the 35-lane-cycle round rule and the 15,360-cycle symbol
       bound are derived at the nominal ratio, and R11-8 leaves the symbol
       bound at twelve channels without its margin, so a front end 100 ppm
       fast (a symbol every 15,358.5 core cycles) has no stated outcome.
     - low
     - The interface allows the front ends up to 6,700 ppm fast against
       ``core_clk`` / 96, and a slow front end only widens the margins. 35
       lane cycles stay at least 89 core cycles, which the 88-cycle tick
       spacing needs, up to 0.67%, and the symbol period stays above the
       worst measured 11,303 cycles at twelve channels up to 35%.
     - Derived from the documents' margins. No run at an offset. The
       sustained run of R11-8 with the front ends' rate offset would cover
       it.
   * - R12-11
     - The other added statements were recomputed: the strength of a clean
       STF at -20 dBFS per antenna and gain index 0, the 35-lane-cycle rule
       against the 88-cycle tick spacing, the totals of the soft-symbol
       table, and the error code of commands that break several rules (READ
       0xFF with ``count`` 2 and no ``cmd_last`` on its header, a WRITE to
       0x09 with ``cmd_last`` on its second of three data words, PACKET_END
       for channel 9 at four channels with ``cmd_last`` on its header).
     - none
     - Holds. The detector model gives 7,769 (30.3 in Q8.8) against about
       30.2, and 27.1 at -30 dBFS. 35 lane cycles are 89.6 core cycles, so
       less than 2 cycles off gives at least 88. 200 x 20 x 96 x 2 is
       768,000. The commands get codes 2, 3 and 2, each settled by the
       stated order.
     - Detector model run on a clean STF (not kept). The rest is reasoned.

Refill watch and window scale
-----------------------------

We reviewed the changed detector and synchronizer plan from the
requirements and the changed specification and interface alone, with no
RTL. The changes are the 17-bit pass history of the filter path's last bar,
the first judged window and HOLD_FALL in the refill watch, and the whole
plateau sum and window scale of the synchronizer. The cases were run
through the bit-accurate detector and chain models on top-level scenes, by
scripts kept outside the repository. Figures marked as read are the
specification's own sweeps, which were not rerun. The synchronizer's
plateau sum and window scale were reviewed as proposed. They are not in
the RTL of release 2.0 (run 032), so R13-8, R13-11 and R13-12 apply to that
proposal.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13-1
     - The interface says that from 15 dB SNR a preamble on air at a refill
       is not flagged from the rest of its STF. The specification's own
       refill sweep at 15 to 25 dB now flags 7 (static) and 2 (two-tap) of
       42,000 refills per channel type, 545 to 550 instants into the STF at
       0 Hz. In the traced one the first judged window is not quiet, and a
       single strong lag-16 instant in the dip rises 27 over the lowest
       window, which is over HOLD_RISE.
     - medium
     - None; listed as open. Either the interface gives the exception with
       its rate, or the rise rule is changed for a single strong instant
       inside the dip and the sweep is rerun.
     - Read from the specification (``python3
       model/gen_detector_cases.py --refill``). Not rerun.
   * - R13-2
     - A preamble B at 20 to 26 dB that starts 20 instants after a refill,
       beyond D, should be flagged within about 24 instants of its start.
       The specification's tail sweep loses B, or flags it more than 24
       instants off, in 42 of 3,000 scenes where a packet A 0 to 9 dB over
       B ends 1 to 15 instants before it. The interface states neither the
       loss nor its condition.
     - medium
     - None; listed as open. The interface states that a preamble which
       starts within about 15 instants of another packet's end can be lost
       after a refill in that packet's tail, with the sweep's rate.
     - Read from the specification (``python3
       model/gen_detector_cases.py --tails``). Not rerun.
   * - R13-3
     - A gain step of three or four indices on both antennas inside an STF
       on air, with the refill 32 to 2 instants before the step, lets the
       rest of the STF be flagged 304 to 385 instants late at 15, 20 and
       25 dB on both channel types. The windows across such a step read
       under QUIET_LEVEL, so they count as the quiet window, and after a
       window across a step the long strong run no longer holds the match.
       QUIET_LEVEL was placed over a step of two indices only. The same
       flags come with HOLD_FALL disabled, so the fault predates this
       change.
     - medium
     - None; listed as open. Either the interface bounds a gain step inside
       an STF to two indices, or a window across a step never counts as
       quiet, which needs the hold sweeps and ``step_refill`` rerun.
     - Detector model on scenes without AGC at -45 dBFS noise, a step of 1
       to 4 indices at STF instant 300, 337 or 374, refills 40 to 2 instants
       before it. Steps of 3 and 4 give 30 to 62 late flags of 84
       (refill, channel) pairs per setting, steps of 1 and 2 none. A step
       of 4 was not run at 25 dB.
   * - R13-4
     - On a two-tap channel whose echo comes 10 or 15 samples late (0.2 of
       the power), a refill 576 to 582 instants into the STF lets the rest
       be flagged about 590 instants late. The windows across the echo's
       own sign flip stay under HOLD_STRONG, so the first match has a short
       strong run and a lag-16 run of HOLD_RAMP or more (traced at 15
       samples, 15 dB, refill 578: run 14, strong run 5). The hold constants
       were measured with a 5-sample echo only, and the interface gives no
       delay spread. HOLD_FALL plays no part here.
     - medium
     - None; listed as open. The interface states the echo delay for which
       the refill figures hold, or HOLD_RAMP and HOLD_STRONG are measured
       over a range of delays.
     - Detector model on the hold scenes with the echo 5, 10 and 15 samples
       late, fractions 0, 0.2, 0.5 and 0.75, refills 500 to 638 instants
       into the STF every 2 instants. Late flags of 560 (refill, channel)
       pairs at 15 and 20 dB: 0 and 0 at 5 samples, 12 and 6 at 10, 16 and
       15 at 15.
   * - R13-5
     - A weaker STF C at 20 dB SNR under the data of a packet A that is on
       air at a refill and ends 150 to 450 instants into C's STF is flagged
       from the rest of C's STF once A has ended, 144 to 464 instants late.
       The watch expires before A's last sample leaves the window unless A
       ends within about 16 instants of the first judged window, and
       HOLD_FALL makes some of the remaining first matches new. The
       interface does not say whether a packet that is on air but no longer
       open counts as noise for the refill figures. C's own start lies under
       A and is lost either way, and the false packet ends with LANE_ABORT
       reason 3 as for the other flags that the interface lists.
     - low
     - None; listed as open. The interface states that a weaker preamble
       under another packet at a refill can be flagged late once that
       packet ends.
     - Detector model, A with 8 data symbols, refills 40, 52 and 64
       instants before A's end, static and two-tap, 0 and 20 kHz, channel
       closed, 144 scenes. Late flags in 35 of 72 with A 1 to 3 dB over C
       (28 with HOLD_FALL disabled) and in all 72 with A 6 or 10 dB over.
   * - R13-6
     - The requirements ask the receiver to switch to a stronger packet
       that starts under a weaker one. The specification's capture sweep
       (B 9 to 12 dB over A at 15 dB SNR, offsets 36.6 kHz apart) captures
       B on the two-tap channel 32 or more instants late, or not at all, in
       58 of 250 scenes at start fractions 0.42 to 0.58 and 52 of 250 at
       any fraction. The interface gives no capture figure, and its
       24-instant start accuracy reads as covering these flags.
     - medium
     - None; listed as open. The interface states the channels and offsets
       over which capture is measured, with these rates.
     - Read from the specification (``python3
       model/gen_detector_cases.py --under``). Not rerun.
   * - R13-7
     - The hold table gives no late flag at 12 dB, measured at 0 Hz and
       one start fraction. At 20 kHz, start fraction 0.5, refills 561 to
       567 instants into the STF on the two-tap channel are flagged late.
       The interface allows late flags below 15 dB, so no promise breaks,
       but the table's 12 dB row reads wider than it was measured.
     - low
     - None; listed as open. The table names the offset and fraction of
       its rows, or the 12 dB row is measured over the sweep's offsets and
       fractions.
     - ``refill_scene`` of ``model/gen_detector_cases.py`` at 12 dB (0,
       20 and 29.5 kHz) and 13.5 dB (36.6 kHz), one fraction each. No
       preamble 12 to 63 instants after the refill changed its flags.
   * - R13-8
     - The input level is not limited, and the soft-sign table stops at
       -52 dBFS. At -56 dBFS and 20 dB SNR the window scale is at its limit
       of 3, and 100 packets give 6.5 x 10\ :sup:`-2` of the signs wrong,
       48 of 800 symbols without soft symbols, an NCO error of 1,083 Hz rms
       (62 at -52 dBFS) and one wrong integer offset. MRC with the known
       channel is as bad, so the loss lies ahead of the weights.
     - low
     - None; listed as open. The specification and interface state -52
       dBFS at gain index 0 as the lowest level measured, and the front
       end's gain must keep a packet above it.
     - ``python3 model/soft_quality.py --level -56``, 100 packets.
   * - R13-9
     - The filter path is now paired by any pass 15 to 17 judged instants
       back, which could pair the filter's match 16 instants early after
       another packet's tail more often than the latest pass did.
     - none
     - None needed. The pair sweeps give the specification's figures: 6
       and 14 of 1,000 flagged 15 or 16 instants early, 1 and 0 with a P
       more than 45 degrees off.
     - Both pair sweeps of ``python3 model/gen_detector_cases.py --pairs``,
       run one process each on the present model.
   * - R13-10
     - HOLD_FALL against the fall of the lowest window below the
       specification's SNRs, where the first judged window reads quiet
       more often: refills 500 to 638 instants into the STF at 12 and
       13.5 dB, 0 Hz, start fractions 0, 0.2 and 0.5, both channel types.
     - none
     - None needed. No refill is flagged late, and the largest fall after a
       quiet first window is 37 against HOLD_FALL (80). With the echo 5
       samples late it reached 68 at 15 dB.
     - Detector model on the hold scenes, refills every 2 instants, with
       the decisions that ``--refill`` prints. At 40 and 41 kHz (15 dB)
       and -40 kHz (20 dB) ``refill_scene`` changed no flag of a preamble
       12 to 63 instants after a refill and flagged no refill in the STF.
   * - R13-11
     - A packet at -50 dBFS and 20 dB SNR (window scale 3) with a tone 20
       or 30 dB over it from the first data symbol, on both antennas at
       different phases, pushes the scaled windows toward the FFT's
       saturating stages.
     - none
     - None needed. The signs are kept or lost alike with and without the
       scale (one packet 0 to 10 wrong a symbol either way, another 40 to
       115), because the weights come from the LTF, which holds no tone. A
       stronger packet that captures the channel gets its own timing burst
       and scale, and the weaker stream is aborted.
     - Chain models of ``model/soft_quality.py`` with the tone added to the
       scene, two packets, SCALE_LIMIT 3 and 0.
   * - R13-12
     - Whole lag-16 products in the plateau sum, and an abort between the
       timing burst and the first data window.
     - none
     - None needed. A product over two antennas of 12-bit samples is at
       most 2 x 2 x 2048\ :sup:`2` = 2\ :sup:`24`, and at most 192 products
       of a 208-sample burst enter the sum, so it stays under
       2\ :sup:`32` and the 35-bit accumulator keeps two bits spare. The
       new epoch's clear does not list the window scale, but its timing
       burst writes s before any window and the timing search does not use
       s, so a stale scale never reaches a window.
     - Reasoned from the specification.
   * - R13-13
     - Two refills close together, the hold limit, and an open channel
       during the watch.
     - none
     - None needed. A second refill restarts the fill and the watch and
       takes a new first window, so it acts as a single refill. After
       HOLD_LIMIT the watch needs a quiet window and a run of HOLD_RUN, and
       neither the first window nor HOLD_FALL takes part. On an open
       channel a quiet first window satisfies the quiet rule at once, but
       a flag still needs CAPTURE_MARGIN over the open packet's reference.
     - Reasoned from the specification. No run.

Ramp rules of the refill watch
------------------------------

We reviewed the changed refill watch from the requirements and the changed
specification and interface alone, with no RTL. The change made a match
after a short strong run new only at the end of a ramp, a lag-16 run with a
rise of the window energy, and after a quiet first window also at a dip of
the window energy. The cases were run through the bit-accurate detector
model on top-level scenes, by scripts kept outside the repository, against
the rules of ``b5156f4`` and those before them. R14-3 was fixed by one ramp
length, HOLD_RAMP = 4, for both kinds of first window (``633b36d``); the
other figures below are those of ``b5156f4``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R14-1
     - A packet on one antenna at 23 dB there (20 dB by the interface's
       sum), static channel, CAPTURE_MARGIN 0x120, refill 40 instants into
       its STF. The held STF's strength reads 0x123 over the hold
       reference, so the STF is flagged 49 instants late. 41 of 522 such
       refills were flagged on the static channel, in 7 of 18 scenes, none
       at 0x140 or more, on the two-tap channel or on two antennas. The
       rule involved, the capture of a held window, predates the change.
     - high
     - None; listed as open. The interface promises no late flag from
       0x120 up for a packet on one antenna.
     - Detector model, 24 scenes, refills every 20 instants.
   * - R14-2
     - Two STFs on air at the refill, B 1 to 9 dB under A with offsets 29
       to 44 kHz apart. B's lag-16 sum pulls A's lag-16 level to 161 to 175,
       just under the threshold, the filter path alone still qualifies, and
       the hold ends after HOLD_QUIET while both STFs are on air. 1,403 of
       3,582 such refills were flagged 112 to 625 instants late, in 35 of
       40 scenes, about as many before the change (598 and 587 of 2,144 on
       16 scenes).
     - high
     - None; listed as open. The interface promises no late flag for a
       packet on air at the refill from 15 dB up.
     - Detector model, 40 scenes, refills every 9 instants across B's STF.
   * - R14-3
     - A preamble that starts 12 to 15 instants after a refill in the tail
       of a packet of similar level, with a first judged window that is not
       quiet: the first match came after a lag-16 run of 5 to 8 with a rise
       of 31 to 41, short of HOLD_RAMP (then 10) and of HOLD_RISE_FIRST, and
       the preamble was lost. With the refill 12 to 14 instants before it,
       22 of 115 were lost against 9 before the change.
     - high
     - Fixed: one ramp of HOLD_RAMP = 4 for both kinds of first window. The
       STF on air reaches a rise over HOLD_RISE only after a run of 1 to 3
       (8,380 such matches).
     - Unit case ``refill_tail_near``, which fails on ``b5156f4``. Over the
       review's two sweeps of this geometry 12 of 800 and 38 of 400 are
       lost after the fix, 30 and 143 on ``b5156f4``.
   * - R14-4
     - The specification states the loss of a preamble after a refill in
       another packet's tail (``--tails``, ``--close``), and the interface
       makes no exception for it. Over wider legal ranges (own offsets for
       the two packets, any fraction, refill 12 to 30 instants before the
       preamble, three noise levels) 30 of 800 were lost on ``b5156f4``.
     - medium
     - None; listed as open against the interface, which is kept.
     - Detector model, 800 scenes.
   * - R14-5
     - The constants table still gave HOLD_RISE as 20 with the old reasons,
       had no rows for the new constants, and the ``--refill`` paragraph
       still gave 7 and 2 refills flagged late.
     - low
     - Fixed in the specification with the figures of the rerun sweeps.
     - Specification read against the model.
   * - O14-1
     - With no refill, at 35 dB SNR with an AGC step in the preamble, 6 of
       16 channel scenes flagged the start 32 instants late, over the
       interface's "within about 24" from 10 dB up.
     - medium
     - None; listed as open. Outside the refill rules.
     - Detector model, 16 scenes.

What held: none of 64,680 refills around the sign-change dip was flagged
late (15 to 30 dB, four noise levels, any offset and fraction, 0 to 4
instants dropped); none of 3,072 refills near an AGC step (34 to 50 dB);
none of 3,744 preambles 12 to 47 instants after a refill with noise alone
before them was lost (15 to 30 dB); no flag at threshold 0xC0 with margin
0x120 on two antennas.

Final ramp rule
---------------

We reviewed the ramp rule of ``633b36d`` (HOLD_RAMP = 4 after either kind
of first window) in the same way, through the detector model alone, with
threshold 0xB0 and CAPTURE_MARGIN 0x200, a fresh lane at the refill and
the channel idle. Echoes other than the model's two-tap channel were drawn
as a second tap 6 to 32 samples late at -10 to -3 dB, which the 32-sample
cyclic prefix admits and neither the interface nor the specification
limits. None of these findings is fixed in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R15-1
     - Echoes of 8 to 32 samples: the STF on air is flagged again, 512 to
       608 instants late, after refills mostly 545 to 606 instants into it,
       at every SNR from 15 to 40 dB. 87 of 264 channels and 1,540 of 25,320
       refills. Of the flags that the ramp rule alone made new, 638 of 915
       came after a lag-16 run of 4 to 9 with a rise of 13 to 70; the dip,
       the unpaired rise and HOLD_FALL (falls of 81 to 501) made others new.
       An echo of 6 samples gave none.
     - high
     - None; listed as open. The constants' reasons hold for the static
       and the 5-sample two-tap channel only.
     - Detector model, echoes of 6 to 32 samples, refills 500 to 639.
   * - R15-2
     - A 16-sample echo: preambles 12 to 16 instants after a refill are
       lost at 20 and 25 dB (3 of 48 channels), and at 40 dB one 17
       instants after a 12-sample echo's refill.
     - medium
     - None; listed as open against the interface's D.
     - Detector model, 48 channels.
   * - R15-3
     - Two packets on air: a stronger B 0 to 4 dB over A with both STFs on
       air at the refill is flagged 48 to 608 instants late in 10 of 10
       scenes, because A's LTF and data break B's lag-16 test and the hold
       ends after HOLD_QUIET; and a new B over A's data 3 to 6 dB under it
       is lost 12 to 15 instants after a refill in 3 of 9 scenes.
     - medium
     - None; listed as open. The interface counts an open packet as noise
       and does not say how an aborted one counts.
     - Detector model, 19 scenes.
   * - R15-4
     - A gain step of the AGC inside the sign-change dip (two-tap channel,
       -12 dBFS, 30 dB SNR) and forced steps 560 or 590 instants into the
       STF: the STF is flagged again about 592 instants late, by HOLD_FALL
       or a rise over HOLD_RISE_HIGH after the step (5 of 5 channels; 5 of
       8 scenes with forced steps).
     - medium
     - None; listed as open, beside R13-3.
     - Detector model.
   * - R15-5
     - A tone 12 dB under the packet at 50 kHz: 6 of 1,680 refills flagged
       late, in 2 of 12 scenes.
     - low
     - None; the interface states no tone limit for the refill promise.
     - Detector model.

What held: echoes of 6 samples; preambles 12 to 40 instants after a refill
on 8 to 32-sample echoes but for R15-2; 2 and 4 instants dropped at the
refill on the static and two-tap channels from -38 to -6 dBFS and 15 to
40 dB, but for the R15-4 scene; forced gain steps 500 and 620 instants into
the STF; tones at 0 and 41.7 kHz. With 10 and 12-sample echoes at -3 dB and
40 dB SNR the run with no refill at all flags its start 32 instants late.
