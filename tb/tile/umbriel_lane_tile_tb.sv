`timescale 1ns / 1ps

module umbriel_lane_tile_tb;

  import umbriel_pkg::*;

  localparam logic [2:0] LANE = 3'd5;

  // CLOCK AND RESET
  real  half_period = 3.90625;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
    forever #(half_period) clk = ~clk;
  end

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    $display("BENCH FAIL %s (cycle %0d)", what, cycle);
    errors++;
  endtask

  // PINS
  logic                     ring_write_valid = 1'b0;
  logic [8:0]               ring_write_address = '0;
  logic [63:0]              ring_write_data = '0;
  logic                     ring_instant_tick = 1'b0;
  logic [7:0]               ring_instant = '0;
  logic [5:0]               ring_fill = '0;
  logic [7:0]               cfg_autocorr_threshold = 8'hB0;
  logic [7:0]               cfg_filter_threshold = 8'hA0;
  logic [11:0]              cfg_capture_margin = 12'h200;
  logic                     abort_valid = 1'b0;
  logic                     abort_local = 1'b0;
  logic [EPOCH_BITS-1:0]    abort_epoch = '0;
  logic [1:0]               seek_load = '0;
  logic [1:0]               seek_valid = '0;
  logic [15:0]              seek_pointer = '0;
  logic                     flag_ready = 1'b1;
  logic [1:0]               flag_open = '0;
  logic                     fetch_seek_valid = 1'b0;
  logic                     fetch_seek_local = 1'b0;
  logic [EPOCH_BITS-1:0]    fetch_seek_epoch = '0;
  logic [7:0]               fetch_seek_instant = '0;
  logic [7:0]               fetch_seek_count = '0;
  logic                     fetch_grant = 1'b0;
  logic                     fetch_ready = 1'b0;

  logic [1:0]               scan_out;
  logic                     flag_valid;
  logic [CH_BITS-1:0]       flag_channel;
  logic                     flag_capture;
  logic [7:0]               flag_start;
  logic [15:0]              flag_p_re;
  logic [15:0]              flag_p_im;
  logic [STRENGTH_BITS-1:0] flag_strength;
  logic                     fetch_request;
  logic                     fetch_valid;
  logic [CH_BITS-1:0]       fetch_channel;
  logic [EPOCH_BITS-1:0]    fetch_epoch;
  logic [7:0]               fetch_instant;
  logic [63:0]              fetch_data;
  logic                     fetch_drop_valid;
  logic [CH_BITS-1:0]       fetch_drop_channel;
  logic [EPOCH_BITS-1:0]    fetch_drop_epoch;

  umbriel_lane_tile dut (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .scan_mode             (1'b0),
    .scan_in               (2'b00),
    .scan_out              (scan_out),
    .lane_id               (LANE),
    .ring_write_valid      (ring_write_valid),
    .ring_write_address    (ring_write_address),
    .ring_write_data       (ring_write_data),
    .ring_instant_tick     (ring_instant_tick),
    .ring_instant          (ring_instant),
    .ring_fill             (ring_fill),
    .cfg_autocorr_threshold(cfg_autocorr_threshold),
    .cfg_filter_threshold  (cfg_filter_threshold),
    .cfg_capture_margin    (cfg_capture_margin),
    .abort_valid           (abort_valid),
    .abort_channel         ({LANE, abort_local}),
    .abort_epoch           (abort_epoch),
    .seek_load             (seek_load),
    .seek_valid            (seek_valid),
    .seek_pointer          (seek_pointer),
    .flag_valid            (flag_valid),
    .flag_ready            (flag_ready),
    .flag_channel          (flag_channel),
    .flag_capture          (flag_capture),
    .flag_start            (flag_start),
    .flag_p_re             (flag_p_re),
    .flag_p_im             (flag_p_im),
    .flag_strength         (flag_strength),
    .flag_open             (flag_open),
    .fetch_seek_valid      (fetch_seek_valid),
    .fetch_seek_channel    ({LANE, fetch_seek_local}),
    .fetch_seek_epoch      (fetch_seek_epoch),
    .fetch_seek_instant    (fetch_seek_instant),
    .fetch_seek_count      (fetch_seek_count),
    .fetch_request         (fetch_request),
    .fetch_grant           (fetch_grant),
    .fetch_valid           (fetch_valid),
    .fetch_ready           (fetch_ready),
    .fetch_channel         (fetch_channel),
    .fetch_epoch           (fetch_epoch),
    .fetch_instant         (fetch_instant),
    .fetch_data            (fetch_data),
    .fetch_drop_valid      (fetch_drop_valid),
    .fetch_drop_channel    (fetch_drop_channel),
    .fetch_drop_epoch      (fetch_drop_epoch)
  );

  // RING SHADOW
  logic [63:0] shadow [512];

  always @(posedge clk) begin
    if (ring_write_valid) begin
      shadow[ring_write_address] <= ring_write_data;
    end
  end

  // EXPECTED FLAGS
  typedef struct {
    logic [7:0]  instant;
    logic        local_channel;
    logic        capture;
    logic [7:0]  start;
    logic [15:0] p_re;
    logic [15:0] p_im;
    logic [15:0] strength;
  } flag_t;

  flag_t expected_flags[$];
  int    flags_taken = 0;
  string case_name = "";

  // FLAG PORT
  // A flag is checked when it is taken. While it waits, it must not change.
  logic                     flag_waiting = 1'b0;
  logic [CH_BITS-1:0]       wait_channel;
  logic [40:0]              wait_fields;
  logic [15:0]              wait_strength;

  always @(posedge clk) begin
    if (rst_n) begin
      if (scan_out != 2'b00) begin
        fail("scan output not low in functional mode");
      end
      if (flag_waiting && (!flag_valid || flag_channel != wait_channel
                           || {flag_capture, flag_start, flag_p_re, flag_p_im} != wait_fields
                           || flag_strength != wait_strength)) begin
        fail("flag changed or withdrawn before it was taken");
      end
      flag_waiting  <= flag_valid && !flag_ready;
      wait_channel  <= flag_channel;
      wait_fields   <= {flag_capture, flag_start, flag_p_re, flag_p_im};
      wait_strength <= flag_strength;

      if (flag_valid && flag_ready) begin
        flags_taken++;
        if (expected_flags.size() == 0) begin
          fail($sformatf("%s: unexpected flag channel %0d capture %0d start %02x p %04x %04x strength %04x",
                         case_name, flag_channel, flag_capture, flag_start, flag_p_re, flag_p_im,
                         flag_strength));
        end else begin
          flag_t want;
          want = expected_flags.pop_front();
          if (flag_channel != {LANE, want.local_channel} || flag_capture != want.capture
              || flag_start != want.start || flag_p_re != want.p_re || flag_p_im != want.p_im
              || flag_strength != want.strength) begin
            fail($sformatf("%s: flag channel %0d capture %0d start %02x p %04x %04x strength %04x, model's flag of instant %02x: channel %0d capture %0d start %02x p %04x %04x strength %04x",
                           case_name, flag_channel, flag_capture, flag_start, flag_p_re, flag_p_im,
                           flag_strength, want.instant, {LANE, want.local_channel}, want.capture, want.start,
                           want.p_re, want.p_im, want.strength));
          end
        end
      end
    end else begin
      flag_waiting <= 1'b0;
    end
  end

  // FLAG READY
  // The restart controller's arbiter may leave a flag waiting. A case line
  // holds flag_ready low for a number of cycles from its tick.
  longint ready_from = 0;

  always @(negedge clk) begin
    flag_ready = cycle >= ready_from;
  end

  // FETCH PORT
  // Every sample leaves under the burst request, in the order of the burst
  // the bench expects, with the ring's data. A sample of a channel and epoch
  // that an abort at the pins has closed may not show in any later cycle,
  // unless a seek of that epoch came to the pins after the abort.
  typedef struct {
    logic       local_channel;
    logic [2:0] epoch;
    logic [7:0] first;
    int         count;
    longint     last_written;           // instants written when its last instant is
  } burst_t;

  burst_t     expected_bursts[$];
  int         burst_received = 0;
  int         samples_taken = 0;
  int         drops_seen = 0;
  int         drops_allowed = 0;
  logic [CH_BITS-1:0]    last_drop_channel;
  logic [EPOCH_BITS-1:0] last_drop_epoch;
  longint     abort_cycle [2][8];
  longint     seek_cycle [2][8];
  logic       request_last = 1'b0;
  int         request_low = 2;
  logic       sample_waiting = 1'b0;
  logic [78:0] sample_word;

  initial begin
    for (int local_channel = 0; local_channel < 2; local_channel++) begin
      for (int epoch = 0; epoch < 8; epoch++) begin
        abort_cycle[local_channel][epoch] = -1;
        seek_cycle[local_channel][epoch]  = -1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (abort_valid) begin
        abort_cycle[abort_local][abort_epoch] = cycle;
      end
      if (fetch_seek_valid) begin
        seek_cycle[fetch_seek_local][fetch_seek_epoch] = cycle;
      end

      request_last <= fetch_request;
      request_low  <= fetch_request ? 0 : request_low + 1;
      if (fetch_request && !request_last && request_low < 2) begin
        fail($sformatf("burst request raised %0d cycles after it fell", request_low));
      end
      if (fetch_valid && !fetch_request) begin
        fail("sample offered without the burst request");
      end
      if (fetch_valid && fetch_channel[CH_BITS-1:1] != LANE) begin
        fail($sformatf("sample of channel %0d from lane %0d", fetch_channel, LANE));
      end

      // A waiting sample holds, unless an abort of its epoch took it away.
      if (sample_waiting && (!fetch_valid || {fetch_channel, fetch_epoch, fetch_instant, fetch_data} != sample_word)
          && abort_cycle[sample_word[75]][sample_word[74:72]] != cycle - 1) begin
        fail("sample changed or withdrawn before it was taken");
      end
      sample_waiting <= fetch_valid && !fetch_ready;
      sample_word    <= {fetch_channel, fetch_epoch, fetch_instant, fetch_data};

      if (fetch_valid) begin
        longint aborted;
        aborted = abort_cycle[fetch_channel[0]][fetch_epoch];
        if (aborted >= 0 && aborted < cycle && seek_cycle[fetch_channel[0]][fetch_epoch] <= aborted) begin
          fail($sformatf("sample of channel %0d epoch %0d offered %0d cycles after the abort of that epoch",
                         fetch_channel, fetch_epoch, cycle - aborted));
        end
      end

      // A new burst may be either channel's next one.
      if (fetch_valid && fetch_ready && burst_received == 0) begin
        for (int index = 1; index < expected_bursts.size(); index++) begin
          if (expected_bursts[0].local_channel != fetch_channel[0]
              && expected_bursts[index].local_channel == fetch_channel[0]) begin
            burst_t burst;
            burst = expected_bursts[index];
            expected_bursts.delete(index);
            expected_bursts.push_front(burst);
            break;
          end
        end
      end

      if (fetch_valid && fetch_ready && burst_received == 0 && expected_bursts.size() != 0
          && written < expected_bursts[0].last_written) begin
        fail($sformatf("burst of channel %0d started %0d instants before its last instant was written",
                       fetch_channel, expected_bursts[0].last_written - written));
      end

      if (fetch_valid && fetch_ready) begin
        samples_taken++;
        if (expected_bursts.size() == 0) begin
          fail($sformatf("sample of channel %0d epoch %0d instant %02x outside any expected burst",
                         fetch_channel, fetch_epoch, fetch_instant));
        end else begin
          burst_t want;
          want = expected_bursts[0];
          if (fetch_channel != {LANE, want.local_channel} || fetch_epoch != want.epoch
              || fetch_instant != want.first + 8'(burst_received)) begin
            fail($sformatf("sample %0d is channel %0d epoch %0d instant %02x, expected channel %0d epoch %0d instant %02x",
                           burst_received, fetch_channel, fetch_epoch, fetch_instant,
                           {LANE, want.local_channel}, want.epoch, want.first + 8'(burst_received)));
          end else if (fetch_data != shadow[{want.local_channel, fetch_instant}]) begin
            fail($sformatf("sample of instant %02x does not hold the ring's word", fetch_instant));
          end
          if (burst_received + 1 == want.count) begin
            void'(expected_bursts.pop_front());
            burst_received <= 0;
          end else begin
            burst_received <= burst_received + 1;
          end
        end
      end

      if (fetch_drop_valid) begin
        drops_seen++;
        if (drops_seen > drops_allowed) begin
          fail($sformatf("drop of channel %0d epoch %0d with no stale seek", fetch_drop_channel, fetch_drop_epoch));
        end
        last_drop_channel = fetch_drop_channel;
        last_drop_epoch   = fetch_drop_epoch;
        if (fetch_drop_channel[CH_BITS-1:1] != LANE) begin
          fail($sformatf("drop reported for channel %0d from lane %0d", fetch_drop_channel, LANE));
        end
      end
    end else begin
      request_last   <= 1'b0;
      request_low    <= 2;
      sample_waiting <= 1'b0;
    end
  end

  // MERGE STAND-IN
  // The grant is registered and follows the request, unless grant_stop
  // holds it back, and then it can be let go with the tick of one instant.
  // Samples are taken only under the grant, at random when ready_random is
  // set.
  logic       ready_random = 1'b0;
  logic       grant_stop = 1'b0;
  logic       grant_at_tick = 1'b0;
  logic [7:0] grant_instant = '0;
  logic       draw = 1'b1;

  always @(posedge clk) begin
    if (grant_stop && grant_at_tick && ring_instant_tick && ring_instant == grant_instant) begin
      grant_stop    <= 1'b0;
      grant_at_tick <= 1'b0;
      fetch_grant   <= rst_n && fetch_request;
    end else begin
      fetch_grant <= rst_n && fetch_request && !grant_stop;
    end
  end

  always @(negedge clk) begin
    draw        = !ready_random || $urandom_range(1) == 1;
    fetch_ready = fetch_grant && draw;
  end

  // HELPERS
  function automatic bit next_line(int file, output string text);
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() > 1 && text[0] != "#") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // One instant as the round assembler gives it: the ring writes of both
  // channels, then the tick, and the rest of the instant idle.
  task automatic instant_step(bit tick, logic [7:0] instant, logic [5:0] fill, logic [63:0] word_low,
                              logic [63:0] word_high, bit abort_on, logic abort_channel_local,
                              logic [2:0] abort_epoch_value, int hold);
    ring_write_valid   = 1'b1;
    ring_write_address = {1'b0, instant};
    ring_write_data    = word_low;
    @(negedge clk);
    ring_write_address = {1'b1, instant};
    ring_write_data    = word_high;
    @(negedge clk);
    ring_write_valid  = 1'b0;
    ring_instant_tick = tick;
    ring_instant      = instant;
    ring_fill         = fill;
    if (abort_on) begin
      abort_valid = 1'b1;
      abort_local = abort_channel_local;
      abort_epoch = abort_epoch_value;
    end
    if (hold > 0) begin
      ready_from = cycle + longint'(hold);
    end
    @(negedge clk);
    ring_instant_tick = 1'b0;
    abort_valid       = 1'b0;
    repeat (INSTANT_CYCLES - 3) @(negedge clk);
  endtask

  // DETECTOR CASES
  // Each line of lines.hex is one instant at the pins, and flags.hex holds
  // the model's flags in order.
  task automatic run_case(string name);
    int    lines_file;
    int    flags_file;
    string text;
    int    lines_read = 0;
    int    flags_expected = 0;

    case_name  = name;
    lines_file = $fopen({"tests/cases/", name, "/lines.hex"}, "r");
    flags_file = $fopen({"tests/cases/", name, "/flags.hex"}, "r");
    if (lines_file == 0 || flags_file == 0) begin
      fail($sformatf("%s: case files missing under tests/cases/%s", name, name));
      return;
    end
    while (next_line(flags_file, text)) begin
      flag_t flag;
      logic [3:0] channel;
      void'($sscanf(text, "%h %h %h %h %h %h %h", flag.instant, channel, flag.capture, flag.start, flag.p_re,
                    flag.p_im, flag.strength));
      flag.local_channel = channel[0];
      expected_flags.push_back(flag);
      flags_expected++;
    end
    $fclose(flags_file);

    apply_reset();
    while (next_line(lines_file, text)) begin
      logic        reset;
      logic        tick;
      logic [7:0]  instant;
      logic [5:0]  fill;
      logic [63:0] word_low;
      logic [63:0] word_high;
      logic [1:0]  open;
      logic        abort_on;
      logic        abort_channel_local;
      logic [2:0]  abort_epoch_value;
      logic [15:0] threshold;
      logic [11:0] margin;
      int          hold;

      if ($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h", reset, tick, instant, fill, word_low,
                  word_high, open, abort_on, abort_channel_local, abort_epoch_value, threshold, margin,
                  hold) != 13) begin
        fail($sformatf("%s: unreadable line %0d", name, lines_read + 1));
        break;
      end
      lines_read++;
      if (reset) begin
        apply_reset();
      end
      flag_open              = open;
      cfg_autocorr_threshold = threshold[7:0];
      cfg_filter_threshold   = threshold[15:8];
      cfg_capture_margin     = margin;
      instant_step(tick, instant, fill, word_low, word_high, abort_on, abort_channel_local, abort_epoch_value,
                   hold);
    end
    $fclose(lines_file);
    repeat (4 * INSTANT_CYCLES) @(negedge clk);

    if (expected_flags.size() != 0) begin
      fail($sformatf("%s: %0d of the model's flags never came, the first of instant %02x", name,
                     expected_flags.size(), expected_flags[0].instant));
    end
    if (samples_taken != 0 || drops_seen != 0) begin
      fail($sformatf("%s: the fetch sent %0d samples and %0d drops with no seek", name, samples_taken,
                     drops_seen));
    end
    $display("%s: %0d instants, %0d flags taken of %0d expected", name, lines_read, flags_taken, flags_expected);
  endtask

  // FETCH STIMULUS
  // Instants of random words run freely. With ticks off the ring is still
  // written but the detector lane reads nothing, so the fetch has the ring
  // to itself between writes.
  logic [7:0] now = '0;
  longint     written = 0;
  logic       instants_on = 1'b0;
  logic       ticks_on = 1'b1;

  initial begin
    forever begin
      if (instants_on) begin
        now     = now + 8'd1;
        written = written + 1;
        instant_step(ticks_on, now, 6'd33, {$urandom, $urandom}, {$urandom, $urandom}, 1'b0, 1'b0, '0, 0);
      end else begin
        @(negedge clk);
      end
    end
  end

  task automatic wait_instants(int count);
    logic [7:0] target;
    target = now + 8'(count);
    while (now != target) @(negedge clk);
  endtask

  task automatic seek(logic local_channel, logic [2:0] epoch, logic [7:0] first, logic [7:0] count);
    fetch_seek_valid   = 1'b1;
    fetch_seek_local   = local_channel;
    fetch_seek_epoch   = epoch;
    fetch_seek_instant = first;
    fetch_seek_count   = count;
    @(negedge clk);
    fetch_seek_valid = 1'b0;
  endtask

  task automatic abort(logic local_channel, logic [2:0] epoch);
    abort_valid = 1'b1;
    abort_local = local_channel;
    abort_epoch = epoch;
    @(negedge clk);
    abort_valid = 1'b0;
  endtask

  // A seek whose abort reaches the pins in the same cycle (delay 0) or in
  // the next one (delay 1)
  task automatic seek_aborted(logic local_channel, logic [2:0] epoch, logic [7:0] first, logic [7:0] count,
                              int delay);
    fetch_seek_valid   = 1'b1;
    fetch_seek_local   = local_channel;
    fetch_seek_epoch   = epoch;
    fetch_seek_instant = first;
    fetch_seek_count   = count;
    if (delay == 0) begin
      abort_valid = 1'b1;
      abort_local = local_channel;
      abort_epoch = epoch;
    end
    @(negedge clk);
    fetch_seek_valid = 1'b0;
    abort_valid      = 1'b0;
    if (delay == 1) begin
      abort(local_channel, epoch);
    end
  endtask

  // The stimulus places bursts from 195 instants behind the writer to 60
  // ahead of it.
  task automatic expect_burst(logic local_channel, logic [2:0] epoch, logic [7:0] first, int count);
    burst_t     burst;
    logic [7:0] ahead;
    ahead = first + 8'(count - 1) - now;
    burst.local_channel = local_channel;
    burst.epoch         = epoch;
    burst.first         = first;
    burst.count         = count;
    burst.last_written  = written + longint'(ahead <= 60 ? int'(ahead) : int'(ahead) - 256);
    expected_bursts.push_back(burst);
  endtask

  task automatic wait_bursts(string what, int instants);
    longint limit;
    limit = cycle + longint'(instants) * INSTANT_CYCLES;
    while ((expected_bursts.size() != 0 || fetch_request) && cycle < limit) @(negedge clk);
    if (expected_bursts.size() != 0) begin
      fail($sformatf("%s: %0d bursts not delivered within %0d instants", what, expected_bursts.size(),
                     instants));
      expected_bursts.delete();
    end
  endtask

  task automatic replay_load(logic local_channel, logic [7:0] pointer);
    seek_pointer[8*local_channel +: 8] = pointer;
    seek_valid[local_channel]          = 1'b1;
    seek_load[local_channel]           = 1'b1;
    @(negedge clk);
    seek_load = 2'b00;
  endtask

  // SAMPLE RATE
  // With the ring free of detector reads and the merge always ready, the
  // fetch reads in every free cycle and the output stage runs at full rate,
  // so consecutive samples of a burst are at most a ring write and a replay
  // read apart.
  localparam int GAP_LIMIT = 4;

  logic rate_check = 1'b0;
  int   gap = 0;
  int   gap_worst = 0;

  always @(posedge clk) begin
    if (!rate_check || !rst_n) begin
      gap <= -1;
    end else if (fetch_valid && fetch_ready) begin
      if (gap > gap_worst) begin
        gap_worst = gap;
      end
      if (gap > GAP_LIMIT) begin
        fail($sformatf("%0d cycles between two samples of a burst on a free ring", gap));
      end
      gap <= expected_bursts.size() != 0 && burst_received != 0 ? 0 : -1;
    end else if (gap >= 0) begin
      gap <= gap + 1;
    end
  end

  // BURST LENGTH
  // While the bench makes every ring write itself and the lane reads
  // nothing, each sample of a burst takes one cycle at the pins, and the
  // burst loses one more for every cycle that the ring spends on a write
  // and for every replay read, which goes ahead of the burst.
  localparam int LENGTH_EXTRA = 6;   // two write pairs and two replay reads

  logic   length_check = 1'b0;
  longint length_first = -1;
  longint length_last = -1;

  always @(posedge clk) begin
    if (length_check && fetch_valid && fetch_ready) begin
      if (length_first < 0) begin
        length_first = cycle;
      end
      length_last = cycle;
    end
  end

  // Two ring writes in a row into one channel's slots ahead of the writer.
  // With replay set, that channel's replay load comes with the second write
  // at the pins, which is the first at the ring, since the ring writes one
  // cycle after its pins and the load goes straight to the fetch.
  task automatic write_pair(logic [7:0] instant, logic local_channel, bit replay, logic [7:0] pointer);
    ring_write_valid   = 1'b1;
    ring_write_address = {local_channel, instant};
    ring_write_data    = {$urandom, $urandom};
    @(negedge clk);
    ring_write_address = {local_channel, instant + 8'd1};
    ring_write_data    = {$urandom, $urandom};
    if (replay) begin
      seek_pointer[8*local_channel +: 8] = pointer;
      seek_valid[local_channel]          = 1'b1;
      seek_load[local_channel]           = 1'b1;
    end
    @(negedge clk);
    ring_write_valid = 1'b0;
    seek_load        = 2'b00;
  endtask

  // A burst of 48 samples, queued and held at the merge with the ring
  // idle, is let go. A write, a replay load of the other channel and both
  // together come in the middle of it. The replay load that meets the write
  // is refused in its own cycle and the next, and must still get its read.
  task automatic burst_length(logic local_channel);
    logic other;
    longint limit;

    other        = !local_channel;
    length_first = -1;
    length_check = 1'b1;
    grant_stop   = 1'b0;
    limit        = cycle + 4 * INSTANT_CYCLES;
    while (burst_received < 8 && cycle < limit) @(negedge clk);
    write_pair(now + 8'd1, other, 1'b0, '0);
    while (burst_received < 20 && cycle < limit) @(negedge clk);
    replay_load(other, now - 8'd100);
    while (burst_received < 32 && cycle < limit) @(negedge clk);
    write_pair(now + 8'd3, other, 1'b1, now - 8'd90);
    wait_bursts($sformatf("burst of channel %0d with ring writes and replay loads", {LANE, local_channel}), 4);
    length_check = 1'b0;
    if (length_last - length_first != longint'(47 + LENGTH_EXTRA)) begin
      fail($sformatf("burst of channel %0d took %0d cycles from its first sample to its last, expected %0d",
                     {LANE, local_channel}, length_last - length_first, 47 + LENGTH_EXTRA));
    end
    $display("fetch: burst of channel %0d on an idle ring, %0d cycles from its first sample to its last",
             {LANE, local_channel}, length_last - length_first);
  endtask

  task automatic wait_request(string what);
    longint limit;
    limit = cycle + 100 * INSTANT_CYCLES;
    while (!fetch_request && cycle < limit) @(negedge clk);
    if (!fetch_request) begin
      fail($sformatf("%s: no burst request within 100 instants", what));
    end
  endtask

  // Ticks stop, and then the writes, once the lane has read its last instant
  task automatic idle_ring();
    ticks_on = 1'b0;
    wait_instants(2);
    instants_on = 1'b0;
    repeat (INSTANT_CYCLES + 2) @(negedge clk);
  endtask

  task automatic run_fetch();
    logic [7:0] pointer [2];
    logic [7:0] first [2];
    logic [7:0] last [2];
    int         drops_before;

    case_name = "fetch";
    apply_reset();
    instants_on = 1'b1;
    wait_instants(60);

    // Timing bursts after replay starts on both channels, with the replay
    // pointers held valid as the restart controller does while a channel
    // is open
    pointer[0] = now - 8'd240;
    pointer[1] = now - 8'd236;
    replay_load(1'b0, pointer[0]);
    repeat (3) @(negedge clk);
    replay_load(1'b1, pointer[1]);
    for (int local_channel = 0; local_channel < 2; local_channel++) begin
      first[local_channel] = pointer[local_channel] + 8'd10;
      last[local_channel]  = first[local_channel] + 8'd23;
      expect_burst(1'(local_channel), 3'd1, first[local_channel], 24);
    end
    seek(1'b0, 3'd1, first[0], 8'd24);
    seek(1'b1, 3'd1, first[1], 8'd24);
    wait_bursts("timing bursts under valid replay pointers", 100);

    // A window on each channel, taken at random by the merge
    ready_random = 1'b1;
    for (int local_channel = 0; local_channel < 2; local_channel++) begin
      expect_burst(1'(local_channel), 3'd1, last[local_channel] + 8'd1, 16);
      seek(1'(local_channel), 3'd1, last[local_channel] + 8'd1, 8'd16);
      last[local_channel] = last[local_channel] + 8'd16;
    end
    wait_bursts("windows taken at random", 60);
    ready_random = 1'b0;

    // A window of channel 1 on a ring free of detector reads, with a replay
    // load of channel 0 in the middle of it
    wait_instants(40);
    ticks_on = 1'b0;
    wait_instants(1);
    expect_burst(1'b1, 3'd1, last[1] + 8'd1, 32);
    seek(1'b1, 3'd1, last[1] + 8'd1, 8'd32);
    last[1] = last[1] + 8'd32;
    rate_check = 1'b1;
    while (burst_received < 8) @(negedge clk);
    pointer[0] = now - 8'd250;
    replay_load(1'b0, pointer[0]);
    wait_bursts("window on a free ring", 10);
    rate_check = 1'b0;
    ticks_on   = 1'b1;
    wait_instants(2);

    // An abort in the same cycle as the seek at the pins, or in the next
    // one, removes the seek. A later epoch's seek of the same window is
    // then fetched.
    for (int local_channel = 0; local_channel < 2; local_channel++) begin
      logic [7:0] next;
      next = local_channel == 0 ? pointer[0] + 8'd8 : last[1] + 8'd1;
      seek_aborted(1'(local_channel), 3'd2, next, 8'd8, 1);
      wait_instants(2);
      seek_aborted(1'(local_channel), 3'd3, next, 8'd8, 0);
      wait_instants(20);
      expect_burst(1'(local_channel), 3'd4, next, 8);
      seek(1'(local_channel), 3'd4, next, 8'd8);
      wait_bursts("window after two aborted seeks", 40);
      last[local_channel] = next + 8'd7;
    end

    // Windows of both channels ready together are taken in a row.
    wait_instants(10);
    for (int local_channel = 0; local_channel < 2; local_channel++) begin
      expect_burst(1'(local_channel), 3'd4, last[local_channel] + 8'd1, 8);
    end
    seek(1'b0, 3'd4, last[0] + 8'd1, 8'd8);
    seek(1'b1, 3'd4, last[1] + 8'd1, 8'd8);
    wait_bursts("windows of both channels", 20);
    last[0] = last[0] + 8'd8;
    last[1] = last[1] + 8'd8;

    // The grant arrives with the tick that makes channel 0's window ready,
    // while the request stands for an older window of channel 1, so the
    // burst taken is channel 0's. The window after it must be placed
    // against channel 0's own last instant, about 170 instants from channel 1's.
    expect_burst(1'b1, 3'd4, last[1] + 8'd1, 8);
    seek(1'b1, 3'd4, last[1] + 8'd1, 8'd8);
    wait_bursts("window of channel 1", 20);
    last[1] = last[1] + 8'd8;
    wait_instants(40);
    grant_stop = 1'b1;
    first[1] = last[1] - 8'd100;
    first[0] = now - 8'd4;
    expect_burst(1'b0, 3'd5, first[0], 8);
    expect_burst(1'b1, 3'd5, first[1], 8);
    seek(1'b1, 3'd5, first[1], 8'd8);
    seek(1'b0, 3'd5, first[0], 8'd8);
    grant_instant = now + 8'd3;
    grant_at_tick = 1'b1;
    wait_bursts("windows granted at a tick", 20);
    last[1] = first[1] + 8'd7;
    grant_stop    = 1'b0;
    grant_at_tick = 1'b0;
    expect_burst(1'b0, 3'd5, first[0] + 8'd8, 8);
    seek(1'b0, 3'd5, first[0] + 8'd8, 8'd8);
    wait_bursts("window after the one granted at a tick", 20);
    last[0] = first[0] + 8'd15;

    // An abort in the middle of a burst ends it at the pins.
    ready_random = 1'b1;
    expect_burst(1'b1, 3'd5, last[1] + 8'd1, 16);
    seek(1'b1, 3'd5, last[1] + 8'd1, 8'd16);
    while (burst_received < 5) @(negedge clk);
    abort(1'b1, 3'd5);
    expected_bursts.delete();
    burst_received = 0;
    repeat (20) @(negedge clk);
    ready_random = 1'b0;

    // A seek with no samples is reported once, for its channel and epoch.
    drops_before  = drops_seen;
    drops_allowed = drops_seen + 1;
    seek(1'b1, 3'd6, now, 8'd0);
    repeat (20) @(negedge clk);
    if (drops_seen != drops_before + 1 || last_drop_channel != {LANE, 1'b1} || last_drop_epoch != 3'd6) begin
      fail($sformatf("stale seek: %0d drops, last for channel %0d epoch %0d", drops_seen - drops_before,
                     last_drop_channel, last_drop_epoch));
    end

    // Bursts on an idle ring with writes and replay loads in them. Channel
    // 0's burst follows its last window. Channel 1's is the timing burst
    // after a replay start, which becomes ready only with ticks, so the
    // merge holds it until the ring is idle.
    wait_instants(60);
    idle_ring();
    grant_stop = 1'b1;
    expect_burst(1'b0, 3'd6, last[0] + 8'd1, 48);
    seek(1'b0, 3'd6, last[0] + 8'd1, 8'd48);
    wait_request("window of channel 0 on an idle ring");
    burst_length(1'b0);

    instants_on = 1'b1;
    ticks_on    = 1'b1;
    wait_instants(2);
    pointer[1] = now - 8'd250;
    replay_load(1'b1, pointer[1]);
    grant_stop = 1'b1;
    expect_burst(1'b1, 3'd7, pointer[1] + 8'd6, 48);
    seek(1'b1, 3'd7, pointer[1] + 8'd6, 8'd48);
    wait_request("timing burst of channel 1");
    idle_ring();
    burst_length(1'b1);

    instants_on = 1'b0;
    @(negedge clk);
    $display("fetch: %0d samples taken, %0d drops, longest gap on a free ring %0d cycles", samples_taken,
             drops_seen, gap_worst);
  endtask

  // SEQUENCE
  initial begin
    string name;

    if ($value$plusargs("case=%s", name)) begin
      run_case(name);
    end else if ($test$plusargs("fetch")) begin
      run_fetch();
    end else begin
      fail("no +case or +fetch given");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    fail("time-out");
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
