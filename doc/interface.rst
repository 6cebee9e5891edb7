Interface specification
=======================

UMBRIEL-PCR takes two antenna front ends, each carrying the samples of
``CHANNELS`` = 2 x ``LANES`` MR-OFDM option 1 channels (four in the built
block), and delivers combined soft symbols to the FEC decoder. The MAC
configures it over an in-band command stream and receives detections,
restarts, responses and errors on an event stream. This document gives what
is seen at the ports, fully enough to verify from.

Ports
-----

Every port is on the south edge of the block. The table lists them west to
east.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``fe0_rst_n``
     - in
     - async
     - Lane 0 reset, active low
   * - ``fe0_frame``, ``fe0_data[7:0]``, ``fe0_clk``
     - in
     - ``fe_clk0``
     - Lane 0: word framing, data and the forwarded 50 MHz clock, DDR
   * - ``fe1_rst_n``, ``fe1_frame``, ``fe1_data[7:0]``, ``fe1_clk``
     - in
     - ``fe_clk1``
     - Lane 1, as lane 0
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - ``scan_clk``
     - Scan shift; ``scan_mode`` and ``scan_en`` are 0 in functional mode
   * - ``scan_out[7:0]``
     - out
     - ``scan_clk``
     - Scan chain outputs
   * - ``core_clk``, ``core_rst_n``
     - in
     - ``core_clk``
     - 128 MHz core clock and core reset, active low
   * - ``cmd_valid``, ``cmd_last``, ``cmd_data[31:0]``, ``cmd_ready``
     - in, out
     - ``core_clk``
     - Command stream from the MAC
   * - ``evt_valid``, ``evt_last``, ``evt_data[31:0]``, ``evt_ready``
     - out, in
     - ``core_clk``
     - Event stream to the MAC
   * - ``fec_valid``, ``fec_last``, ``fec_data[63:0]``, ``fec_ready``
     - out, in
     - ``core_clk``
     - Soft symbols to the FEC decoder

The three streams use valid/ready handshakes: a word moves on a rising
``core_clk`` edge where valid and ready are both high. A sender holds its word
and ``*_last`` stable while valid is high and ready is low. ``*_last`` marks
the last word of a packet, so that a receiver reset in the middle of a packet
can find the next header.

Sample lanes
------------

Each lane carries one antenna. ``feN_clk`` is forwarded by the front end at
50 MHz and is asynchronous to ``core_clk`` and to the other lane. Data and
frame are double data rate and center-aligned: at the block pins they are
valid from 3.0 ns before to 3.0 ns after each clock edge. The byte on a rising
edge comes first, the byte on the following falling edge second.

A lane word is four bytes, most significant byte first, and starts on a
rising edge. ``feN_frame`` is 1 on the first two bytes of a word and 0 on the
last two. Between words the lane is idle with ``feN_frame`` at 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - Channel tag, 0 to ``CHANNELS`` - 1
   * - [27:24]
     - Gain index: the front end's gain is 6 dB lower per step
   * - [23:12]
     - I, two's complement
   * - [11:0]
     - Q, two's complement

Each sample instant (1.333 MS/s) the front end sends one round: one word per
channel in tag order 0, 1, ... ``CHANNELS`` - 1. The block numbers the
complete rounds it writes, modulo 256, starting from 0 with the first
complete round after a core reset. A dropped round is not numbered, and a
resume after a lane reset continues the count. A word takes two lane cycles,
so a round of ``CHANNELS`` words takes 8 of the 37.5 lane cycles of an
instant in the built block.

A sender's sample clock may be up to 40 ppm off the front end's (20 ppm at
each end, as the standard asks).

The block takes its instants from the rounds and has no timer of its own at
``core_clk`` / 96. A front end whose instant rate is fast against
``core_clk`` / 96 by a fraction f shortens the 35 lane cycles of the round
rule below to 89.6 / (1 + f) core cycles, which keeps the 88-cycle tick
spacing while it is at least 89 cycles, up to f = 0.67% (6,700 ppm). The
symbol period shrinks to 15,360 / (1 + f) core cycles, which stays above the
worst measured symbol time of 11,303 cycles at twelve channels up to 35%, so
the tick spacing binds. The front ends may therefore be up to 6,700 ppm fast
against ``core_clk`` / 96, and a slow front end only widens both margins.
This offset is derived and was not simulated.

Idle lane cycles may fall between the words of a round, but the rounds of
each lane must end at least 35 lane cycles (700 ns) apart at the pins. A
detector lane takes 85 core cycles from an instant tick to its second
channel's decision (``FIGURE lane_instant_cycles`` of its unit bench), up to
2 more while the round assembler writes its ring, and 1 more before it takes
the next tick, so ticks must come at least 88 core cycles apart. The lane
FIFO's crossing takes less than 2 cycles off a spacing at the pins. A front
end that starts each round on the first rising edge of its instant (37 or 38
lane cycles after the previous start) therefore keeps the bound with at most
two idle lane cycles in all between the words of each round. The bound is
derived from the RTL and was not simulated at the ports.

The two lanes' rounds of one instant must reach the pins within about
350 ns of each other. The block pairs two round starts only when they reach
the core at most 48 core cycles (375 ns) apart, and the spread of the
lanes' synchronizers takes the rest of that window. When both antennas hold
a round start further apart, the round of the antenna whose start came
first is dropped up to that antenna's next round start. If the dropped
round was whole (``CHANNELS`` words in tag order), it counts as a round lost
to lane skew in ROUND_STATUS, and the first such loss after a core reset or
a clear sends a LANE_STATUS event with code 3. A dropped partial round, such
as the first words of a lane that resumes in mid-round, counts nothing.

The rounds carry no instant number, so the block sees the skew only modulo
an instant (96 core cycles). A steady skew between 48 and 96 core cycles
costs one counted round, after which each round of one lane is paired with
the other lane's round of the next instant, with no further count. Lane 1
held 400 ns behind lane 0 reads one loss, and ROUND_STATUS [15:8] then shows
the arrival difference of the paired round starts near -45 core cycles. A
skew that stays close to 48 core cycles (370 ns at the pins) drops and
counts rounds at many instants. The count and the event tell the MAC that
the skew bound was broken, and the arrival difference tells it how close the
pairing runs to the bound.

Two cases count a loss without a skew beyond the bound. After a core reset
or a lane's resume, one round can be counted as lost to skew at any skew
within the bound, when the earlier lane's first whole round
reaches the core before both lanes run and the later lane's does not; [15:8]
then reads a difference within the bound. A lane that stops sending without
a reset fills the other lane's buffer and then its FIFO, whose words are
dropped and counted in LANE_STATUS [31:24], and when it sends again the
other lane's old rounds are lost to skew and counted. While a lane is down
the other lane's words are taken and discarded, uncounted, and pairing
starts afresh when both run.

Errors on a lane are counted in LANE_STATUS and the word is dropped:

* a framing error is a byte pair (rising and falling edge) whose frame bits
  break the 1, 1, 0, 0 pattern, or a first pair not followed by its second;
  each such pair counts once, so a word that starts on a falling edge counts
  twice;
* a tag error is a tag of ``CHANNELS`` or more, or a tag out of order within
  a round. A round with a missing or repeated tag is dropped whole on both
  antennas, and the instant is lost. Every word whose tag is neither 0 nor
  one more than the lane's previous tag below ``CHANNELS`` counts as one tag
  error, except the first word after a lane reset.

Every lost round aborts every open packet (LANE_ABORT reason 2) and refills
every channel's detector sums, so the lanes must keep their bit error rate at
10\ :sup:`-12` or better. Counting every bit error on the nine pins of both
lanes (1.8 Gb/s) as a lost round, a round is then lost about once in 9
minutes, and a packet of 2,047 symbols (0.25 s) is aborted with a
probability of 4.4 x 10\ :sup:`-4`, one of 100 symbols with 2.2 x
10\ :sup:`-5`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 7.8125 ns
     - port ``core_clk``
   * - ``fe_clk0``, ``fe_clk1``
     - 20 ns
     - ports ``fe0_clk``, ``fe1_clk``
   * - ``scan_clk``
     - 40 ns
     - port ``scan_clk``, shift mode only

In functional mode ``scan_mode`` and ``scan_en`` are held at 0. In shift mode
both are 1, every flop runs on ``scan_clk`` and every asynchronous reset is
held inactive.

Each domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer in that domain. What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears all core state except the SRAM contents. The MAC's event
       receiver and the FEC decoder's input must be reset with
       ``core_rst_n``, because a packet cut by the reset has no ``*_last``
       and would otherwise run into the next one. ``cmd_ready``,
       ``evt_valid`` and ``fec_valid`` are low while it is asserted and until
       its release reaches the core (two ``core_clk`` edges). A packet in
       flight on any stream is cut: the event and FEC streams restart with a
       header, and the command parser discards words up to and including the
       next ``cmd_last``. Each lane's FIFO write side stops within three
       lane clock edges of the assertion, when it sees the core side's
       acknowledge drop, and is held until the core side is back. Lane words
       that arrive while it is held are dropped and counted, and words
       written before it stops are lost with the FIFO's contents.
       Configuration registers return to their reset values. Every channel
       is idle afterwards.
   * - ``feN_rst_n``
     - Clears lane N's capture and the write side of its FIFO. The core side
       stops reading the FIFO within four ``core_clk`` edges of the
       assertion, when it sees the write side's request drop, and then clears
       its own side. The write side restarts only after the core side has
       acknowledged. The core drops the partial round, aborts every open
       channel with a LANE_ABORT event and an FEC ABORT packet for each
       symbol stream that was already sending, and resumes on the first
       complete round after the lane is back. A LANE_STATUS event reports
       the lane going down and coming up.
       A lane still in reset when a core reset ends sends no LANE_STATUS
       event until it comes up.

At power-up ``core_rst_n``, ``fe0_rst_n`` and ``fe1_rst_n`` must all be
asserted.

The rings keep their contents through every reset. A channel is judged only
once 33 instants have been written since the last reset, resume or lost
round, so nothing written before the reset reaches a detection or a replay.

The detector lanes clear their sums and refill them after each of these:

* a core reset
* a lane reset and its resume
* a round dropped for a tag or framing error, or lost to lane skew
* an instant that a lane misses because it was still busy
* instants skipped while a lane holds two flags that the restart controller
  has not taken

After a refill a preamble that starts within D instants is not detected, and
one already on air is not flagged from the rest of its STF. Both hold for
preambles from 15 dB SNR with the autocorrelation threshold from 0xB0 to
0xC0 and CAPTURE_MARGIN of 0x120 or more. SNR is the packet's power summed
over both antennas over the noise summed over both, and any open packet on
the channel counts as noise. A packet on one antenna therefore needs 18 dB
on that antenna. D is 7 to 11 instants up to 25 dB SNR, and 16 at 40 dB with
an AGC step in the preamble's first 32 instants. Below 15 dB a preamble on
air at a refill on an idle channel can be flagged late, with its start up to
608 instants late, and a preamble up to 47 instants after a refill can be
lost. The specification gives the figures per SNR (Detector lanes). On an
open channel a stronger preamble on air at the refill is held and not
flagged late.

Command stream
--------------

A command packet is a header word followed by its data words, and its last
word carries ``cmd_last``. For WRITE ``count`` is the number of data words,
for READ it is the number of registers to read and the header is the whole
packet, and PACKET_END and RELEASE have ``count`` = 1 and one data word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - Opcode
   * - [27:24]
     - Reserved, sent as 0. The block ignores them, so a command with any of
       these bits set is executed as if they were 0
   * - [23:16]
     - Register address, or channel for PACKET_END and RELEASE
   * - [15:8]
     - Tag, returned in the response
   * - [7:0]
     - Count

.. list-table::
   :header-rows: 1
   :widths: 8 16 24 52

   * - Opcode
     - Name
     - Data words
     - Effect
   * - 0x1
     - WRITE
     - ``count`` (1 to 8)
     - Writes registers ``address`` to ``address + count - 1``
   * - 0x2
     - READ
     - none
     - Returns ``count`` (1 to 8) registers from ``address`` in READ_DATA
   * - 0x3
     - PACKET_END
     - 1: [26:24] epoch, [10:0] data symbols
     - Sets the number of data symbols of the channel's packet of that epoch.
       Other bits of the data word are ignored
   * - 0x4
     - RELEASE
     - 1: [26:24] epoch
     - The channel's packet of that epoch ends now. Other bits of the data
       word are ignored

Every command packet gets exactly one response packet on the event stream
(ACK, READ_DATA or ERROR) with its tag, in command order. A command with an
error has no other effect. The error codes are:

.. list-table::
   :header-rows: 1

   * - Code
     - Error
   * - 1
     - Unknown opcode
   * - 2
     - Length: ``cmd_last`` before or after the word that ``count`` gives, or a
       count out of range
   * - 3
     - Address: out of the map (READ beyond 0x0A, WRITE outside 0x01 to 0x08),
       or a write to a read-only register. The last address is
       ``address + count - 1`` without wrap, so READ 0xFF with ``count`` 2
       is an error
   * - 4
     - Epoch: PACKET_END or RELEASE for an epoch that is not the channel's
       current one, or for a channel that is idle
   * - 5
     - Channel: ``CHANNELS`` or more

A command that breaks several rules gets the first of: opcode, length,
address or channel, epoch. The header is judged before any data word, so a
``cmd_last`` misplaced among the data words of a WRITE, PACKET_END or
RELEASE counts after the address or channel.

After an error with ``cmd_last`` still to come, and after a core reset, the
parser discards words up to and including the next ``cmd_last``. The parser
cannot tell a MAC that was cut in the middle of a packet from one that was
idle, so after every core reset the MAC must send one packet that is
discarded: a single word with ``cmd_last`` set (any value). Only the
command after it gets a response. The parser takes no new header until the
response of the previous command has entered the block's event port (before
it leaves on the event stream).

Registers
---------

Registers are 32 bits. Unused bits read 0 and ignore writes. A WRITE is
applied when its last word arrives, and a READ after it returns the written
values. The units take the new values at the next sample instant, so one
instant's decisions never see a mix of old and new values. A LANE_STATUS
clear in the same cycle as a new error keeps the new error's count. With both lanes
down no instant comes, and the units keep the old values until one does.

.. list-table::
   :header-rows: 1
   :widths: 7 20 14 59

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x00
     - ID
     - read only
     - [31:16] 0x554D, [15:8] ``LANES``, [7:0] version 2. ROUND_STATUS and
       LANE_STATUS event code 3 exist from version 2
   * - 0x01
     - CHANNEL_ENABLE
     - all ones
     - [``CHANNELS`` - 1:0] a disabled channel is never detected; its open
       packet runs to its end
   * - 0x02
     - DETECT_THRESHOLD
     - 0x0000_A0B0
     - [7:0] autocorrelation threshold, Q0.8, on :math:`4|P|^2/R^2`, which
       is 1 for a clean STF (R is the energy of the 32 samples that P's 16
       products use); [15:8] matched-filter threshold, Q0.8, on the segment
       power of the instant and the one before, normalized so that a clean STF
       reads about 1.05 and noise about 0.16.
       An instant also qualifies with the filter metric from 9/8 to 2 times
       [15:8] and the autocorrelation metric over 0.25, when no gain step
       lies in the window and the filter metric passed [15:8] 15 to 17
       judged instants earlier. The refill figures hold for [7:0] from 0xB0 to
       0xC0. Outside that range, what a channel holds or flags after a
       refill is not specified
   * - 0x03
     - CAPTURE_MARGIN
     - 0x0000_0200
     - [11:0] margin in log2 of power, Q4.8 (0x200 is 2 octaves, 6.0 dB).
       The refill hold needs 0x120 or more, because a held STF with all its
       power on one antenna reads up to about 1.1 octaves over its own hold
       reference
   * - 0x04
     - IFO_RANGE
     - 8
     - [3:0] integer offset search range, tones either side of zero. The
       lag-16 estimate leaves a multiple of 8 tones, so a range under 8
       finds only 0. At two lanes every range fits; the search time and
       the limits at more lanes are in the specification
   * - 0x05
     - SYMBOL_LIMIT
     - 0x7FF
     - [10:0] data symbols after which a packet ends if no PACKET_END has
       arrived for it, 1 to 2,047. 0 must not be written. A limit at or
       below a packet's issued symbols ends it at once. A WRITE of 0 still
       gets an ACK and reads back 0, and every packet then ends as soon as
       it is opened, with an ENDED event that reports 0 symbols, and sends
       no FEC packet
   * - 0x06
     - WINDOW_ADVANCE
     - 4
     - [4:0] instants by which each FFT window starts before the end of the
       cyclic prefix
   * - 0x07
     - SOFT_SCALE
     - 0x40
     - [7:0] soft-symbol scale, Q2.6
   * - 0x08
     - LANE_STATUS
     - 0
     - [7:0] lane 0 framing errors, [15:8] lane 1 framing errors, [23:16] tag
       errors of both lanes, [31:24] lane words dropped by both lanes while
       the core side held the FIFO's write side (a core reset) or the FIFO
       was full; saturating; a write of any value clears all four and
       ROUND_STATUS [7:0]. The lane side keeps counting through a core
       reset, so words dropped during it are counted once the core is back.
       Words that reach a lane after its own reset and before its FIFO's
       write side first runs are not counted, because they belong to the
       partial round that the lane reset drops. Any WRITE that covers 0x08
       clears, such as WRITE 0x01 with ``count`` 8. A lane reset also discards
       its lane's counts that have not yet reached the core. Words of a
       round dropped for skew or for tag errors are not counted here
   * - 0x09
     - CHANNEL_STATE
     - read only
     - Two bits for channel c at [2c+1:2c]: 0 idle, 1 open, 2 ended
   * - 0x0A
     - ROUND_STATUS
     - read only
     - [7:0] rounds lost to lane skew, saturating, cleared by a write of
       LANE_STATUS and by a core reset. [15:8] arrival difference of the
       last two round starts that were paired, lane 1 minus lane 0, in core
       cycles, two's complement, 0 after a core reset

Event stream
------------

An event packet is a header word followed by ``count`` words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - Type
   * - [27:24]
     - Channel
   * - [23:21]
     - Epoch
   * - [20:16]
     - Count of words that follow
   * - [15:0]
     - By type

.. list-table::
   :header-rows: 1
   :widths: 7 14 35 44

   * - Type
     - Name
     - Header [15:0]
     - Words
   * - 0x1
     - DETECT
     - [7:0] estimated start instant
     - ``{p_re, p_im}``, ``{16'b0, strength}``
   * - 0x2
     - RESTART
     - [7:0] estimated start instant, [10:8] aborted epoch
     - ``{p_re, p_im}``, ``{16'b0, strength}``
   * - 0x3
     - ENDED
     - [10:0] data symbols issued
     - none
   * - 0x4
     - LANE_ABORT
     - [0] lane, [15:8] reason (1 lane reset, 2 round lost, 3 stream lost
       in the synchronizer, with [0] = 0, for a window overwritten before it
       was read or a timing burst with no STF-LTF boundary)
     - none. One packet is aborted per channel, and an FEC ABORT follows if
       the epoch had sent symbols and its END has not left. A channel whose
       current epoch is aborted is idle afterwards. Reason 3 can also name
       an earlier epoch, when a window of an ended packet that is still
       draining was overwritten. It then ends only that epoch, and the
       channel's current packet goes on. In a rare race it can name an epoch
       that a capture aborted a few cycles earlier, which the MAC can ignore
   * - 0x5
     - ACK
     - [15:8] tag
     - none
   * - 0x6
     - READ_DATA
     - [15:8] tag
     - ``count`` register words
   * - 0x7
     - ERROR
     - [15:8] tag, [7:0] code
     - none
   * - 0x8
     - LANE_STATUS
     - [0] lane, [15:8] 1 lane up, 2 lane down, 3 round lost to lane skew
     - none; a lane that comes up after power-up or a core reset also sends
       an up event. Code 3 names in [0] the lane whose round was dropped,
       which is the lane whose round start reached the core first, not
       necessarily the late front end. It is sent once, for the first round
       lost to lane skew after a core reset or a clear of ROUND_STATUS;
       later losses only count until the next clear. A clear in the cycle
       of a loss acts first, so that loss counts and raises the event. A
       pending up or down report is sent before it. At most one code 3 event
       waits to be sent, so a loss after a clear that comes while one still
       waits raises no second event. A code 3 event waits only until the
       LANE_STATUS events ahead of it have entered the event port, so with
       the event stream stalled a clear and a loss can raise a second one
       before the first has left

The start instant is n - 31 for the first instant n that qualifies. At
10 dB SNR or more it lies within about 24 instants of the packet's first STF
sample when the preamble is 9 dB or more over any tone on its channel. A
preamble 3 to 6 dB over a tone can be flagged up to 576 instants late, or
lost. For a preamble whose STF was on air at a refill the refill range above
applies instead. ``p_re`` and ``p_im`` are the
lag-16 autocorrelation at the flag. ``strength`` is the matched-filter power
of the stronger antenna at the flag in log2 of power, Q8.8, with that
antenna's gain index included (about 30.2 for a clean STF at -20 dBFS per
antenna and index 0, where dBFS is the mean power of the complex samples
against 2048 squared). The epoch field of DETECT and RESTART is the new
packet's epoch. DETECT and RESTART packets leave in the order in which their
flags were accepted, and one lane's LANE_STATUS events leave in the order in
which they were queued. Responses leave in command order. Every other order
is free: between a response and any other event, between the two lanes'
LANE_STATUS events, and between LANE_STATUS and DETECT, RESTART, ENDED or
LANE_ABORT. A lane reset's LANE_ABORT events can leave before the lane's down
report, and after a long stall a DETECT can leave between a lane's down and
up reports. The MAC must therefore not infer a lane's state at the time of
another event from where the lane's reports fall among the other events. The
lane's last LANE_STATUS event gives its state.

LANE_STATUS events report a lane's state rather than every change. No report
is queued while the event stream holds a word at the pins that was not taken,
and until then a lane keeps only its present state and whether it has passed
through the other state since its last queued report. When the stream runs
again, a lane that passed through the other state reports it, and then its
present state if that differs. A lane that is reset several times during a
stall therefore sends at most two reports after its last queued one, and the
queued reports are the word at the pins and at most two behind it. For
example, a lane whose down is at the pins and that goes up and down again
reports down, up, down, while a lane that last reported up and goes down, up
and down behind the other lane's report reports one down.

Noise weaker than one LSB (such as -75 dBFS), a packet's data and the
window across a packet's end can also be flagged. Such a flag opens a packet
that ends with LANE_ABORT reason 3 once its timing burst has been read, at
least 663 instants after the flag's start (see Packets and epochs). Until
then the channel flags only a packet whose strength is over the open packet's
reference by more than CAPTURE_MARGIN. The reference is the peak strength
over the instants that qualified since the flag, frozen 640 instants after
the flag's start. For a flag on the window across a packet's end it is the
strength of that packet's tail, which is the packet's own power. Another
packet that starts in that time needs CAPTURE_MARGIN over that strength to be
flagged before the abort, and a packet at the same power is not flagged while
the false packet is open.

No event is dropped. A stalled event stream stalls the sources, and a full
event queue in the restart controller (2 x ``LANES`` entries, for DETECT,
RESTART, ENDED and LANE_ABORT) holds the lanes' flags. While the queue is
not full, a flag is taken at once and its first replay read keeps the
8-cycle bound of the specification. A MAC that takes event words whenever
they are offered keeps within this range. The unit bench ``event_bound_tb``
gave these figures:

* Under the heaviest load the block can raise (a flag on every channel in
  every instant, a packet end in every instant and READ_DATA responses of
  eight registers back to back), every flag loaded its pointer at most 3
  cycles after it was offered.
* With a flag on every channel once every 8 instants, stalls of 48 cycles in
  every instant, at any phase, kept the bound.
* With a flag on every channel in every instant and 40 stalled cycles an
  instant, a flag waited up to 72 cycles, and none was lost.

A MAC that stalls longer delays the replay, which the ring tolerates for up
to 225 instants.

Packets and epochs
------------------

Each channel is idle, open or ended, and has a 3-bit packet epoch. Epochs
count from 0 after a core reset and advance by one for every flag the
restart controller takes on that channel, so a channel's first packet after
a reset has epoch 1. A flag that is dropped (during a lane reset or a lost
round, or on a disabled channel) advances the count too, so the next
packet's epoch can skip one. The open packet keeps its own epoch.

* A detection on an idle or ended channel opens a new epoch (DETECT). The
  ended packet's remaining symbols still drain with their own epoch.
* A stronger preamble on an open channel aborts the current epoch and opens
  a new one (RESTART). The aborted epoch's work in flight is flushed, and
  if any of its symbols have been sent, an FEC ABORT packet follows them.
* A packet ends when the synchronizer has issued the number of data symbols
  that PACKET_END gave, when RELEASE arrives, or, if no PACKET_END has
  arrived, after SYMBOL_LIMIT data symbols. A PACKET_END whose count is not
  above the symbols already issued ends the packet at once. The channel
  becomes ended, an ENDED event is sent, and an FEC END packet follows the
  last issued symbol. Symbols are counted when the synchronizer issues them,
  and ENDED reports that count.
* Symbols issued before a RELEASE are delivered. After a LANE_ABORT of its
  current epoch the channel is idle.
* A packet that ends at once (RELEASE, or a PACKET_END whose count is not
  above the symbols issued) may have one data window in the synchronizer
  already. That window is completed and delivered, with or without a
  following flag on the channel. Its index is at or above the count that
  ENDED reports, and the FEC END that follows counts it, so END's index can
  be one more than ENDED's count.
* After RELEASE or a PACKET_END ends a packet in its STF, the rest of that
  STF can be flagged again as a new packet.
* A lane reset or a lost round aborts open channels only. An ended packet
  keeps draining, because every window inside its count was written back
  before it ended, and a window that the synchronizer had begun was fully
  written before its burst started. Nothing of an ended packet is taken
  from the instants after the outage.
* PACKET_END or RELEASE for the channel's current epoch after the packet
  has already ended gets an ACK and has no effect.
* A flag and a packet-end command for the same channel in one cycle: the flag
  is taken first, and the command is then judged against the new epoch. For any other epoch, or
  an idle channel, it gets ERROR 4.

A packet whose timing burst finds no STF-LTF boundary (noise after a false
flag, or a flag more than 72 instants late) is aborted with LANE_ABORT
reason 3 once its timing burst has been read, at least 663 instants after
its flag start. It has sent no symbol, so no FEC packet follows.

The MAC must send RELEASE for a channel whose PHY header fails its check,
so that a packet flagged late from the rest of its STF at low SNR ends at its
header.

A new packet's estimates are written only at its LTF, after the ended
packet's symbols have left, which is at most 160 instants after its end.

FEC stream
----------

Each FEC packet starts with a header beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - Type
   * - [59:56]
     - Channel
   * - [55:53]
     - Epoch
   * - [52:42]
     - Data symbol index, 0 for the first symbol after the LTF
   * - [41:34]
     - Mean SINR of the symbol, log2, Q5.3 (SYMBOL only)
   * - [33:0]
     - 0

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Type
     - Name
     - Beats after the header
   * - 0x1
     - SYMBOL
     - 24 beats of four data tones each. Tone t of a beat is in bits
       [16t+15:16t], with soft I in the low byte and soft Q in the high byte.
       Data tones come in increasing tone index. The pilot set rotates from
       symbol to symbol (set n mod 13 for data symbol n), so the 96 tones
       that a symbol carries depend on its index. Soft values are signed
       8-bit and saturated.
   * - 0x2
     - ABORT
     - none: the epoch's symbols from this index on will not come
   * - 0x3
     - END
     - none: the packet ended after the previous symbol. Its index is the
       number of SYMBOL packets the epoch sent, which can be one more than
       the count in ENDED (see Packets and epochs). An epoch that sent no
       SYMBOL sends no END

``fec_last`` is set on the last beat of every packet. The symbols of one
channel and epoch leave in increasing index. Symbols of different channels
interleave by packet, never within one. An abort never cuts a packet at the
port. A SYMBOL whose header has left is completed, and the ABORT follows it
with the next index.

Throughput
----------

With every channel busy, each data symbol's last soft symbol is accepted at
most 15,360 core cycles (one symbol period) after its last sample was written,
provided the FEC decoder accepts a beat every cycle. Back-pressure on the FEC
stream delays symbols and then stalls the FFT and the synchronizer. A ring
keeps 256 instants, so a window whose oldest sample would be overwritten
before it is fetched is lost. The stall the block tolerates is about 125
instants (12,000 cycles) with every channel busy.

A timing burst that becomes ready during the stall waits behind the window
that holds the synchronizer, which cannot be set aside, and is lost if it
has not started within the sample fetch's limit (see Synchronizer in the
specification). The window in progress takes up to about 5 instants to
finish once the stall ends, so at four channels FEC stalls over a ready
timing burst must stay under 40 instants (3,840 cycles) for its packet to
survive. This figure is derived from the fetch's limit and was not simulated
at the ports.

At twelve channels the second burst engine takes timing bursts only. A merge
port that holds a ring whose next burst is a window waits until engine 0 is
free, so a ready timing burst also waits about 4 instants for every window
queued ahead of it. The limit is set by the heaviest one-instant load, six
windows and six timing bursts ready together, in which the last timing burst
starts 35 instants after it is ready with no stall. That leaves 10 instants
of the fetch's limit of 45, so at twelve channels FEC stalls over a ready
timing burst must stay under 10 instants (960 cycles). The synchronizer and
merge bench holds the FFT's input for 10 instants at the worst phase and
loses no burst, and 12 instants drop bursts. The 125-instant figure for
windows shrinks by the same 4 instants for every window queued behind the
stalled one, which was not simulated.

Beyond these limits the stream is aborted with LANE_ABORT reason 3, and an
FEC ABORT follows if it had sent symbols.

Lane tile
---------

At six lanes each ring, its detector lane and its sample fetch form one
hardened tile, ``umbriel_lane_tile``, placed once per lane under the top.
The two-lane block instantiates the same tile. A tile has no parameter: its
lane is the ``lane_id`` input, tied at the top, and every channel number it
reports or compares is ``{lane_id, local channel}``. The pins below are
between the tile and the top's units, never at the block's ports.

Every output leaves a register. The ring, configuration and channel-state
inputs and the merge's seek and grant are registered at the pins, and
``fetch_ready`` feeds only the load enables of the sample output stage. The
abort and replay-start inputs are not registered, so that an abort reaches
the lane's channel compare and the fetch's flush gating, and a replay load
reaches the ring request, in the cycle after the restart controller's
registers (DR-17 in the design review). ``flag_ready`` is the restart
controller's arbiter decision in the same cycle, so the flag handshake
crosses the boundary twice in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 12 46

   * - Pin
     - Dir
     - Width
     - At the pin
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
     - Core clock after the top's clock mux (``scan_clk`` in shift mode)
   * - ``rst_n``
     - in
     - 1
     - reset
     - Core reset from the top's synchronizer, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - not data
     - Scan controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - not data
     - Two scan chains, stitched in the layout flow. ``scan_out`` is 0 in the RTL
   * - ``lane_id``
     - in
     - 3
     - not data
     - Lane index, tied at the top (lanes 0 to 7)
   * - ``ring_write_valid``, ``ring_write_address``, ``ring_write_data``
     - in
     - 1, 9, 64
     - registered
     - Round assembler's write into this ring, at ``{channel[0], instant}``
   * - ``ring_instant_tick``, ``ring_instant``, ``ring_fill``
     - in
     - 1, 8, 6
     - registered
     - Instant tick, instant counter and instants written since the last reset, resume or lost round (a lost round of any cause, skew included, restarts the count, and the lane clears its sums when it reads 0 or 1)
   * - ``cfg_autocorr_threshold``, ``cfg_filter_threshold``, ``cfg_capture_margin``
     - in
     - 8, 8, 12
     - registered
     - DETECT_THRESHOLD [7:0] and [15:8], CAPTURE_MARGIN [11:0]
   * - ``abort_valid``, ``abort_channel``, ``abort_epoch``
     - in
     - 1, 4, 3
     - unregistered
     - The restart controller's abort, lanes' copy
   * - ``seek_load``, ``seek_valid``
     - in
     - 2, 2
     - unregistered
     - Replay pointer loaded in the previous cycle, and pointer valid, per local channel
   * - ``seek_pointer``
     - in
     - 16
     - unregistered
     - Replay pointers, local channel 0 in [7:0] and 1 in [15:8]
   * - ``flag_valid``, ``flag_channel``, ``flag_capture``, ``flag_start``, ``flag_p_re``, ``flag_p_im``, ``flag_strength``
     - out
     - 1, 4, 1, 8, 16, 16, 16
     - register
     - The lane's flag, held until taken
   * - ``flag_ready``
     - in
     - 1
     - unregistered
     - The restart controller takes the flag in this cycle
   * - ``flag_open``
     - in
     - 2
     - registered
     - Channel open, per local channel
   * - ``fetch_seek_valid``, ``fetch_seek_channel``, ``fetch_seek_epoch``, ``fetch_seek_instant``, ``fetch_seek_count``
     - in
     - 1, 4, 3, 8, 8
     - registered
     - The synchronizer's burst request, routed by the merge to this ring
   * - ``fetch_request``
     - out
     - 1
     - register
     - Burst token request
   * - ``fetch_grant``
     - in
     - 1
     - registered
     - Burst token granted by the merge
   * - ``fetch_valid``, ``fetch_channel``, ``fetch_epoch``, ``fetch_instant``, ``fetch_data``
     - out
     - 1, 4, 3, 8, 64
     - register
     - Burst samples to the merge
   * - ``fetch_ready``
     - in
     - 1
     - load enable
     - The merge takes the sample in this cycle
   * - ``fetch_drop_valid``, ``fetch_drop_channel``, ``fetch_drop_epoch``
     - out
     - 1, 4, 3
     - register
     - A burst or queued seek went stale (LANE_ABORT reason 3)

Boundary latencies
~~~~~~~~~~~~~~~~~~

The tile registers the round assembler's writes and instant together, so
the ring, the lane and the fetch see every write and tick one cycle after
the top, and ages and ring addresses are the same as in the flat block.
Cycle counts are from the cycle in which a signal is at the tile's pins.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Path
     - Cycles
     - Note
   * - Ring write at the pins to the SRAM write
     - 1
     - the flat block writes in the cycle of the request
   * - Instant tick, configuration, ``flag_open`` to the lane
     - 1
     - the decision trusts ``flag_open`` 7 cycles after its flag was taken
   * - Restart controller's abort register to ``abort_valid`` at every tile
     - 0
     - checked at the top, with the other regions' copies equal to it
   * - ``abort_valid`` to the lane's tracked packet and the fetch's queue, buffer and output stage
     - 1
     - checked in the tile. No sample of the aborted epoch is offered at the pins in the next cycle
   * - Flag offered on ``flag_valid`` to its channel's ``seek_load``
     - at most 7
     - checked at the top as 8 less the tile's part. Six lanes need at most 6 (5 cycles of round-robin wait and the pointer load), and the runs show 6 at six lanes and 2 at two
   * - ``seek_load`` to the ring's grant of the first replay read
     - at most 1
     - checked in the tile, 1 in every run. Cycles in which the ring refuses the fetch do not count
   * - ``fetch_seek_valid`` to the fetch's queue
     - 1
     - a seek is dropped if it meets the abort of its channel and epoch at the pins
   * - ``fetch_grant`` to the burst start in the fetch
     - 2
     - 1 in the flat block (``FIGURE tile_grant_to_run_cycles``)
   * - Fetch buffer to ``fetch_valid``
     - 1
     - output stage of two entries, full rate with ``fetch_ready`` high

The merge's protocol is unchanged, with two added cycles at the ends of a
burst. The tile keeps ``fetch_request`` up until its output stage is empty,
which is up to two cycles after the fetch has handed over its last sample, so
the merge never sees a sample from a ring without the grant. Once
``fetch_request`` falls, it stays low for at least two cycles, so that a
grant still registered from the previous request is never taken for the next
one. A merge that serves two tiles at once sees each tile's bursts
separately, with these added cycles on each.

The architecture bounds a flag's first replay read at 8 cycles with the ring
free (model/murphi/FINDINGS.rst). The bound is split at the pins, so that
both parts are checked with the tile's netlist in place. The tile allows
itself 1 cycle from ``seek_load`` to the grant, which leaves the top 7 from
the flag to ``seek_load``. Cycles in which the restart controller has no
event-queue room do not count toward the top's part, and fetch drops, lane
aborts and packet ends waiting in the restart controller add nothing,
because a flag goes first. The runs reach 7 in all at six lanes. The same
path takes 8 cycles at seven lanes and 9 at eight, which is over the bound.

Port budgets
~~~~~~~~~~~~

Every data pin has a budget in the tile's functional constraints, measured
from the mean clock arrival at the tile's registers. The registered pins
leave the top 5.5 ns and the tile only its port buffer, wire and setup. The
budgets that bind are on the paths that end or start inside the tile's
logic:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - External delay
     - Inside the tile
   * - ``abort_*``, ``seek_*``, ``lane_id``
     - input 2.5 ns
     - channel compare, flush gating, ring request
   * - ``flag_*`` outputs
     - output 6.0 ns
     - clock to output of the flag register
   * - ``flag_ready``
     - input 5.5 ns
     - pop of the flag register
   * - ``fetch_ready``
     - input 3.5 ns
     - load enable of the output stage
   * - ``rst_n``
     - input 3.5 ns
     - recovery and removal at every register
