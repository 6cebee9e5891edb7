`timescale 1ns/1ps
// Shared stimulus, truth and scoreboard of the top-level testbench.
package umbriel_tb_pkg;

  // SIZES
  localparam int MAX_LANES         = 8;
  localparam int MAX_CHANNELS      = 2 * MAX_LANES;
  localparam int MAX_LANE_WORDS    = 2 * MAX_CHANNELS;
  localparam int MAX_INSTANTS      = 8192;
  localparam int MAX_PACKETS       = 128;
  localparam int MAX_RECORDS       = 256;
  localparam int MAX_DISRUPTIONS   = 8;
  localparam int MAX_SOFT_SYMBOLS  = 96;
  localparam int TRUTH_WORDS       = 65536;
  localparam int TRUTH_HEADER      = 8;
  localparam int PACKET_WORDS      = 8;
  localparam int SYMBOL_WORDS      = 7;     // six words of sign bits, then the reference errors
  localparam int INSTANT_CYCLES    = 96;
  localparam int STF_INSTANTS      = 640;
  localparam int PREAMBLE_INSTANTS = 960;
  localparam int SYMBOL_INSTANTS   = 160;
  localparam int SYMBOL_CYCLES     = 15360;
  localparam int RING_INSTANTS     = 256;
  localparam int RING_FILL_MIN     = 33;
  localparam int IDLE_CASE_INSTANTS = 1000;
  localparam int DATA_TONES        = 96;
  localparam int SYMBOL_BEATS      = 24;
  localparam int REGISTERS         = 11;    // READ covers 0x00 to 0x0A, WRITE 0x01 to 0x08
  localparam logic [31:0] TRUTH_MAGIC = 32'h5442_5431;

  // LANE CLOCKS AND SKEW
  // The two lane clocks differ in period and phase, and both are
  // asynchronous to the core clock. The round assembler's window is 48 core
  // cycles (375 ns) and a pin skew up to 350 ns must pair, so the lanes'
  // synchronizers spread a round start by at most 25 ns. A pin skew over
  // 400 ns is therefore always dropped, and between 350 and 400 ns either
  // outcome is allowed.
  localparam real LANE_PERIOD_NS [2] = '{20.0, 19.98};
  localparam real LANE_PHASE_NS [2]  = '{3.3, 11.7};
  localparam real SKEW_PAIRED_NS     = 350.0;
  localparam real SKEW_DROPPED_NS    = 400.0;
  localparam int  SKEW_SPREAD_CYCLES = 4;     // 25 ns of synchronizer spread and one cycle of stamping

  // BLOCK SIZE
  // LANES is read from the ID register after the core reset, and the cases
  // of that channel count are loaded. No channel is known before.
  int lanes      = 0;
  int channels   = 0;
  int lane_words = 0;     // words of one instant, both antennas

  function automatic void set_lanes(int count);
    lanes = count;
    channels = 2 * count;
    lane_words = 2 * channels;
  endfunction

  function automatic logic [31:0] channel_mask();
    return 32'((64'd1 << channels) - 1);
  endfunction

  // EVENT TYPES
  localparam int EVT_DETECT      = 1;
  localparam int EVT_RESTART     = 2;
  localparam int EVT_ENDED       = 3;
  localparam int EVT_LANE_ABORT  = 4;
  localparam int EVT_ACK         = 5;
  localparam int EVT_READ_DATA   = 6;
  localparam int EVT_ERROR       = 7;
  localparam int EVT_LANE_STATUS = 8;

  // FEC PACKET TYPES
  localparam int FEC_SYMBOL = 1;
  localparam int FEC_ABORT  = 2;
  localparam int FEC_END    = 3;

  // COMMAND OPCODES AND ERROR CODES
  localparam logic [3:0] OP_WRITE      = 4'h1;
  localparam logic [3:0] OP_READ       = 4'h2;
  localparam logic [3:0] OP_PACKET_END = 4'h3;
  localparam logic [3:0] OP_RELEASE    = 4'h4;
  localparam int ERR_OPCODE  = 1;
  localparam int ERR_LENGTH  = 2;
  localparam int ERR_ADDRESS = 3;
  localparam int ERR_EPOCH   = 4;
  localparam int ERR_CHANNEL = 5;
  localparam int EITHER_ACK_OR_EPOCH = 8'hFE;   // expected code of a command that may meet a flag

  // REGISTERS
  localparam int REG_ID               = 0;
  localparam int REG_CHANNEL_ENABLE   = 1;
  localparam int REG_DETECT_THRESHOLD = 2;
  localparam int REG_CAPTURE_MARGIN   = 3;
  localparam int REG_IFO_RANGE        = 4;
  localparam int REG_SYMBOL_LIMIT     = 5;
  localparam int REG_WINDOW_ADVANCE   = 6;
  localparam int REG_SOFT_SCALE       = 7;
  localparam int REG_LANE_STATUS      = 8;
  localparam int REG_CHANNEL_STATE    = 9;
  localparam int REG_ROUND_STATUS     = 10;

  // CHANNEL STATES
  localparam int STATE_IDLE  = 0;
  localparam int STATE_OPEN  = 1;
  localparam int STATE_ENDED = 2;

  // PACKET EXPECTATIONS
  localparam int EXPECT_NONE    = 0;
  localparam int EXPECT_DETECT  = 1;
  localparam int EXPECT_RESTART = 2;
  localparam int EXPECT_EITHER  = 3;

  // DETECTOR MODEL OUTCOMES
  // Word 7 of a packet's truth record, where the case gives it: the
  // strength of the model's flag for the packet, or no flag at all. Such a
  // packet is held to the model exactly, also inside the capture margin's
  // band of doubt.
  localparam int MODEL_FLAG = 1;
  localparam int MODEL_NONE = 2;

  // MAC HANDLING OF A NEW PACKET
  localparam int POLICY_PACKET_END   = 0;
  localparam int POLICY_SYMBOL_LIMIT = 1;   // no PACKET_END, the symbol limit ends it
  localparam int POLICY_RELEASE      = 2;   // RELEASE during its LTF
  localparam int POLICY_STALE_FIRST  = 3;   // PACKET_END for a stale epoch first
  localparam int POLICY_RACED        = 4;   // PACKET_END sent ahead of the flag, until one is taken

  // DISRUPTION KINDS
  localparam int DISRUPT_CORE  = 1;
  localparam int DISRUPT_LANE  = 2;
  localparam int DISRUPT_ROUND = 3;

  // TIME BASE
  longint core_cycle = 0;
  longint stream_cycle0 = 0;
  bit     stream_started = 0;
  realtime stream_t0 = 0;
  real    instant_ns = 750.0;

  // RESULTS
  int    failures = 0;
  string first_failure = "";
  int    worst_symbol_cycles = 0;
  int    symbols_measured = 0;
  int    bit_errors_total = 0;
  int    symbols_compared = 0;
  int    symbols_skipped = 0;

  // RUN SETTINGS
  int  evt_ready_percent  = 100;
  int  fec_ready_percent  = 100;
  int  fec_stall_period   = 0;      // cycles from one long stall to the next, 0 for none
  int  fec_stall_cycles   = 0;
  int  fec_hold_channel   = -1;     // the decoder stops at this channel's SYMBOL header
  int  fec_hold_index     = 0;      // of this index
  longint fec_hold_cycle  = 0;      // cycle of that header
  int  cmd_valid_percent  = 100;
  bit  auto_packet_end    = 1'b1;
  int  margin_db16        = 96;     // capture margin of 2 octaves, in dB x 16
  int  start_tolerance    = 24;     // instants
  int  strict_sinr_db16   = 240;    // at most strict_errors wrong decisions per symbol above 15 dB
  int  strict_errors      = 1;
  int  loose_sinr_db16    = 128;    // at most a tenth wrong above 8 dB
  bit  lane_abort_allowed = 1'b0;
  bit  redetect_allowed   = 1'b1;   // a preamble cut by a refill may be flagged again from its rest
  int  lane_abort_reason  = 0;
  int  drain_instants     = 200;
  int  channel_policy [MAX_CHANNELS] = '{default: 0};

  // STIMULUS
  logic [31:0] samples [MAX_INSTANTS*MAX_LANE_WORDS];
  logic [31:0] truth   [TRUTH_WORDS];
  int          instants = 0;
  int          parts = 0;
  int          part_start [3] = '{default: 0};
  longint      word_cycle [MAX_INSTANTS][MAX_CHANNELS] = '{default: '{default: 0}};
  int          rounds_sent [2] = '{default: 0};

  // LANE CONTROL
  bit  lane_hold [2] = '{default: 0};
  int  lane_reset_count [2] = '{default: 0};
  int  lane_reset_instant [2][2] = '{default: '{default: 0}};   // round in which the reset is asserted
  int  lane_reset_word [2][2] = '{default: '{default: 0}};      // words of that round sent first, channels for the gap after it
  int  lane_release_instant [2][2] = '{default: '{default: 0}};
  int  lane_release_word [2][2] = '{default: '{default: 0}};    // first word sent after release
  int  lane_resets_done [2] = '{default: 0};
  int  frame_error_count [2] = '{default: 0};
  int  frame_error_instant [2][4] = '{default: '{default: 0}};
  int  frame_error_word [2][4] = '{default: '{default: 0}};
  int  tag_error_count [2] = '{default: 0};
  int  tag_error_instant [2][4] = '{default: '{default: 0}};
  int  tag_error_word [2][4] = '{default: '{default: 0}};

  // INJECTED BYTES
  // Each entry is {first, frame, data} for one edge, where first marks the
  // first byte of a pair, word or shifted word. The lane driver sends a unit
  // whole, starting on a rising edge, and only while no round is due, so the
  // rounds keep their one-per-instant schedule.
  logic [9:0] inject_bytes [2][$];

  // A request holds the lane reset for the given number of half cycles,
  // starting after the given byte of the next word (0 to 3).
  int  reset_half_cycles [2] = '{default: 0};
  int  reset_after_byte [2] = '{default: 0};
  int  resets_applied [2] = '{default: 0};
  int  swap_round [2] = '{default: -1};          // round sent with words 1 and 2 swapped
  int  omit_round [2] = '{default: -1};          // round sent without the word below, not its last
  int  omit_word [2] = '{default: 0};
  real round_delay_ns [2] = '{default: 0.0};     // every round starts this much after its instant
  real round_edge_ns [2][MAX_INSTANTS];          // rising edge that carries each round's first byte
  int  late_first [2] = '{default: 0};           // rounds sent late_ns later still
  int  late_count [2] = '{default: 0};
  real late_ns [2] = '{default: 0.0};

  // TRUTH
  int pkt_count = 0;
  int pkt_channel [MAX_PACKETS] = '{default: 0};
  int pkt_start [MAX_PACKETS] = '{default: 0};
  int pkt_power [MAX_PACKETS] = '{default: 0};      // dB x 16
  int pkt_snr [MAX_PACKETS] = '{default: 0};        // dB x 16
  int pkt_symbols [MAX_PACKETS] = '{default: 0};
  int pkt_bits [MAX_PACKETS] = '{default: 0};       // first truth word of the sign bits
  int pkt_label [MAX_PACKETS] = '{default: 0};      // event the reference model expects, 0 if none
  logic [31:0] pkt_model [MAX_PACKETS] = '{default: 0};   // detector model's outcome, 0 if not given
  int pkt_expect [MAX_PACKETS] = '{default: 0};
  int pkt_aborts [MAX_PACKETS] = '{default: 0};     // packet that this one is expected to abort
  int pkt_record [MAX_PACKETS] = '{default: 0};

  // DISRUPTIONS
  int disrupt_count = 0;
  int disrupt_kind [MAX_DISRUPTIONS] = '{default: 0};
  int disrupt_from [MAX_DISRUPTIONS] = '{default: 0};   // stimulus instant of the reset or lost round
  int disrupt_to [MAX_DISRUPTIONS] = '{default: 0};     // stimulus instant of the release
  int disrupt_min_lost [MAX_DISRUPTIONS] = '{default: 0};

  // INSTANT NUMBERING
  // The block counts complete rounds, so a reset or a lost round moves its
  // instant numbers against the stimulus. The first detection afterwards
  // measures the new offset, and a replayed round shows up as a short shift.
  bit offset_known = 1'b1;
  int instant_offset = 0;
  int offset_before = 0;
  int pending_min_lost = 0;
  bit shift_check = 0;

  // STREAM RECORDS
  int rec_count = 0;
  int rec_channel [MAX_RECORDS] = '{default: 0};
  int rec_epoch [MAX_RECORDS] = '{default: 0};
  int rec_packet [MAX_RECORDS] = '{default: 0};
  int rec_start [MAX_RECORDS] = '{default: 0};             // start field of the opening event
  int rec_expected_symbols [MAX_RECORDS] = '{default: 0};
  bit rec_release_sent [MAX_RECORDS] = '{default: 0};
  int release_due [MAX_CHANNELS] = '{default: 0};
  int release_record [MAX_CHANNELS] = '{default: 0};
  int rec_delivered [MAX_RECORDS] = '{default: 0};
  int rec_abort_event [MAX_RECORDS] = '{default: 0};
  int rec_ended [MAX_RECORDS] = '{default: 0};
  int rec_ended_at [MAX_RECORDS] = '{default: 0};           // stimulus instant of ENDED
  int rec_fec_abort [MAX_RECORDS] = '{default: 0};
  int rec_fec_end [MAX_RECORDS] = '{default: 0};
  bit rec_terminated [MAX_RECORDS] = '{default: 0};
  int rec_of [MAX_CHANNELS][8] = '{default: '{default: 0}};
  int chan_state [MAX_CHANNELS] = '{default: 0};
  int chan_epoch [MAX_CHANNELS] = '{default: 0};
  bit chan_epoch_known [MAX_CHANNELS] = '{default: 0};

  // LANE STATUS EVENTS
  int lane_up_events [2] = '{default: 0};
  int lane_down_events [2] = '{default: 0};

  // ROUNDS LOST TO LANE SKEW
  // A core reset or a clear of LANE_STATUS arms the code 3 event. Each core
  // reset or lane reset released in mid-traffic may lose one whole round, so
  // it raises the number of losses allowed until the next arm. Runs that
  // skew the lanes on purpose set skew_planned and judge their own losses.
  int     skew_events [2] = '{default: 0};
  int     skew_events_since_arm = 0;
  int     skew_loss_limit = 0;
  bit     skew_planned = 1'b0;
  realtime skew_event_time [$];
  int     skew_event_lane [$];

  // COMMANDS AND RESPONSES
  typedef struct packed {
    logic        hold_after;
    logic        last;
    logic        first;
    logic [31:0] data;
    logic [31:0] packet_number;
  } command_word_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic [7:0]  tag;
    logic [7:0]  code;
    logic [4:0]  count;
    logic [31:0] packet_number;
  } response_t;

  command_word_t command_queue [$];
  response_t     expected_responses [$];
  logic [31:0]   expected_read_data [$];
  logic [31:0]   expected_read_mask [$];
  bit            command_hold = 0;
  int            command_sequence = 0;
  int            commands_started = 0;
  logic [7:0]    tag_counter = 8'h00;
  logic [31:0]   register_model [16];
  int            responses_seen = 0;
  logic [31:0]   last_read [8];
  bit            last_read_valid = 1'b0;

  // RECEIVED PACKETS
  logic [31:0] event_buffer [40];
  int          event_length = 0;
  logic [63:0] fec_buffer [32];
  int          fec_length = 0;

  // REPORTING
  function automatic void fail(string message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
    if (failures <= 40) begin
      $display("CHECK FAIL cycle %0d instant %0d: %s", core_cycle, stimulus_instant(), message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d instant %0d: %s", core_cycle, stimulus_instant(), message);
  endfunction

  function automatic int stimulus_instant();
    if (!stream_started) begin
      return -1;
    end
    return int'((core_cycle - stream_cycle0) / INSTANT_CYCLES);
  endfunction

  function automatic int wrap256(int value);
    int wrapped;
    wrapped = value % 256;
    if (wrapped < 0) begin
      wrapped += 256;
    end
    if (wrapped >= 128) begin
      wrapped -= 256;
    end
    return wrapped;
  endfunction

  // CASE LOADING
  function automatic void clear_case();
    for (int i = 0; i < MAX_INSTANTS * MAX_LANE_WORDS; i++) begin
      samples[i] = '1;
    end
    for (int i = 0; i < TRUTH_WORDS; i++) begin
      truth[i] = '1;
    end
    for (int i = 0; i < MAX_INSTANTS; i++) begin
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        word_cycle[i][c] = 0;
      end
    end
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      for (int e = 0; e < 8; e++) begin
        rec_of[c][e] = -1;
      end
      chan_state[c] = STATE_IDLE;
      chan_epoch_known[c] = 1'b0;
    end
  endfunction

  function automatic void load_truth(string path);
    int base;
    $readmemh(path, truth);
    if (truth[0] !== TRUTH_MAGIC) begin
      fail($sformatf("%s is missing or not a truth file", path));
      return;
    end
    if (int'(truth[7]) != channels) begin
      fail($sformatf("%s was written for %0d channels, the bench has %0d", path, truth[7], channels));
      return;
    end
    instants = int'(truth[1]);
    pkt_count = int'(truth[2]);
    parts = int'(truth[4]);
    part_start[0] = 0;
    part_start[1] = int'(truth[5]);
    part_start[2] = int'(truth[6]);
    if (instants <= 0 || instants > MAX_INSTANTS || pkt_count > MAX_PACKETS) begin
      fail($sformatf("%s: %0d instants and %0d packets are out of range", path, instants, pkt_count));
      instants = 0;
      pkt_count = 0;
      return;
    end
    for (int p = 0; p < pkt_count; p++) begin
      base = TRUTH_HEADER + p * PACKET_WORDS;
      pkt_channel[p] = int'(truth[base]);
      pkt_start[p] = int'(truth[base + 1]);
      pkt_power[p] = int'($signed(truth[base + 2]));
      pkt_snr[p] = int'($signed(truth[base + 3]));
      pkt_symbols[p] = int'(truth[base + 4]);
      pkt_bits[p] = int'(truth[base + 5]);
      pkt_label[p] = int'(truth[base + 6]);
      pkt_model[p] = truth[base + 7];
      pkt_record[p] = -1;
      pkt_aborts[p] = -1;
      if (pkt_channel[p] >= channels || pkt_bits[p] + pkt_symbols[p] * SYMBOL_WORDS > TRUTH_WORDS) begin
        fail($sformatf("%s: packet %0d is malformed", path, p));
        pkt_count = p;
        return;
      end
      if (truth[pkt_bits[p] + pkt_symbols[p] * SYMBOL_WORDS - 1] === '1 && pkt_symbols[p] > 0) begin
        fail($sformatf("%s: sign bits of packet %0d are missing", path, p));
      end
    end
  endfunction

  function automatic void load_samples(string path, int part);
    int first_word;
    int last_word;
    first_word = part_start[part] * lane_words;
    last_word = (part + 1 < parts ? part_start[part + 1] : instants) * lane_words;
    $readmemh(path, samples, first_word, last_word - 1);
    for (int i = first_word; i < last_word; i++) begin
      if (samples[i] === '1 || int'(samples[i][31:28]) != i % channels) begin
        fail($sformatf("%s: word %0d is missing or carries the wrong tag", path, i - first_word));
        return;
      end
    end
  endfunction

  // CASE FILES
  // The four-channel cases of release 1.1 stand in tests/cases, those of
  // any other channel count in a folder of their own with the same layout.
  function automatic string case_path(string name);
    if (channels == 4) begin
      return {"tests/cases/", name};
    end
    return $sformatf("tests/cases/tb_%0dch/%s", channels, name);
  endfunction

  // APPENDED CASES
  // A run may play several cases one after another. Each appended case gets
  // its packets moved to its first instant and its sign bits copied behind
  // those already loaded. With swap_pairs, the two channels of each ring
  // change places, so that the other channel of the ring leads.
  logic [31:0] truth_scratch [TRUTH_WORDS];
  int          case_count = 0;
  int          case_start [4] = '{default: 0};

  function automatic int truth_end();
    int last;
    last = TRUTH_HEADER + pkt_count * PACKET_WORDS;
    for (int p = 0; p < pkt_count; p++) begin
      if (pkt_bits[p] + pkt_symbols[p] * SYMBOL_WORDS > last) begin
        last = pkt_bits[p] + pkt_symbols[p] * SYMBOL_WORDS;
      end
    end
    return last;
  endfunction

  function automatic void append_case(string truth_path, string part_paths [$], bit swap_pairs = 1'b0,
                                      logic [MAX_CHANNELS-1:0] keep = '1);
    int base;
    int length;
    int count;
    int case_parts;
    int starts [3];
    int free;
    int p;
    int first_word;
    int last_word;
    logic [31:0] word;

    for (int i = 0; i < TRUTH_WORDS; i++) begin
      truth_scratch[i] = '1;
    end
    $readmemh(truth_path, truth_scratch);
    if (truth_scratch[0] !== TRUTH_MAGIC || int'(truth_scratch[7]) != channels) begin
      fail($sformatf("%s is missing or not a truth file for %0d channels", truth_path, channels));
      return;
    end
    base = instants;
    length = int'(truth_scratch[1]);
    count = int'(truth_scratch[2]);
    case_parts = int'(truth_scratch[4]);
    starts[0] = 0;
    starts[1] = int'(truth_scratch[5]);
    starts[2] = int'(truth_scratch[6]);
    if (base + length > MAX_INSTANTS || pkt_count + count > MAX_PACKETS || part_paths.size() != case_parts
        || case_count >= 4) begin
      fail($sformatf("%s does not fit behind %0d instants and %0d packets, or has %0d parts", truth_path, base,
                     pkt_count, case_parts));
      return;
    end
    if (case_count == 0) begin
      parts = case_parts;
      part_start = starts;
    end
    case_start[case_count] = base;
    case_count++;

    // Packets and their sign bits
    free = truth_end();
    for (int q = 0; q < count; q++) begin
      int source;
      source = TRUTH_HEADER + q * PACKET_WORDS;
      if (!keep[int'(truth_scratch[source]) ^ int'(swap_pairs)]) begin
        continue;
      end
      p = pkt_count;
      pkt_channel[p] = int'(truth_scratch[source]) ^ int'(swap_pairs);
      pkt_start[p] = int'(truth_scratch[source + 1]) + base;
      pkt_power[p] = int'($signed(truth_scratch[source + 2]));
      pkt_snr[p] = int'($signed(truth_scratch[source + 3]));
      pkt_symbols[p] = int'(truth_scratch[source + 4]);
      pkt_label[p] = int'(truth_scratch[source + 6]);
      pkt_model[p] = truth_scratch[source + 7];
      pkt_record[p] = -1;
      pkt_aborts[p] = -1;
      pkt_bits[p] = free;
      if (free + pkt_symbols[p] * SYMBOL_WORDS > TRUTH_WORDS) begin
        fail($sformatf("%s: sign bits of packet %0d do not fit", truth_path, q));
        return;
      end
      for (int k = 0; k < pkt_symbols[p] * SYMBOL_WORDS; k++) begin
        truth[free + k] = truth_scratch[int'(truth_scratch[source + 5]) + k];
      end
      free += pkt_symbols[p] * SYMBOL_WORDS;
      pkt_count++;
    end

    // Samples, part by part, each file from its own first line
    for (int part = 0; part < case_parts; part++) begin
      first_word = (base + starts[part]) * lane_words;
      last_word = (base + (part + 1 < case_parts ? starts[part + 1] : length)) * lane_words;
      $readmemh(part_paths[part], samples, first_word, last_word - 1);
    end
    if (swap_pairs) begin
      for (int i = base * lane_words; i < (base + length) * lane_words; i += 2) begin
        word = samples[i];
        samples[i] = {samples[i + 1][31:28] ^ 4'd1, samples[i + 1][27:0]};
        samples[i + 1] = {word[31:28] ^ 4'd1, word[27:0]};
      end
    end
    if ((keep | ~MAX_CHANNELS'(channel_mask())) != '1) begin
      quiet_channels(base, length, keep);
    end
    for (int i = base * lane_words; i < (base + length) * lane_words; i++) begin
      if (samples[i] === '1 || int'(samples[i][31:28]) != i % channels) begin
        fail($sformatf("%s: word %0d is missing or carries the wrong tag", truth_path, i - base * lane_words));
        return;
      end
    end
    instants = base + length;
  endfunction

  // The channels left out of keep carry the idle case's noise instead.
  logic [31:0] idle_scratch [IDLE_CASE_INSTANTS * MAX_LANE_WORDS];

  function automatic void quiet_channels(int base, int length, logic [MAX_CHANNELS-1:0] keep);
    int source;
    for (int i = 0; i < $size(idle_scratch); i++) begin
      idle_scratch[i] = '1;
    end
    $readmemh(case_path("idle/samples.hex"), idle_scratch);
    for (int i = 0; i < length * lane_words; i++) begin
      source = i % (IDLE_CASE_INSTANTS * lane_words);
      if (!keep[i % channels]) begin
        samples[base * lane_words + i] = idle_scratch[source];
      end
    end
  endfunction

  // EXACT SOFT SYMBOLS
  // Each expected SYMBOL packet is its header and 24 beats as the chained
  // unit models give them. A packet on the link takes the first unused entry
  // of its channel and index. The epoch is left out of the comparison,
  // because the models number each case's packets from 1; the scoreboard
  // checks epochs against the events.
  localparam int SOFT_ENTRY_WORDS = SYMBOL_BEATS + 1;

  logic [63:0] soft_expected [MAX_SOFT_SYMBOLS * SOFT_ENTRY_WORDS];
  logic [63:0] soft_scratch [1 + MAX_SOFT_SYMBOLS * SOFT_ENTRY_WORDS];
  bit          soft_used [MAX_SOFT_SYMBOLS];
  bit          soft_check = 1'b0;
  int          soft_count = 0;
  int          soft_matched = 0;

  function automatic void load_soft_symbols(string path, int limit);
    int count;
    for (int i = 0; i < $size(soft_scratch); i++) begin
      soft_scratch[i] = '1;
    end
    $readmemh(path, soft_scratch);
    count = int'(soft_scratch[0]);
    if (count > limit) begin
      count = limit;
    end
    if (soft_scratch[0] === '1 || count <= 0 || soft_count + count > MAX_SOFT_SYMBOLS) begin
      fail($sformatf("%s is missing or gives %0d symbols", path, count));
      return;
    end
    for (int s = 0; s < count; s++) begin
      if (soft_scratch[1 + s * SOFT_ENTRY_WORDS][63:60] != 4'(FEC_SYMBOL)
          || soft_scratch[(s + 1) * SOFT_ENTRY_WORDS] === '1) begin
        fail($sformatf("%s: entry %0d is not a whole SYMBOL packet", path, s));
        return;
      end
      for (int k = 0; k < SOFT_ENTRY_WORDS; k++) begin
        soft_expected[soft_count * SOFT_ENTRY_WORDS + k] = soft_scratch[1 + s * SOFT_ENTRY_WORDS + k];
      end
      soft_used[soft_count] = 1'b0;
      soft_count++;
    end
    soft_check = 1'b1;
  endfunction

  function automatic int soft_entry_of(logic [63:0] head);
    logic [63:0] mask;
    mask = ~(64'h7 << 53);
    for (int s = 0; s < soft_count; s++) begin
      if (!soft_used[s] && soft_expected[s * SOFT_ENTRY_WORDS][63:56] == head[63:56]
          && soft_expected[s * SOFT_ENTRY_WORDS][52:42] == head[52:42]) begin
        soft_used[s] = 1'b1;
        return s;
      end
    end
    return -1;
  endfunction

  // LANE FAULTS
  function automatic void inject_pair(int lane, bit frame_rise, bit frame_fall);
    inject_bytes[lane].push_back({1'b1, frame_rise, 8'hA5});
    inject_bytes[lane].push_back({1'b0, frame_fall, 8'h5A});
  endfunction

  function automatic void push_word_bytes(int lane, logic [31:0] word, bit first);
    inject_bytes[lane].push_back({first, 1'b1, word[31:24]});
    inject_bytes[lane].push_back({1'b0, 1'b1, word[23:16]});
    inject_bytes[lane].push_back({1'b0, 1'b0, word[15:8]});
    inject_bytes[lane].push_back({1'b0, 1'b0, word[7:0]});
  endfunction

  function automatic void inject_word(int lane, logic [31:0] word);
    push_word_bytes(lane, word, 1'b1);
  endfunction

  // A whole word shifted by one edge: the pairs read 0 1, 1 0, 0 0.
  function automatic void inject_late_word(int lane, logic [31:0] word);
    inject_bytes[lane].push_back({1'b1, 1'b0, 8'h00});
    push_word_bytes(lane, word, 1'b0);
    inject_bytes[lane].push_back({1'b0, 1'b0, 8'h00});
  endfunction

  function automatic bit injection_done();
    return inject_bytes[0].size() == 0 && inject_bytes[1].size() == 0;
  endfunction

  // EXPECTATIONS
  function automatic int packet_end_instant(int p);
    return pkt_start[p] + PREAMBLE_INSTANTS + SYMBOL_INSTANTS * pkt_symbols[p] - 1;
  endfunction

  function automatic bit disrupted_between(int from_instant, int to_instant);
    for (int d = 0; d < disrupt_count; d++) begin
      if (disrupt_from[d] >= from_instant && disrupt_from[d] < to_instant) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit near_disruption(int instant);
    for (int d = 0; d < disrupt_count; d++) begin
      if (instant >= disrupt_from[d] - 64 && instant <= disrupt_to[d] + 8) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Each channel is walked in start order. A packet that starts after the
  // current one has ended is a fresh detection. One that starts under it is
  // a capture when it is stronger by the margin and 3 dB, and ignored when it
  // is weaker by 3 dB against the margin. Anything closer, or near a reset,
  // may go either way, and the channel stays loose until the next reset.
  // Where the case gives the detector model's outcome, that decides.
  function automatic void plan_expectations();
    int order [MAX_PACKETS];
    int count;
    int current;
    bit loose;
    int difference;
    int swap;

    for (int p = 0; p < pkt_count; p++) begin
      pkt_aborts[p] = -1;
    end
    for (int c = 0; c < channels; c++) begin
      count = 0;
      for (int p = 0; p < pkt_count; p++) begin
        if (pkt_channel[p] == c) begin
          order[count] = p;
          count++;
        end
      end
      for (int i = 1; i < count; i++) begin
        for (int j = i; j > 0 && pkt_start[order[j]] < pkt_start[order[j - 1]]; j--) begin
          swap = order[j];
          order[j] = order[j - 1];
          order[j - 1] = swap;
        end
      end

      current = -1;
      loose = 1'b0;
      for (int i = 0; i < count; i++) begin
        int p;
        p = order[i];
        if (current >= 0 && disrupted_between(pkt_start[current], pkt_start[p] - 8)) begin
          current = -1;
          loose = 1'b0;
        end
        if (near_disruption(pkt_start[p])) begin
          pkt_expect[p] = EXPECT_EITHER;
          loose = 1'b1;
          current = p;
        end else if (loose) begin
          pkt_expect[p] = EXPECT_EITHER;
          current = p;
        end else if (current < 0 || pkt_start[p] > packet_end_instant(current)) begin
          if (pkt_model[p][17:16] == MODEL_NONE) begin
            pkt_expect[p] = EXPECT_NONE;
          end else begin
            pkt_expect[p] = EXPECT_DETECT;
            current = p;
          end
        end else if (pkt_model[p][17:16] == MODEL_FLAG) begin
          pkt_expect[p] = EXPECT_RESTART;
          pkt_aborts[p] = current;
          current = p;
        end else if (pkt_model[p][17:16] == MODEL_NONE) begin
          pkt_expect[p] = EXPECT_NONE;
        end else begin
          difference = pkt_power[p] - pkt_power[current];
          if (difference >= margin_db16 + 48) begin
            pkt_expect[p] = EXPECT_RESTART;
            pkt_aborts[p] = current;
            current = p;
          end else if (difference <= margin_db16 - 48) begin
            pkt_expect[p] = EXPECT_NONE;
          end else begin
            pkt_expect[p] = EXPECT_EITHER;
            loose = 1'b1;
            current = p;
          end
        end
        if (pkt_label[p] != 0 && (pkt_expect[p] == EXPECT_DETECT || pkt_expect[p] == EXPECT_RESTART)
            && pkt_label[p] != pkt_expect[p]) begin
          fail($sformatf("truth labels the packet at %0d on channel %0d with event %0d, the bench expects %0d",
                         pkt_start[p], c, pkt_label[p], pkt_expect[p]));
        end
      end
    end
  endfunction

  // Signal to interference and noise of one data symbol, from the packets
  // that overlap it on the same channel.
  function automatic int symbol_sinr16(int p, int symbol);
    int first;
    int last;
    int sinr;
    first = pkt_start[p] + PREAMBLE_INSTANTS + SYMBOL_INSTANTS * symbol;
    last = first + SYMBOL_INSTANTS - 1;
    sinr = pkt_snr[p];
    for (int q = 0; q < pkt_count; q++) begin
      if (q != p && pkt_channel[q] == pkt_channel[p] && pkt_start[q] <= last && packet_end_instant(q) >= first) begin
        if (pkt_power[p] - pkt_power[q] < sinr) begin
          sinr = pkt_power[p] - pkt_power[q];
        end
      end
    end
    if (disrupted_between(pkt_start[p], last + 1)) begin
      sinr = -1000;
    end
    return sinr;
  endfunction

  // REGISTER MODEL
  function automatic void reset_register_model();
    register_model[REG_ID]               = {16'h554D, 8'(lanes), 8'd2};
    register_model[REG_CHANNEL_ENABLE]   = channel_mask();
    register_model[REG_DETECT_THRESHOLD] = 32'h0000_A0B0;
    register_model[REG_CAPTURE_MARGIN]   = 32'h0000_0200;
    register_model[REG_IFO_RANGE]        = 32'h0000_0008;
    register_model[REG_SYMBOL_LIMIT]     = 32'h0000_07FF;
    register_model[REG_WINDOW_ADVANCE]   = 32'h0000_0004;
    register_model[REG_SOFT_SCALE]       = 32'h0000_0040;
    register_model[REG_LANE_STATUS]      = 32'h0000_0000;
    register_model[REG_CHANNEL_STATE]    = 32'h0000_0000;
    register_model[REG_ROUND_STATUS]     = 32'h0000_0000;
  endfunction

  function automatic logic [31:0] register_field_mask(int address);
    case (address)
      REG_CHANNEL_ENABLE:   return channel_mask();
      REG_DETECT_THRESHOLD: return 32'h0000_FFFF;
      REG_CAPTURE_MARGIN:   return 32'h0000_0FFF;
      REG_IFO_RANGE:        return 32'h0000_000F;
      REG_SYMBOL_LIMIT:     return 32'h0000_07FF;
      REG_WINDOW_ADVANCE:   return 32'h0000_001F;
      REG_SOFT_SCALE:       return 32'h0000_00FF;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] channel_state_word();
    logic [31:0] word;
    word = '0;
    for (int c = 0; c < channels; c++) begin
      word[2 * c +: 2] = 2'(chan_state[c]);
    end
    return word;
  endfunction

  // COMMAND BUILDING
  function automatic logic [7:0] next_tag();
    tag_counter = tag_counter + 8'd1;
    return tag_counter;
  endfunction

  function automatic void push_word(logic [31:0] data, bit first, bit last, bit hold_after);
    command_word_t word;
    word.hold_after = hold_after;
    word.last = last;
    word.first = first;
    word.data = data;
    word.packet_number = 32'(command_sequence);
    command_queue.push_back(word);
  endfunction

  function automatic void expect_response(int kind, logic [7:0] tag, int code, int count);
    response_t response;
    response.kind = 4'(kind);
    response.tag = tag;
    response.code = 8'(code);
    response.count = 5'(count);
    response.packet_number = 32'(command_sequence);
    expected_responses.push_back(response);
  endfunction

  function automatic logic [31:0] header(logic [3:0] opcode, int address, logic [7:0] tag, int count);
    return {opcode, 4'h0, 8'(address), tag, 8'(count)};
  endfunction

  function automatic void write_register(int address, logic [31:0] value, bit hold_after = 1'b0);
    logic [7:0] tag;
    tag = next_tag();
    command_sequence++;
    push_word(header(OP_WRITE, address, tag, 1), 1'b1, 1'b0, hold_after);
    push_word(value, 1'b0, 1'b1, 1'b0);
    if (address == REG_LANE_STATUS) begin
      expect_response(EVT_ACK, tag, 0, 0);
      arm_skew_event();
    end else if (address >= REGISTERS || register_field_mask(address) == 0) begin
      expect_response(EVT_ERROR, tag, ERR_ADDRESS, 0);
    end else begin
      register_model[address] = value & register_field_mask(address);
      expect_response(EVT_ACK, tag, 0, 0);
    end
  endfunction

  function automatic void write_registers(int address, int count, logic [31:0] values [8]);
    logic [7:0] tag;
    bit bad;
    tag = next_tag();
    command_sequence++;
    push_word(header(OP_WRITE, address, tag, count), 1'b1, 1'b0, 1'b0);
    bad = 1'b0;
    for (int i = 0; i < count; i++) begin
      push_word(values[i], 1'b0, i == count - 1, 1'b0);
      if (address + i >= REGISTERS || (register_field_mask(address + i) == 0 && address + i != REG_LANE_STATUS)) begin
        bad = 1'b1;
      end
    end
    if (bad) begin
      expect_response(EVT_ERROR, tag, ERR_ADDRESS, 0);
    end else begin
      for (int i = 0; i < count; i++) begin
        if (address + i != REG_LANE_STATUS) begin
          register_model[address + i] = values[i] & register_field_mask(address + i);
        end else begin
          arm_skew_event();
        end
      end
      expect_response(EVT_ACK, tag, 0, 0);
    end
  endfunction

  // Volatile registers are compared only where the caller passes a mask.
  // LANE_STATUS and CHANNEL_STATE share one mask, ROUND_STATUS has its own.
  function automatic void read_registers(int address, int count, logic [31:0] volatile_mask = '0,
                                         logic [31:0] volatile_value = '0, logic [31:0] round_mask = '0,
                                         logic [31:0] round_value = '0);
    logic [7:0] tag;
    tag = next_tag();
    command_sequence++;
    push_word(header(OP_READ, address, tag, count), 1'b1, 1'b1, 1'b0);
    if (address + count > REGISTERS || count < 1 || count > 8) begin
      expect_response(EVT_ERROR, tag, address + count > REGISTERS ? ERR_ADDRESS : ERR_LENGTH, 0);
      return;
    end
    expect_response(EVT_READ_DATA, tag, 0, count);
    for (int i = 0; i < count; i++) begin
      if (address + i == REG_LANE_STATUS || address + i == REG_CHANNEL_STATE) begin
        expected_read_data.push_back(volatile_value);
        expected_read_mask.push_back(volatile_mask);
      end else if (address + i == REG_ROUND_STATUS) begin
        expected_read_data.push_back(round_value);
        expected_read_mask.push_back(round_mask);
      end else begin
        expected_read_data.push_back(register_model[address + i]);
        expected_read_mask.push_back('1);
      end
    end
  endfunction

  // RELEASE of a packet in its LTF, where no STF is left to detect again.
  function automatic void send_due_releases();
    int r;
    for (int c = 0; c < channels; c++) begin
      r = release_record[c];
      if (release_due[c] > 0 && stimulus_instant() >= release_due[c]) begin
        release_due[c] = 0;
        if (!rec_terminated[r] && rec_abort_event[r] == 0) begin
          rec_release_sent[r] = 1'b1;
          release_packet(c, rec_epoch[r], 0);
        end
      end
    end
  endfunction

  function automatic void read_channel_state();
    read_registers(REG_CHANNEL_STATE, 1, 32'hFFFF_FFFF, channel_state_word());
  endfunction

  function automatic void packet_end(int channel, int epoch, int symbols, int expected_code);
    logic [7:0] tag;
    tag = next_tag();
    command_sequence++;
    push_word(header(OP_PACKET_END, channel, tag, 1), 1'b1, 1'b0, 1'b0);
    push_word({5'b0, 3'(epoch), 13'b0, 11'(symbols)}, 1'b0, 1'b1, 1'b0);
    expect_response(expected_code == 0 ? EVT_ACK : EVT_ERROR, tag, expected_code, 0);
  endfunction

  function automatic void release_packet(int channel, int epoch, int expected_code);
    logic [7:0] tag;
    tag = next_tag();
    command_sequence++;
    push_word(header(OP_RELEASE, channel, tag, 1), 1'b1, 1'b0, 1'b0);
    push_word({5'b0, 3'(epoch), 24'b0}, 1'b0, 1'b1, 1'b0);
    expect_response(expected_code == 0 ? EVT_ACK : EVT_ERROR, tag, expected_code, 0);
  endfunction

  // A packet of raw words, with cmd_last where the caller puts it.
  function automatic void raw_command(logic [31:0] first_word, int data_words, int last_index,
                                      int expected_code);
    logic [7:0] tag;
    tag = first_word[15:8];
    command_sequence++;
    for (int i = 0; i <= last_index; i++) begin
      push_word(i == 0 ? first_word : 32'h0000_0001 + 32'(i), i == 0, i == last_index, 1'b0);
    end
    expect_response(EVT_ERROR, tag, expected_code, 0);
  endfunction

  // A disruption leaves the instant numbering to be measured again. Lost
  // rounds add up until the next detection; a core reset restarts the count.
  function automatic void begin_disruption(int min_lost, bit core_reset);
    if (offset_known) begin
      offset_before = instant_offset;
      pending_min_lost = 0;
      shift_check = 1'b1;
    end
    offset_known = 1'b0;
    pending_min_lost += min_lost;
    if (core_reset) begin
      shift_check = 1'b0;
    end
  endfunction

  // CORE RESET
  // Every response still owed is lost. The MAC drops the packets it has not
  // started and finishes the one in flight, whose words the parser discards.
  function automatic void on_core_reset();
    command_word_t kept [$];
    foreach (command_queue[i]) begin
      if (int'(command_queue[i].packet_number) == commands_started && !command_queue[i].first) begin
        kept.push_back(command_queue[i]);
      end
    end
    command_queue = kept;
    if (command_queue.size() == 0) begin
      sync_command();
    end
    expected_responses.delete();
    expected_read_data.delete();
    expected_read_mask.delete();
    reset_register_model();
    for (int r = 0; r < rec_count; r++) begin
      rec_terminated[r] = 1'b1;
    end
    for (int c = 0; c < channels; c++) begin
      chan_state[c] = STATE_IDLE;
      chan_epoch_known[c] = 1'b0;
    end
    event_length = 0;
    fec_length = 0;
    arm_skew_event();
  endfunction

  // The parser discards the first packet after a core reset, so the MAC
  // opens with a one-word packet that gets no response.
  function automatic void sync_command();
    command_sequence++;
    push_word(header(OP_READ, REG_ID, 8'h00, 1), 1'b1, 1'b1, 1'b0);
  endfunction

  // MATCHING
  // A packet whose STF was cut by a reset or a lost round may be detected
  // again on what is left of it. Such a detection cannot know the true start,
  // so it neither measures nor checks the instant numbering.
  function automatic bit cut_by_disruption(int p, int now);
    for (int d = 0; d < disrupt_count; d++) begin
      if (pkt_start[p] < disrupt_to[d] + 8 && disrupt_to[d] <= now) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A packet that started before a reset and whose STF ended within 33
  // instants of the release leaves only old STF words in the ring.
  function automatic bit stf_gone(int p, int now);
    for (int d = 0; d < disrupt_count; d++) begin
      if (disrupt_to[d] <= now && pkt_start[p] < disrupt_from[d]
          && pkt_start[p] + STF_INSTANTS <= disrupt_to[d] + RING_FILL_MIN) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int match_packet(int channel, int start8, int now, bit restart);
    int best;
    int best_error;
    int error;
    bit better;
    best = -1;
    best_error = 1000;
    for (int p = 0; p < pkt_count; p++) begin
      if (pkt_channel[p] != channel || pkt_start[p] > now || now - pkt_start[p] > STF_INSTANTS + RING_INSTANTS) begin
        continue;
      end
      error = wrap256(start8 + instant_offset - pkt_start[p]);
      if (error < 0) begin
        error = -error;
      end
      if (offset_known && !cut_by_disruption(p, now)) begin
        better = error < best_error;
      end else begin
        better = best < 0 || pkt_start[p] > pkt_start[best];
      end
      if (better) begin
        best = p;
        best_error = error;
      end
    end
    if (best < 0) begin
      fail($sformatf("%s on channel %0d at start %0d matches no packet of the stimulus",
                     restart ? "RESTART" : "DETECT", channel, start8));
      return -1;
    end
    if (cut_by_disruption(best, now)) begin
      return best;
    end
    if (!offset_known) begin
      error = wrap256(pkt_start[best] - start8 - offset_before);
      instant_offset = pkt_start[best] - start8;
      offset_known = 1'b1;
      note($sformatf("instant numbering now %0d behind the stimulus (measured on channel %0d)",
                     wrap256(instant_offset), channel));
      if (shift_check && (error < pending_min_lost - 2 || error > pending_min_lost + 6)) begin
        fail($sformatf("instant numbering moved by %0d over a disruption that lost at least %0d rounds",
                       error, pending_min_lost));
      end
      pending_min_lost = 0;
    end else if (best_error > start_tolerance) begin
      fail($sformatf("%s on channel %0d gives start %0d, the packet starts at stimulus instant %0d (error %0d)",
                     restart ? "RESTART" : "DETECT", channel, start8, pkt_start[best], best_error));
    end
    return best;
  endfunction

  function automatic int open_record(int channel, int epoch, int packet);
    int r;
    r = rec_count;
    if (r >= MAX_RECORDS) begin
      fail("too many streams");
      return 0;
    end
    rec_count++;
    rec_channel[r] = channel;
    rec_epoch[r] = epoch;
    rec_packet[r] = packet;
    rec_expected_symbols[r] = -1;
    rec_release_sent[r] = 1'b0;
    rec_delivered[r] = 0;
    rec_abort_event[r] = 0;
    rec_ended[r] = -1;
    rec_fec_abort[r] = -1;
    rec_fec_end[r] = -1;
    rec_terminated[r] = 1'b0;
    rec_of[channel][epoch] = r;
    return r;
  endfunction

  // LANE SKEW
  function automatic void arm_skew_event();
    skew_events_since_arm = 0;
    skew_loss_limit = 0;
  endfunction

  function automatic void allow_resume_loss();
    skew_loss_limit++;
  endfunction

  function automatic void on_skew_event(logic [31:0] head);
    int lane;
    lane = int'(head[0]);
    if (head[27:21] != 0) begin
      fail($sformatf("round-lost event has channel or epoch set, header %h", head));
    end
    skew_events[lane]++;
    skew_events_since_arm++;
    skew_event_time.push_back($realtime);
    skew_event_lane.push_back(lane);
    note($sformatf("round lost to lane skew reported for lane %0d", lane));
    if (skew_events_since_arm > 1) begin
      fail($sformatf("%0d round-lost events since the last clear or core reset, at most one is sent",
                     skew_events_since_arm));
    end else if (!skew_planned && skew_loss_limit == 0) begin
      fail($sformatf("round-lost event for lane %0d where no whole round can be lost to skew", lane));
    end
  endfunction

  // Pin skew of the round starts that the assembler pairs, lane 1 less lane 0,
  // in core cycles.
  function automatic real pair_skew_cycles(int round0, int round1, real period);
    return (round_edge_ns[1][round1] - round_edge_ns[0][round0]) / period;
  endfunction

  // Checks a ROUND_STATUS word against the losses allowed and the pin skew,
  // in core cycles, of the last round starts that were paired.
  function automatic void check_round_status(logic [31:0] word, int low, int high, real pin_skew, string where);
    int skew;
    skew = int'($signed(word[15:8]));
    if (word[31:16] != 0) begin
      fail($sformatf("ROUND_STATUS %h %s: bits 31:16 are set", word, where));
    end
    if (int'(word[7:0]) < low || int'(word[7:0]) > high) begin
      if (low == high) begin
        fail($sformatf("ROUND_STATUS %h %s: %0d rounds lost to skew, expected %0d", word, where, word[7:0], low));
      end else begin
        fail($sformatf("ROUND_STATUS %h %s: %0d rounds lost to skew, expected %0d to %0d", word, where, word[7:0],
                       low, high));
      end
    end
    if (skew - pin_skew > SKEW_SPREAD_CYCLES || pin_skew - skew > SKEW_SPREAD_CYCLES) begin
      fail($sformatf("ROUND_STATUS %h %s: paired starts %0d cycles apart, the pins give %.1f", word, where, skew,
                     pin_skew));
    end
  endfunction

  // EVENTS
  function automatic void on_detect(int channel, int epoch, int start8, bit restart, int aborted,
                                    logic [31:0] word2);
    int now;
    int p;
    int r;
    string name;
    now = stimulus_instant();
    name = restart ? "RESTART" : "DETECT";
    if (channel >= channels) begin
      fail($sformatf("%s on channel %0d", name, channel));
      return;
    end
    if (word2[31:16] != 0) begin
      fail($sformatf("%s word 2 has upper bits %h", name, word2[31:16]));
    end
    if (!restart && chan_state[channel] == STATE_OPEN) begin
      fail($sformatf("DETECT on channel %0d while epoch %0d is open", channel, chan_epoch[channel]));
    end
    if (restart) begin
      if (chan_state[channel] != STATE_OPEN) begin
        fail($sformatf("RESTART on channel %0d with no open packet", channel));
      end else if (aborted != chan_epoch[channel]) begin
        fail($sformatf("RESTART on channel %0d aborts epoch %0d, the open one is %0d", channel, aborted,
                       chan_epoch[channel]));
      end
      if (epoch != (aborted + 1) % 8) begin
        fail($sformatf("RESTART on channel %0d opens epoch %0d after %0d", channel, epoch, aborted));
      end
      if (rec_of[channel][aborted] >= 0) begin
        rec_abort_event[rec_of[channel][aborted]] = EVT_RESTART;
      end
    end else if (chan_epoch_known[channel] && epoch != (chan_epoch[channel] + 1) % 8) begin
      fail($sformatf("DETECT on channel %0d opens epoch %0d after %0d", channel, epoch, chan_epoch[channel]));
    end

    p = match_packet(channel, start8, now, restart);
    if (p >= 0) begin
      if (stf_gone(p, now)) begin
        fail($sformatf("%s on channel %0d after a reset, for the packet at %0d whose STF had passed",
                       name, channel, pkt_start[p]));
      end else if (pkt_record[p] >= 0 && !cut_by_disruption(p, now)) begin
        fail($sformatf("%s on channel %0d repeats the detection of the packet at instant %0d", name, channel,
                       pkt_start[p]));
      end else if (pkt_record[p] >= 0 && !redetect_allowed) begin
        fail($sformatf("%s on channel %0d with start field %0d, %0d instants after the start of the packet at %0d, which was on air at the refill",
                       name, channel, start8, now - pkt_start[p], pkt_start[p]));
      end else if (pkt_record[p] >= 0) begin
        note($sformatf("%s on channel %0d on the rest of the STF of the packet at %0d", name, channel,
                       pkt_start[p]));
      end else if (pkt_expect[p] == EXPECT_NONE) begin
        fail($sformatf("%s on channel %0d for the packet at %0d, which is disabled or too weak to capture",
                       name, channel, pkt_start[p]));
      end else if (pkt_expect[p] == EXPECT_DETECT && restart) begin
        fail($sformatf("RESTART on channel %0d for the packet at %0d, which starts on a free channel", channel,
                       pkt_start[p]));
      end else if (pkt_expect[p] == EXPECT_RESTART && !restart) begin
        fail($sformatf("DETECT on channel %0d for the packet at %0d, which should capture the one under it",
                       channel, pkt_start[p]));
      end
    end

    if (p >= 0 && pkt_record[p] < 0 && pkt_model[p][17:16] == MODEL_FLAG && word2[15:0] != pkt_model[p][15:0]) begin
      fail($sformatf("%s on channel %0d for the packet at %0d gives strength %h, the detector model's flag %h", name,
                     channel, pkt_start[p], word2[15:0], pkt_model[p][15:0]));
    end

    r = open_record(channel, epoch, p);
    rec_start[r] = start8;
    if (p >= 0 && pkt_record[p] < 0) begin
      pkt_record[p] = r;
    end
    chan_state[channel] = STATE_OPEN;
    chan_epoch[channel] = epoch;
    chan_epoch_known[channel] = 1'b1;

    if (!auto_packet_end) begin
      return;
    end
    if (p < 0) begin
      rec_release_sent[r] = 1'b1;
      release_packet(channel, epoch, 0);
      return;
    end
    case (channel_policy[channel])
      POLICY_SYMBOL_LIMIT: begin
        rec_expected_symbols[r] = int'(register_model[REG_SYMBOL_LIMIT]);
      end
      POLICY_RELEASE: begin
        release_due[channel] = pkt_start[p] + STF_INSTANTS + 80;
        release_record[channel] = r;
      end
      POLICY_RACED: begin
        rec_expected_symbols[r] = pkt_symbols[p];
      end
      POLICY_STALE_FIRST: begin
        packet_end(channel, (epoch + 4) % 8, pkt_symbols[p], ERR_EPOCH);
        rec_expected_symbols[r] = pkt_symbols[p];
        packet_end(channel, epoch, pkt_symbols[p], 0);
      end
      default: begin
        rec_expected_symbols[r] = pkt_symbols[p];
        packet_end(channel, epoch, pkt_symbols[p], 0);
      end
    endcase
  endfunction

  function automatic void on_ended(int channel, int epoch, int delivered);
    int r;
    if (channel >= channels || chan_state[channel] != STATE_OPEN || chan_epoch[channel] != epoch) begin
      fail($sformatf("ENDED on channel %0d epoch %0d, which is not open", channel, epoch));
      return;
    end
    r = rec_of[channel][epoch];
    rec_ended[r] = delivered;
    rec_ended_at[r] = stimulus_instant();
    chan_state[channel] = STATE_ENDED;
    if (rec_expected_symbols[r] >= 0 && delivered != rec_expected_symbols[r]) begin
      fail($sformatf("ENDED on channel %0d epoch %0d after %0d symbols, %0d were set", channel, epoch, delivered,
                     rec_expected_symbols[r]));
    end
  endfunction

  function automatic void on_lane_abort(int channel, int epoch, int lane, int reason);
    int r;
    if (!lane_abort_allowed) begin
      fail($sformatf("LANE_ABORT on channel %0d lane %0d reason %0d with both lanes healthy", channel, lane,
                     reason));
    end else if (lane_abort_reason != 0 && reason != lane_abort_reason) begin
      fail($sformatf("LANE_ABORT reason %0d, expected %0d", reason, lane_abort_reason));
    end
    if (channel >= channels || chan_state[channel] != STATE_OPEN || chan_epoch[channel] != epoch) begin
      fail($sformatf("LANE_ABORT on channel %0d epoch %0d, which is not open", channel, epoch));
      return;
    end
    r = rec_of[channel][epoch];
    if (rec_abort_event[r] != 0) begin
      fail($sformatf("second abort of channel %0d epoch %0d", channel, epoch));
    end
    rec_abort_event[r] = EVT_LANE_ABORT;
    chan_state[channel] = STATE_IDLE;
  endfunction

  // RACED PACKET COMMANDS
  // A PACKET_END that meets the flag of its channel is judged after the flag,
  // so the commands of a sweep get ERROR 4 up to the flag and ACK from then
  // on. Against an abort the order is the other way round.
  int raced_acks = 0;
  int raced_errors = 0;
  bit raced_acks_first = 1'b0;

  function automatic void raced_packet_end(int channel, int epoch, int symbols);
    logic [7:0] tag;
    tag = next_tag();
    command_sequence++;
    push_word(header(OP_PACKET_END, channel, tag, 1), 1'b1, 1'b0, 1'b0);
    push_word({5'b0, 3'(epoch), 13'b0, 11'(symbols)}, 1'b0, 1'b1, 1'b0);
    expect_response(EVT_ACK, tag, EITHER_ACK_OR_EPOCH, 0);
  endfunction

  function automatic void on_raced_response(int kind, logic [31:0] head, logic [7:0] tag);
    if (head[15:8] != tag) begin
      fail($sformatf("response tag %h, expected the raced PACKET_END's tag %h", head[15:8], tag));
    end else if (kind == EVT_ACK && head[7:0] == 0) begin
      raced_acks++;
      if (raced_acks_first && raced_errors > 0) begin
        fail($sformatf("raced PACKET_END tag %h acknowledged after %0d got ERROR 4", head[15:8], raced_errors));
      end
    end else if (kind == EVT_ERROR && head[7:0] == 8'(ERR_EPOCH)) begin
      raced_errors++;
      if (!raced_acks_first && raced_acks > 0) begin
        fail($sformatf("raced PACKET_END tag %h got ERROR 4 after %0d were acknowledged", head[15:8], raced_acks));
      end
    end else begin
      fail($sformatf("raced PACKET_END answered with header %h", head));
    end
  endfunction

  function automatic void on_response(int kind, logic [31:0] head);
    response_t expected;
    logic [31:0] data;
    logic [31:0] mask;
    responses_seen++;
    if (expected_responses.size() == 0) begin
      fail($sformatf("response %h with no command outstanding", head));
      return;
    end
    expected = expected_responses.pop_front();
    if (expected.code == 8'(EITHER_ACK_OR_EPOCH)) begin
      on_raced_response(kind, head, expected.tag);
      return;
    end
    if (head[15:8] != expected.tag || kind != int'(expected.kind)) begin
      fail($sformatf("response type %0d tag %h, expected type %0d tag %h", kind, head[15:8], expected.kind,
                     expected.tag));
    end else if (kind == EVT_ERROR && head[7:0] != expected.code) begin
      fail($sformatf("ERROR code %0d for tag %h, expected %0d", head[7:0], head[15:8], expected.code));
    end else if (kind != EVT_ERROR && head[7:0] != 0) begin
      fail($sformatf("response tag %h has low bits %h", head[15:8], head[7:0]));
    end
    last_read_valid = kind == EVT_READ_DATA && int'(head[20:16]) == int'(expected.count);
    if (kind == EVT_READ_DATA && int'(head[20:16]) != int'(expected.count)) begin
      fail($sformatf("READ_DATA tag %h has %0d words, expected %0d", head[15:8], head[20:16], expected.count));
    end
    for (int i = 0; i < expected.count; i++) begin
      last_read[i] = event_buffer[i + 1];
      data = expected_read_data.pop_front();
      mask = expected_read_mask.pop_front();
      if (kind == EVT_READ_DATA && i + 1 < event_length && ((event_buffer[i + 1] ^ data) & mask) != 0) begin
        fail($sformatf("read data word %0d of tag %h is %h, expected %h (mask %h)", i, head[15:8],
                       event_buffer[i + 1], data, mask));
      end
    end
  endfunction

  function automatic void handle_event();
    logic [31:0] head;
    int kind;
    int channel;
    int epoch;
    int count;
    head = event_buffer[0];
    kind = int'(head[31:28]);
    channel = int'(head[27:24]);
    epoch = int'(head[23:21]);
    count = int'(head[20:16]);
    case (kind)
      EVT_DETECT, EVT_RESTART: begin
        if (count != 2) begin
          fail($sformatf("%0s event with %0d words", kind == EVT_DETECT ? "DETECT" : "RESTART", count));
        end else if (kind == EVT_DETECT && head[15:8] != 0 || kind == EVT_RESTART && head[15:11] != 0) begin
          fail($sformatf("event header %h has reserved bits set", head));
        end
        on_detect(channel, epoch, int'(head[7:0]), kind == EVT_RESTART, int'(head[10:8]), event_buffer[2]);
      end
      EVT_ENDED: begin
        if (count != 0 || head[15:11] != 0) begin
          fail($sformatf("ENDED header %h", head));
        end
        on_ended(channel, epoch, int'(head[10:0]));
      end
      EVT_LANE_ABORT: begin
        if (count != 0 || head[7:1] != 0) begin
          fail($sformatf("LANE_ABORT header %h", head));
        end
        on_lane_abort(channel, epoch, int'(head[0]), int'(head[15:8]));
      end
      EVT_ACK, EVT_ERROR: begin
        if (count != 0) begin
          fail($sformatf("response header %h has words", head));
        end
        on_response(kind, head);
      end
      EVT_READ_DATA: begin
        on_response(kind, head);
      end
      EVT_LANE_STATUS: begin
        if (count != 0 || head[7:1] != 0) begin
          fail($sformatf("LANE_STATUS header %h", head));
        end else if (head[15:8] == 1) begin
          lane_up_events[head[0]]++;
        end else if (head[15:8] == 2) begin
          lane_down_events[head[0]]++;
        end else if (head[15:8] == 3) begin
          on_skew_event(head);
        end else begin
          fail($sformatf("LANE_STATUS header %h", head));
        end
      end
      default: begin
        fail($sformatf("event of unknown type, header %h", head));
      end
    endcase
  endfunction

  // FEC PACKETS
  function automatic void check_soft_symbol(int r, int symbol);
    int p;
    int sinr;
    int allowed;
    int errors;
    logic [15:0] tone;
    bit negative_i;
    bit negative_q;
    p = rec_packet[r];
    if (p < 0 || symbol >= pkt_symbols[p]) begin
      return;
    end
    sinr = symbol_sinr16(p, symbol);
    if (truth[pkt_bits[p] + symbol * SYMBOL_WORDS + 6] != 0) begin
      symbols_skipped++;
      return;
    end
    if (sinr >= strict_sinr_db16) begin
      allowed = strict_errors;
    end else if (sinr >= loose_sinr_db16) begin
      allowed = 19;
    end else begin
      return;
    end
    errors = 0;
    for (int d = 0; d < DATA_TONES; d++) begin
      tone = fec_buffer[1 + d / 4][16 * (d % 4) +: 16];
      negative_i = truth[pkt_bits[p] + symbol * SYMBOL_WORDS + d / 16][2 * (d % 16)];
      negative_q = truth[pkt_bits[p] + symbol * SYMBOL_WORDS + d / 16][2 * (d % 16) + 1];
      if (tone[7:0] == 0 || tone[7] != negative_i) begin
        errors++;
      end
      if (tone[15:8] == 0 || tone[15] != negative_q) begin
        errors++;
      end
    end
    symbols_compared++;
    bit_errors_total += errors;
    if (errors > allowed) begin
      fail($sformatf("channel %0d epoch %0d symbol %0d: %0d of 192 hard decisions wrong at %0d dB SINR",
                     rec_channel[r], rec_epoch[r], symbol, errors, sinr / 16));
    end
  endfunction

  function automatic void measure_symbol(int r, int symbol);
    int p;
    int last;
    longint sent;
    int latency;
    p = rec_packet[r];
    if (p < 0 || symbol >= pkt_symbols[p]) begin
      return;
    end
    last = pkt_start[p] + PREAMBLE_INSTANTS + SYMBOL_INSTANTS * (symbol + 1) - 1;
    if (last >= instants) begin
      fail($sformatf("channel %0d symbol %0d arrived, its samples run past the stimulus", rec_channel[r], symbol));
      return;
    end
    sent = word_cycle[last][rec_channel[r]];
    if (sent == 0) begin
      fail($sformatf("channel %0d symbol %0d arrived before its last sample was sent", rec_channel[r], symbol));
      return;
    end
    latency = int'(core_cycle - sent);
    symbols_measured++;
    if (latency > worst_symbol_cycles) begin
      worst_symbol_cycles = latency;
    end
  endfunction

  function automatic void handle_fec();
    logic [63:0] head;
    int kind;
    int channel;
    int epoch;
    int index;
    int r;
    head = fec_buffer[0];
    kind = int'(head[63:60]);
    channel = int'(head[59:56]);
    epoch = int'(head[55:53]);
    index = int'(head[52:42]);
    if (kind < FEC_SYMBOL || kind > FEC_END) begin
      fail($sformatf("FEC header %h of unknown type", head));
      return;
    end
    if (head[33:0] != 0 || (kind != FEC_SYMBOL && head[41:34] != 0)) begin
      fail($sformatf("FEC header %h has reserved bits set", head));
    end
    if (fec_length != (kind == FEC_SYMBOL ? SYMBOL_BEATS + 1 : 1)) begin
      fail($sformatf("FEC packet type %0d with %0d beats", kind, fec_length));
      return;
    end
    if (channel >= channels || rec_of[channel][epoch] < 0) begin
      fail($sformatf("FEC packet type %0d for channel %0d epoch %0d, which was never opened", kind, channel,
                     epoch));
      return;
    end
    r = rec_of[channel][epoch];
    if (rec_terminated[r]) begin
      fail($sformatf("FEC packet for channel %0d epoch %0d, opened before the core reset", channel, epoch));
      return;
    end
    if (rec_fec_abort[r] >= 0 || rec_fec_end[r] >= 0) begin
      fail($sformatf("FEC packet type %0d for channel %0d epoch %0d after its ABORT or END", kind, channel, epoch));
      return;
    end
    if (index != rec_delivered[r]) begin
      fail($sformatf("FEC packet type %0d for channel %0d epoch %0d has index %0d, expected %0d", kind, channel,
                     epoch, index, rec_delivered[r]));
    end
    case (kind)
      FEC_SYMBOL: begin
        check_soft_symbol(r, index);
        measure_symbol(r, index);
        rec_delivered[r]++;
      end
      FEC_ABORT: begin
        rec_fec_abort[r] = index;
      end
      default: begin
        rec_fec_end[r] = index;
      end
    endcase
  endfunction

  // FINAL CHECKS
  function automatic void final_checks();
    int now;
    int p;
    now = stimulus_instant();
    for (int q = 0; q < pkt_count; q++) begin
      if ((pkt_expect[q] == EXPECT_DETECT || pkt_expect[q] == EXPECT_RESTART) && pkt_record[q] < 0
          && pkt_start[q] + 2 * RING_INSTANTS <= instants) begin
        fail($sformatf("packet on channel %0d at instant %0d was never detected", pkt_channel[q], pkt_start[q]));
      end
    end
    for (int r = 0; r < rec_count; r++) begin
      if (rec_terminated[r]) begin
        continue;
      end
      p = rec_packet[r];
      if (rec_abort_event[r] != 0) begin
        if (rec_fec_abort[r] < 0 && rec_delivered[r] > 0) begin
          fail($sformatf("channel %0d epoch %0d was aborted after %0d symbols and has no ABORT marker",
                         rec_channel[r], rec_epoch[r], rec_delivered[r]));
        end else if (rec_fec_abort[r] >= 0 && rec_delivered[r] == 0) begin
          fail($sformatf("ABORT marker for channel %0d epoch %0d, which had sent no symbol", rec_channel[r],
                         rec_epoch[r]));
        end
      end else if (rec_fec_abort[r] >= 0) begin
        fail($sformatf("ABORT marker for channel %0d epoch %0d, which no event aborted", rec_channel[r],
                       rec_epoch[r]));
      end
      if (rec_ended[r] >= 0) begin
        if (rec_fec_end[r] < 0 && rec_abort_event[r] == 0 && rec_delivered[r] > 0) begin
          fail($sformatf("channel %0d epoch %0d ended after %0d symbols and has no END marker", rec_channel[r],
                         rec_epoch[r], rec_delivered[r]));
        end else if (rec_abort_event[r] == 0 && rec_ended[r] != rec_delivered[r]) begin
          fail($sformatf("channel %0d epoch %0d reports %0d symbols and delivered %0d", rec_channel[r],
                         rec_epoch[r], rec_ended[r], rec_delivered[r]));
        end
      end else if (rec_fec_end[r] >= 0) begin
        fail($sformatf("END marker for channel %0d epoch %0d with no ENDED event", rec_channel[r], rec_epoch[r]));
      end else if (p >= 0 && rec_abort_event[r] == 0 && rec_expected_symbols[r] >= 0
                   && packet_end_instant(p) + SYMBOL_INSTANTS + 32 < now && packet_end_instant(p) < instants) begin
        fail($sformatf("channel %0d epoch %0d delivered %0d of %0d symbols and never ended", rec_channel[r],
                       rec_epoch[r], rec_delivered[r], rec_expected_symbols[r]));
      end else if (rec_release_sent[r] && rec_abort_event[r] == 0) begin
        fail($sformatf("channel %0d epoch %0d was released and never ended", rec_channel[r], rec_epoch[r]));
      end
    end
    for (int q = 0; q < pkt_count; q++) begin
      if (pkt_aborts[q] >= 0 && pkt_record[q] >= 0 && pkt_record[pkt_aborts[q]] >= 0
          && rec_abort_event[pkt_record[pkt_aborts[q]]] != EVT_RESTART) begin
        fail($sformatf("packet at %0d on channel %0d captured without a RESTART of the one under it",
                       pkt_start[q], pkt_channel[q]));
      end
    end
    if (expected_responses.size() != 0) begin
      fail($sformatf("%0d command responses never arrived", expected_responses.size()));
    end
    if (command_queue.size() != 0) begin
      fail($sformatf("%0d command words were never accepted", command_queue.size()));
    end
    if (rounds_sent[0] != instants || rounds_sent[1] != instants) begin
      fail($sformatf("stimulus stopped at rounds %0d and %0d of %0d", rounds_sent[0], rounds_sent[1], instants));
    end
  endfunction

endpackage
