`timescale 1ns/1ps
// Self-checking top-level testbench of the preamble-capture receiver.
module umbriel_pcr_tb;

  import umbriel_tb_pkg::*;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        fe0_clk;
  logic        fe0_rst_n;
  logic        fe0_frame;
  logic [7:0]  fe0_data;
  logic        fe1_clk;
  logic        fe1_rst_n;
  logic        fe1_frame;
  logic [7:0]  fe1_data;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_last;
  logic [31:0] cmd_data;
  logic        evt_valid;
  logic        evt_ready;
  logic        evt_last;
  logic [31:0] evt_data;
  logic        fec_valid;
  logic        fec_ready;
  logic        fec_last;
  logic [63:0] fec_data;

  // DEVICE UNDER TEST
  umbriel_pcr dut (
    .fe0_clk    (fe0_clk),
    .fe0_rst_n  (fe0_rst_n),
    .fe0_frame  (fe0_frame),
    .fe0_data   (fe0_data),
    .fe1_clk    (fe1_clk),
    .fe1_rst_n  (fe1_rst_n),
    .fe1_frame  (fe1_frame),
    .fe1_data   (fe1_data),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_last   (cmd_last),
    .cmd_data   (cmd_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_last   (evt_last),
    .evt_data   (evt_data),
    .fec_valid  (fec_valid),
    .fec_ready  (fec_ready),
    .fec_last   (fec_last),
    .fec_data   (fec_data)
  );

  // FRONT ENDS
  umbriel_tb_lane #(.LANE(0), .PERIOD_NS(LANE_PERIOD_NS[0]), .PHASE_NS(LANE_PHASE_NS[0])) lane0 (
    .clk   (fe0_clk),
    .rst_n (fe0_rst_n),
    .frame (fe0_frame),
    .data  (fe0_data)
  );

  umbriel_tb_lane #(.LANE(1), .PERIOD_NS(LANE_PERIOD_NS[1]), .PHASE_NS(LANE_PHASE_NS[1])) lane1 (
    .clk   (fe1_clk),
    .rst_n (fe1_rst_n),
    .frame (fe1_frame),
    .data  (fe1_data)
  );

  // MAC AND FEC DECODER
  umbriel_tb_mac mac (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_last  (cmd_last),
    .cmd_data  (cmd_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_last  (evt_last),
    .evt_data  (evt_data)
  );

  umbriel_tb_fec fec (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .fec_valid (fec_valid),
    .fec_ready (fec_ready),
    .fec_last  (fec_last),
    .fec_data  (fec_data)
  );

  umbriel_tb_port_checks checks (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_last   (evt_last),
    .evt_data   (evt_data),
    .fec_valid  (fec_valid),
    .fec_ready  (fec_ready),
    .fec_last   (fec_last),
    .fec_data   (fec_data)
  );

  // RUN LENGTHS
  localparam int IDLE_INSTANTS     = 1000;   // lines of the idle case
  localparam int LANE_ERROR_IDLE   = 1300;   // lane errors and the three skew steps behind them
  localparam int LANE_ERROR_SHORT  = 600;    // the same above four channels
  localparam int DROPPED_COUNT_IDLE = 400;
  localparam int DROPPED_WORDS     = 600;    // per lane, during one core reset
  localparam int FEC_STALL_IDLE    = 500;
  localparam int FEC_STALL_FROM    = 1230;   // once the first symbols of the workload are out
  localparam int FEC_STALL_CHECK   = 106;    // instants after the stall by which no channel is open
  localparam int IFO_GROUP_SPACING = 1440;   // instants between the groups of the ifo_range case
  localparam int IFO_GROUP_SYMBOLS = 2;      // data symbols of each packet of the ifo_range case
  localparam int END_HOLD_INSTANTS  = 100;    // decoder stop behind the capture_edge case's last symbols
  localparam int END_AGE_INSTANTS   = 72;     // three END ticks of 2,048 cycles, and a margin
  localparam int STEADY_SKEW_ROUNDS = 100;
  localparam real SKEW_DELAY_NS     = 400.0;
  localparam real SKEW_LANE0_LAG_NS = 20.0;     // lane 0's round start after its instant, at most
  localparam int DIP_CHANNEL       = 2;
  localparam int DIP_RESET_AFTER   = 544;    // round after which lane 1 goes down, from the first STF instant
  localparam int DIP_RESET_ROUNDS  = 3;      // rounds from that one to the release
  localparam int LATE_HALF_GAP     = 21;     // lost round to the packet's first instant

  // CORE CLOCK
  real    period_ns = 7.8125;
  longint watchdog_cycles = 64'd3_000_000;
  string  test_name;
  string  dip_refill = "lane";                   // lane, round or core
  int     lane_up_initial [2] = '{default: 0};
  bit     skew_from_plusarg = 1'b0;
  int     skew_count_final = -1;                 // exact count at the end, where a run knows it

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    instant_ns = INSTANT_CYCLES * period_ns;
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Scan is held off in functional runs, and scan_clk stays still.
  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  initial begin
    forever begin
      #(period_ns * 1000.0);
      if (core_cycle > watchdog_cycles) begin
        finish_run($sformatf("watchdog at cycle %0d in test %s", core_cycle, test_name));
      end
    end
  end

  // HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_instant(int instant);
    while (stimulus_instant() < instant) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_responses(int limit);
    for (int i = 0; i < limit && (expected_responses.size() > 0 || command_queue.size() > 0); i++) begin
      @(posedge core_clk);
    end
  endtask

  function automatic void finish_run(string reason);
    if (reason != "") begin
      fail(reason);
    end
    $display("SUMMARY test %s: %0d streams, %0d responses, %0d symbols compared with %0d wrong decisions, %0d skipped, %0d failures",
             test_name, rec_count, responses_seen, symbols_compared, bit_errors_total, symbols_skipped, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s", test_name, first_failure);
    end
    $finish;
  endfunction

  function automatic void add_disruption(int kind, int from_instant, int to_instant, int min_lost);
    disrupt_kind[disrupt_count] = kind;
    disrupt_from[disrupt_count] = from_instant;
    disrupt_to[disrupt_count] = to_instant;
    disrupt_min_lost[disrupt_count] = min_lost;
    disrupt_count++;
  endfunction

  // Instant inside [low, high) with the most packets receiving data symbols.
  function automatic int busiest_instant(int low, int high);
    int best;
    int best_count;
    int count;
    best = low;
    best_count = -1;
    for (int t = low; t < high; t += 8) begin
      count = 0;
      for (int p = 0; p < pkt_count; p++) begin
        if (pkt_expect[p] != EXPECT_NONE && pkt_start[p] + PREAMBLE_INSTANTS + 40 < t
            && packet_end_instant(p) > t + 40) begin
          count++;
        end
      end
      if (count > best_count) begin
        best = t;
        best_count = count;
      end
    end
    return best;
  endfunction

  function automatic int first_start_after(int instant);
    int first;
    first = MAX_INSTANTS;
    for (int p = 0; p < pkt_count; p++) begin
      if (pkt_start[p] >= instant && pkt_start[p] < first) begin
        first = pkt_start[p];
      end
    end
    return first;
  endfunction

  // CASE TABLE
  // Runs on the model's cases read their samples from the model's folders,
  // one part after another; the reset and framing runs use the own case.
  // Some runs play a second case behind the first.
  string case_key;

  task automatic load_stimulus();
    clear_case();
    case (test_name)
      "workload", "strong_under_weak": begin
        play({"tb_", test_name}, '{test_name});
      end
      "back_to_back": begin
        play("tb_back_to_back", '{"back_to_back"});
        play("tb_gain_step", '{"gain_step"});
      end
      "fec_backpressure": begin
        if (channels == 4) begin
          play("tb_workload", '{"workload"});
        end else begin
          play("tb_fec_backpressure", '{"fec_backpressure"});
        end
      end
      "fec_stall": begin
        play("tb_workload", '{"workload"});
        if (channels == 4) begin
          append_idle(FEC_STALL_IDLE);
          play("tb_workload", '{"workload"}, 1'b0, ~MAX_CHANNELS'(1));
          play("tb_workload", '{"workload"}, 1'b1);
        end else begin
          append_idle(FEC_STALL_FROM + fec_stall_instants() + FEC_STALL_CHECK + 24 - instants);
          play("tb_workload", '{"workload"}, 1'b1, ~MAX_CHANNELS'(1));
        end
      end
      "packet_pairs": begin
        play("tb_packet_pairs", '{"tb_packet_pairs"});
      end
      "second_match": begin
        play("tb_second_match", '{"second_match"});
      end
      "step_in_preamble": begin
        play("tb_step_in_preamble", '{"step_in_preamble"});
      end
      "low_level", "dip_phantom", "late_half": begin
        play({"tb_", test_name}, '{test_name});
      end
      "resets": begin
        play("tb_waves3", '{"tb_waves3"});
      end
      "capture_edge": begin
        play("tb_capture_edge", '{"tb_capture_edge"});
      end
      "one_instant": begin
        play("tb_one_instant", '{"tb_one_instant"});
        load_soft_symbols(case_path("tb_one_instant/symbols.hex"), MAX_SOFT_SYMBOLS);
      end
      "clean_strong": begin
        play("tb_clean_strong", '{"tb_clean_strong"});
        load_soft_symbols(case_path("tb_clean_strong/symbols.hex"), MAX_SOFT_SYMBOLS);
      end
      "core_reset", "lane0_reset", "lane1_reset", "config_traffic": begin
        play("tb_waves", '{"tb_waves"});
      end
      "framing": begin
        play("tb_waves", '{"tb_waves"});
        append_idle(channels == 4 ? LANE_ERROR_IDLE : LANE_ERROR_SHORT);
      end
      "dropped_count": begin
        append_idle(DROPPED_COUNT_IDLE);
      end
      "config_framing": begin
        play("tb_waves", '{"tb_waves"});
        append_idle(channels == 4 ? LANE_ERROR_IDLE : LANE_ERROR_SHORT);
      end
      "frequency": begin
        play("tb_ifo_drift", '{"ifo", "drift"});
        play("tb_large_cfo", '{"large_cfo", "idle"});
      end
      "soft_exact", "ifo_range_full": begin
        play("cov/soft_exact", '{"cov/soft_exact"});
        load_soft_symbols(case_path("cov/soft_exact/symbols.hex"), MAX_SOFT_SYMBOLS);
        if (channels == 4 || test_name == "ifo_range_full") begin
          play("cov/ifo_range", '{"cov/ifo_range"});
          load_soft_symbols(case_path("cov/ifo_range/symbols.hex"),
                            test_name == "soft_exact" ? 2 * IFO_GROUP_SYMBOLS * channels : MAX_SOFT_SYMBOLS);
        end
        if (channels == 4 && test_name == "soft_exact") begin
          keep_instants(case_start[1] + 2 * IFO_GROUP_SPACING);
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    note($sformatf("test %s: %0d instants in %0d cases, %0d packets", test_name, instants, case_count, pkt_count));
  endtask

  // A case's truth and the samples of its parts, from the folders of the
  // block's channel count.
  task automatic play(string truth_folder, string part_folders [$], bit swap_pairs = 1'b0,
                      logic [MAX_CHANNELS-1:0] keep = '1);
    string part_paths [$];
    foreach (part_folders[i]) begin
      part_paths.push_back(case_path({part_folders[i], "/samples.hex"}));
    end
    append_case(case_path({truth_folder, "/truth.hex"}), part_paths, swap_pairs, keep);
  endtask

  // The stimulus ends early, and the packets that start after its end are dropped.
  function automatic void keep_instants(int length);
    int kept;
    kept = 0;
    for (int p = 0; p < pkt_count; p++) begin
      if (pkt_start[p] < length && kept != p) begin
        fail("packets are not in start order");
      end else if (pkt_start[p] < length) begin
        kept = p + 1;
      end
    end
    pkt_count = kept;
    instants = length;
  endfunction

  // Idle instants behind the cases, read from the idle case as often as needed.
  function automatic void append_idle(int length);
    int base;
    int chunk;
    base = instants;
    if (base + length > MAX_INSTANTS) begin
      fail($sformatf("%0d idle instants do not fit behind %0d", length, base));
      return;
    end
    for (int done = 0; done < length; done += chunk) begin
      chunk = length - done < IDLE_INSTANTS ? length - done : IDLE_INSTANTS;
      $readmemh(case_path("idle/samples.hex"), samples, (base + done) * lane_words,
                (base + done + chunk) * lane_words - 1);
    end
    for (int i = base * lane_words; i < (base + length) * lane_words; i++) begin
      if (samples[i] === '1 || int'(samples[i][31:28]) != i % channels) begin
        fail($sformatf("idle word %0d is missing or carries the wrong tag", i - base * lane_words));
        return;
      end
    end
    case_start[case_count] = base;
    case_count++;
    instants = base + length;
  endfunction

  // The four-channel run stops the decoder for 600 instants. Any stall
  // past the ring's 256 instants loses windows, and the larger sizes stop
  // it for 300 to keep the run short.
  function automatic int fec_stall_instants();
    return channels == 4 ? 600 : 300;
  endfunction

  // Release of a core reset 16 instants before the STF of a packet that
  // starts after the given instant ends, where a later packet leaves time to
  // be received in full.
  function automatic int core_release_instant(int after);
    for (int p = 0; p < pkt_count; p++) begin
      if (pkt_start[p] > after && pkt_start[p] + STF_INSTANTS - 16 >= 400
          && first_start_after(pkt_start[p] + STF_INSTANTS) <= instants - PREAMBLE_INSTANTS - SYMBOL_INSTANTS - 60) begin
        return pkt_start[p] + STF_INSTANTS - 16;
      end
    end
    fail("case has no preamble followed by a later packet for the core reset");
    return instants / 2;
  endfunction

  // MAIN SEQUENCE
  initial begin
    core_rst_n = 1'b0;
    lane_hold[0] = 1'b1;
    lane_hold[1] = 1'b1;
    reset_register_model();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    port_settings();

    // Power-up: lanes first, then the core, each from its own reset.
    cycles(20);
    lane_hold[0] = 1'b0;
    lane_hold[1] = 1'b0;
    cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    sync_command();

    // The block's size decides which cases are played.
    read_block_size();
    load_stimulus();
    if (failures > 0) begin
      finish_run("");
    end
    prepare_test();
    if ($value$plusargs("lane1_delay_ns=%f", round_delay_ns[1])) begin
      skew_from_plusarg = 1'b1;
      skew_planned = 1'b1;
    end
    plan_expectations();
    watchdog_cycles = core_cycle + longint'(instants + drain_instants + 600) * INSTANT_CYCLES + 20000;
    if (test_name inside {"config_traffic", "config_framing"}) begin
      watchdog_cycles += 200_000;
    end
    cycles(2 * INSTANT_CYCLES);
    if (lane_up_events[0] != 1 || lane_up_events[1] != 1) begin
      fail($sformatf("lanes reported up %0d and %0d times after power-up, expected once each", lane_up_events[0],
                     lane_up_events[1]));
    end
    if (test_name inside {"config_traffic", "config_framing"}) begin
      run_commands();
    end
    lane_up_initial[0] = lane_up_events[0];
    lane_up_initial[1] = lane_up_events[1];

    if (test_name inside {"framing", "config_framing"}) begin
      wait_skew_origin();
    end
    stream_t0 = $realtime;
    stream_cycle0 = core_cycle;
    stream_started = 1'b1;
    run_test();

    while (rounds_sent[0] < instants || rounds_sent[1] < instants) begin
      cycles(INSTANT_CYCLES);
    end
    cycles(drain_instants * INSTANT_CYCLES);
    finish_test();
    wait_responses(8000);
    final_checks();
    stream_checks();
    if (soft_check && soft_matched != soft_count) begin
      fail($sformatf("%0d of %0d expected soft symbols arrived and matched", soft_matched, soft_count));
    end
    if (test_name == "core_reset") begin
      run_core_reset_command();
      if (expected_responses.size() != 0 || command_queue.size() != 0) begin
        fail($sformatf("%0d responses and %0d command words left after the second core reset",
                       expected_responses.size(), command_queue.size()));
      end
    end
    finish_run("");
  end

  // BLOCK SIZE
  // The first READ after the core reset covers 0x00 to 0x07. ID [15:8]
  // gives LANES, and CHANNEL_ENABLE follows from it, so both are judged once
  // the size is known and the rest against the register model at once.
  task automatic read_block_size();
    logic [7:0] tag;
    int count;
    tag = next_tag();
    command_sequence++;
    push_word(header(OP_READ, REG_ID, tag, 8), 1'b1, 1'b1, 1'b0);
    expect_response(EVT_READ_DATA, tag, 0, 8);
    for (int i = 0; i < 8; i++) begin
      expected_read_data.push_back(register_model[i]);
      expected_read_mask.push_back(i == REG_ID ? 32'hFFFF_00FF : i == REG_CHANNEL_ENABLE ? 32'h0 : 32'hFFFF_FFFF);
    end
    wait_responses(4000);
    count = int'(last_read[REG_ID][15:8]);
    if (!last_read_valid || expected_responses.size() != 0) begin
      finish_run("ID did not answer after the core reset");
      return;
    end else if (count < 2 || count > MAX_LANES) begin
      finish_run($sformatf("ID gives %0d lanes, outside 2 to %0d", count, MAX_LANES));
      return;
    end
    set_lanes(count);
    reset_register_model();
    if (last_read[REG_CHANNEL_ENABLE] !== register_model[REG_CHANNEL_ENABLE]) begin
      fail($sformatf("CHANNEL_ENABLE reads %h after the core reset, expected %h for %0d channels",
                     last_read[REG_CHANNEL_ENABLE], register_model[REG_CHANNEL_ENABLE], channels));
    end
    note($sformatf("block has %0d lanes and %0d channels", lanes, channels));
  endtask

  // SETTINGS PER TEST
  // The MAC's and the decoder's pace applies from power-up on.
  task automatic port_settings();
    case (test_name)
      "workload", "one_instant": begin
        evt_ready_percent = 90;
      end
      "fec_backpressure": begin
        fec_ready_percent = 35;
        fec_stall_period = 23_000;
        fec_stall_cycles = 6_000;
        evt_ready_percent = 70;
      end
      "fec_stall": begin
        evt_ready_percent = 70;
      end
      "config_traffic", "config_framing": begin
        cmd_valid_percent = 60;
        evt_ready_percent = 80;
      end
      default: ;
    endcase
  endtask

  task automatic prepare_test();
    int reset_at;
    int release_at;
    case (test_name)
      "back_to_back": begin
        round_delay_ns[1] = 250.0;
        channel_policy[1] = POLICY_RACED;
        add_disruption(DISRUPT_ROUND, case_start[1] - 12, case_start[1] - 12, 0);
      end
      "fec_backpressure": begin
        channel_policy[1] = POLICY_RELEASE;
        channel_policy[2] = POLICY_STALE_FIRST;
        channel_policy[3] = POLICY_SYMBOL_LIMIT;
      end
      "fec_stall": begin
        lane_abort_allowed = 1'b1;
        lane_abort_reason = 3;
      end
      "soft_exact", "ifo_range_full": begin
        drain_instants = channels == 4 ? 250 : 200;
      end
      "core_reset": begin
        // Release 16 instants before a preamble's STF ends, so that the ring
        // still holds STF words that no detection may use, and leave time for
        // a fresh packet to be received in full afterwards.
        release_at = core_release_instant(-1);
        add_disruption(DISRUPT_CORE, release_at - 3, release_at, 0);
      end
      "lane0_reset", "lane1_reset": begin
        lane_abort_allowed = 1'b1;
        lane_abort_reason = 1;
        plan_expectations();
        reset_at = busiest_instant(PREAMBLE_INSTANTS, instants / 2);
        release_at = reset_at + 2;
        add_disruption(DISRUPT_LANE, reset_at, release_at, 3);
        reset_at = first_start_after(release_at + 200) - 24;
        if (reset_at + 2 * RING_INSTANTS > instants) begin
          reset_at = release_at + 150;
        end
        add_disruption(DISRUPT_LANE, reset_at, reset_at + 3, 2);
      end
      "resets": begin
        // Lane 0 in the first wave's data, lane 1 before the second wave,
        // and the core 16 instants before a second-wave STF ends
        lane_abort_allowed = 1'b1;
        lane_abort_reason = 1;
        plan_expectations();
        reset_at = busiest_instant(PREAMBLE_INSTANTS, instants / 3);
        release_at = reset_at + 2;
        add_disruption(DISRUPT_LANE, reset_at, release_at, 3);
        reset_at = first_start_after(release_at + 200) - 24;
        if (reset_at > release_at + 400) begin
          reset_at = release_at + 150;
        end
        add_disruption(DISRUPT_LANE, reset_at, reset_at + 3, 2);
        release_at = core_release_instant(reset_at + 3 + 8);
        add_disruption(DISRUPT_CORE, release_at - 3, release_at, 0);
      end
      "packet_pairs": begin
        round_delay_ns[1] = 250.0;
        channel_policy[3] = POLICY_RACED;
        add_disruption(DISRUPT_ROUND, 4, 4, 0);
      end
      "one_instant": begin
        drain_instants = 200;
      end
      "clean_strong": begin
        drain_instants = 200;
        strict_errors = 0;
      end
      "capture_edge": begin
        drain_instants = 40;
      end
      "dip_phantom": begin
        // Lane 1 goes down in the gap after a round DIP_RESET_AFTER instants
        // into channel 2's first preamble, so that the first window judged
        // after the refill lies in its sign-change dip. That preamble must
        // not be flagged again, and the next packet on the channel must be.
        // A plusarg moves the reset or replaces it with a lost round or a
        // core reset.
        lane_abort_allowed = 1'b1;
        lane_abort_reason = 1;
        redetect_allowed = 1'b0;
        reset_at = DIP_RESET_AFTER;
        void'($value$plusargs("dip_reset_after=%d", reset_at));
        void'($value$plusargs("dip_refill=%s", dip_refill));
        reset_at += pkt_start[first_packet_of(DIP_CHANNEL)];
        case (dip_refill)
          "round": begin
            lane_abort_reason = 2;
            add_disruption(DISRUPT_ROUND, reset_at, reset_at, 1);
          end
          "core":  add_disruption(DISRUPT_CORE, reset_at, reset_at + DIP_RESET_ROUNDS, 0);
          default: add_disruption(DISRUPT_LANE, reset_at, reset_at + DIP_RESET_ROUNDS, DIP_RESET_ROUNDS - 1);
        endcase
      end
      "late_half": begin
        reset_at = LATE_HALF_GAP;
        void'($value$plusargs("late_half_gap=%d", reset_at));
        reset_at = pkt_start[0] - reset_at;
        add_disruption(DISRUPT_ROUND, reset_at, reset_at, 1);
      end
      "config_framing": begin
        // The configuration traffic runs in the first wave and the lost
        // rounds come in the second wave's data, after which no packet
        // starts
        lane_abort_allowed = 1'b1;
        lane_abort_reason = 2;
        plan_expectations();
        reset_at = first_start_after(PREAMBLE_INSTANTS);
        reset_at = busiest_instant(reset_at + PREAMBLE_INSTANTS, 2 * reset_at);
        add_disruption(DISRUPT_ROUND, 4, 4, 1);
        add_disruption(DISRUPT_ROUND, reset_at, reset_at, 1);
        add_disruption(DISRUPT_ROUND, reset_at + 120, reset_at + 120, 1);
      end
      "framing": begin
        lane_abort_allowed = 1'b1;
        lane_abort_reason = 2;
        plan_expectations();
        reset_at = busiest_instant(PREAMBLE_INSTANTS, instants / 2);
        add_disruption(DISRUPT_ROUND, 4, 4, 1);
        add_disruption(DISRUPT_ROUND, reset_at, reset_at, 1);
        add_disruption(DISRUPT_ROUND, reset_at + 120, reset_at + 120, 1);
      end
      default: ;
    endcase
  endtask

  // TEST BODIES
  task automatic run_test();
    case (test_name)
      "core_reset":       run_core_reset(0);
      "lane0_reset":      run_lane_reset('{0, 0});
      "lane1_reset":      run_lane_reset('{1, 1});
      "resets": begin
        run_lane_reset('{0, 1});
        run_core_reset(2);
      end
      "packet_pairs": begin
        run_extra_words();
        run_raced_packet_end(3);
      end
      "one_instant":      run_one_instant();
      "clean_strong":     run_clean_strong();
      "capture_edge":     run_end_hold();
      "dip_phantom":      run_dip_reset();
      "late_half":        run_omitted_word();
      "dropped_count":    run_dropped_count();
      "config_traffic":   run_config_traffic();
      "config_framing": begin
        fork
          run_config_traffic();
          run_framing();
        join
        run_lane_errors();
        run_lane_skew();
      end
      "framing": begin
        run_framing();
        run_lane_errors();
        run_lane_skew();
      end
      "frequency":        run_frequency();
      "back_to_back": begin
        run_raced_packet_end(1);
        run_extra_words();
      end
      "fec_backpressure": run_event_stall();
      "fec_stall":        run_fec_stall();
      "soft_exact":       run_soft_exact(2);
      "ifo_range_full":   run_soft_exact(3);
      default: ;
    endcase
  endtask

  task automatic finish_test();
    read_channel_state();
    wait_responses(4000);
    case (test_name)
      "workload": begin
        $display("FIGURE symbol_cycles %0d", worst_symbol_cycles);
        if (symbols_measured == 0) begin
          fail("no soft symbol was measured");
        end else if (worst_symbol_cycles > SYMBOL_CYCLES) begin
          fail($sformatf("a symbol took %0d cycles from its last sample to its last beat, the limit is %0d",
                         worst_symbol_cycles, SYMBOL_CYCLES));
        end
      end
      "one_instant": begin
        $display("FIGURE symbol_cycles %0d", worst_symbol_cycles);
        check_one_instant();
      end
      "clean_strong": begin
        check_clean_strong();
      end
      "low_level": begin
        check_low_level();
      end
      "late_half": begin
        check_late_half();
      end
      "lane0_reset", "lane1_reset", "resets", "dip_phantom": begin
        // A core reset brings every lane up once more
        for (int lane = 0; lane < 2; lane++) begin
          int resets;
          int ups;
          resets = lane_reset_count[lane];
          ups = resets;
          for (int d = 0; d < disrupt_count; d++) begin
            ups += int'(disrupt_kind[d] == DISRUPT_CORE);
          end
          if (lane_down_events[lane] != resets || lane_up_events[lane] - lane_up_initial[lane] != ups) begin
            fail($sformatf("lane %0d reported down %0d and up %0d times for %0d lane resets and %0d core resets", lane,
                           lane_down_events[lane], lane_up_events[lane] - lane_up_initial[lane], resets, ups - resets));
          end
        end
        check_lane_aborts();
      end
      "framing", "config_framing": begin
        check_lane_aborts();
      end
      default: ;
    endcase
    final_round_status();
  endtask

  // Every run ends with both lanes sending their last round, so the last
  // paired starts are those of that round.
  task automatic final_round_status();
    logic [31:0] word;
    bit valid;
    int last;
    int low;
    int high;
    real skew;
    last = instants - 1;
    skew = pair_skew_cycles(last, last, period_ns);
    read_round_status(word, valid);
    if (!valid) begin
      return;
    end
    if (skew_from_plusarg) begin
      note($sformatf("ROUND_STATUS %h with lane 1 delayed %.0f ns, not judged", word, round_delay_ns[1]));
      return;
    end
    low = skew_count_final >= 0 ? skew_count_final : 0;
    high = skew_count_final >= 0 ? skew_count_final : skew_loss_limit;
    check_round_status(word, low, high, skew, "at the end of the run");
    if ((word[7:0] != 0) != (skew_events_since_arm == 1)) begin
      fail($sformatf("ROUND_STATUS counts %0d rounds lost to skew, and %0d round-lost events came since the last clear",
                     word[7:0], skew_events_since_arm));
    end
    note($sformatf("ROUND_STATUS %h at the end, %0d to %0d losses expected", word, low, high));
  endtask

  task automatic read_round_status(output logic [31:0] word, output bit valid);
    read_registers(REG_ROUND_STATUS, 1);
    wait_all_responses(4000);
    word = last_read[0];
    valid = last_read_valid;
    if (!valid) begin
      fail("ROUND_STATUS did not answer with one register word");
    end
  endtask

  // Reads ROUND_STATUS 600 ns into an instant on the lanes' schedule. By then
  // the round starts of that instant have been paired, and the next ones are
  // more than 150 ns away, so the last paired starts are known.
  task automatic expect_round_status_at(int instant, int low, int high, int round0, int round1, string where);
    logic [31:0] word;
    bit valid;
    real skew;
    wait_lane_time(instant, 600.0);
    skew = pair_skew_cycles(round0, round1, period_ns);
    read_round_status(word, valid);
    if (valid) begin
      check_round_status(word, low, high, skew, where);
      note($sformatf("ROUND_STATUS %h %s", word, where));
    end
  endtask

  task automatic wait_lane_time(int instant, real offset_ns);
    realtime target;
    target = stream_t0 + instant * instant_ns + offset_ns;
    if ($realtime > target) begin
      fail($sformatf("%.0f ns into instant %0d has already passed", offset_ns, instant));
    end else begin
      #(target - $realtime);
    end
  endtask

  // Every stream still receiving data at a lane reset or lost round must be
  // aborted, unless a RELEASE or PACKET_END had ended it before.
  function automatic void check_lane_aborts();
    int p;
    for (int d = 0; d < disrupt_count; d++) begin
      if (disrupt_kind[d] == DISRUPT_CORE) begin
        continue;
      end
      for (int r = 0; r < rec_count; r++) begin
        p = rec_packet[r];
        if (p >= 0 && pkt_start[p] + 2 * RING_FILL_MIN + 48 < disrupt_from[d] && packet_end_instant(p) > disrupt_to[d] + 8
            && (pkt_aborts[p] < 0 || pkt_record[pkt_aborts[p]] < 0)
            && !(rec_ended[r] >= 0 && rec_ended_at[r] < disrupt_from[d])
            && rec_abort_event[r] != EVT_LANE_ABORT) begin
          int aborter;
          aborter = -1;
          for (int q = 0; q < pkt_count; q++) begin
            if (pkt_aborts[q] == p && pkt_start[q] < disrupt_from[d]) begin
              aborter = q;
            end
          end
          if (aborter < 0) begin
            fail($sformatf("channel %0d epoch %0d was receiving at the disruption of instant %0d and got no LANE_ABORT",
                           rec_channel[r], rec_epoch[r], disrupt_from[d]));
          end
        end
      end
    end
  endfunction

  // CORE RESET
  // The first reset lands in a half-sent READ_DATA packet and 16 instants
  // before a preamble's STF ends. The parser discards the first packet after
  // a reset, so the MAC already offers a one-word packet during the reset,
  // and it is on the pins in the first cycle after.
  task automatic run_core_reset(int d);
    int limit;
    wait_instant(disrupt_from[d] - 2);
    mac.hold_read_data_after(3);
    read_registers(REG_ID, 8);
    for (limit = 0; limit < 2 * INSTANT_CYCLES && !mac.evt_hold; limit++) begin
      @(posedge core_clk);
    end
    if (!mac.evt_hold) begin
      fail("READ_DATA never reached its third word before the core reset");
    end
    wait_instant(disrupt_from[d]);
    if (event_length == 0) begin
      fail("no event packet was half sent when the core reset came");
    end
    pulse_core_reset(disrupt_to[d]);
    read_registers(REG_LANE_STATUS, 1);
    wait_responses(4000);
    if (last_read[0][31:24] == 0) begin
      fail("LANE_STATUS counts no lane word dropped during the core reset");
    end
    read_registers(REG_ID, 8);
    write_register(REG_CAPTURE_MARGIN, 32'h0000_0200);
    read_registers(REG_CAPTURE_MARGIN, 5);
    wait_responses(4000);
  endtask

  // The second reset, after the traffic, stops a WRITE between its header
  // and its data. The held data word looks like a WRITE header of tag EE, so
  // a parser that took it for one would answer it or change SOFT_SCALE.
  task automatic run_core_reset_command();
    int limit;
    write_register(REG_SOFT_SCALE, header(OP_WRITE, REG_SOFT_SCALE, 8'hEE, 1), 1'b1);
    for (limit = 0; limit < 4000 && !command_hold; limit++) begin
      @(posedge core_clk);
    end
    if (!command_hold) begin
      fail("WRITE header never accepted before the second core reset");
    end
    cycles(5);
    pulse_core_reset(stimulus_instant() + 1);
    read_registers(REG_ID, 8);
    write_register(REG_SOFT_SCALE, 32'h0000_0020);
    read_registers(REG_SOFT_SCALE, 1);
    read_channel_state();
    wait_responses(4000);
  endtask

  task automatic pulse_core_reset(int release_instant);
    @(negedge core_clk);
    #(period_ns / 5.0);
    core_rst_n = 1'b0;
    on_core_reset();
    begin_disruption(0, 1'b1);
    note("core reset asserted");
    wait_instant(release_instant);
    cycles(20);
    command_hold = 1'b0;
    mac.release_events();
    cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    allow_resume_loss();
    note("core reset released with a command word on the pins");
  endtask

  // LANE RESET
  // The first reset lands in mid-round and is released three quarters into
  // a later round; the second lands in the gap after a round and is released
  // on word 0. Both put a word on the pins in the first cycle after release.
  // Each reset goes to the lane given for it.
  task automatic run_lane_reset(int lane_of [2]);
    int index [2];
    for (int k = 0; k < 2; k++) begin
      index[k] = lane_reset_count[lane_of[k]];
      lane_reset_instant[lane_of[k]][index[k]] = disrupt_from[k];
      lane_release_instant[lane_of[k]][index[k]] = disrupt_to[k];
      lane_reset_word[lane_of[k]][index[k]] = k == 0 ? channels / 2 - 1 : channels;
      lane_release_word[lane_of[k]][index[k]] = k == 0 ? 3 * channels / 4 : 0;
      lane_reset_count[lane_of[k]]++;
    end
    allow_resume_loss();
    allow_resume_loss();

    run_raced_abort();
    for (int k = 0; k < 2; k++) begin
      wait_instant(disrupt_from[k]);
      if (k > 0) begin
        begin_disruption(disrupt_min_lost[k], 1'b0);
      end
      while (lane_resets_done[lane_of[k]] <= index[k]) begin
        cycles(8);
      end
      note($sformatf("lane %0d reset %0d released", lane_of[k], k));
      // Words that reach the lane before its FIFO's write side first runs
      // belong to the round that the reset drops, so LANE_STATUS counts
      // none of them. The second reset is released with word 0 of a round on
      // the pins.
      if (k == 0) begin
        cycles(600);
        expect_lane_status(32'hFFFF_FFFF, 32'h0000_0000);
      end
    end
    cycles(2000);
    expect_lane_status(32'hFFFF_FFFF, 32'h0000_0000);
  endtask

  // REFILL NEAR THE SIGN CHANGE
  // Lane 1 goes down in the gap after a round and comes back on word 0 of
  // the round DIP_RESET_ROUNDS later. In place of the lane reset, lane 1 can
  // leave word 1 out of that round, or the core can be reset for
  // DIP_RESET_ROUNDS instants.
  task automatic run_dip_reset();
    if (disrupt_kind[0] == DISRUPT_ROUND) begin
      omit_round[1] = disrupt_from[0];
      omit_word[1] = 1;
      wait_instant(disrupt_from[0]);
      begin_disruption(disrupt_min_lost[0], 1'b0);
      return;
    end
    if (disrupt_kind[0] == DISRUPT_CORE) begin
      wait_instant(disrupt_from[0]);
      pulse_core_reset_cycles(DIP_RESET_ROUNDS * INSTANT_CYCLES);
      return;
    end
    lane_reset_instant[1][0] = disrupt_from[0];
    lane_reset_word[1][0] = channels;
    lane_release_instant[1][0] = disrupt_to[0];
    lane_release_word[1][0] = 0;
    lane_reset_count[1] = 1;
    allow_resume_loss();
    wait_instant(disrupt_from[0]);
    begin_disruption(disrupt_min_lost[0], 1'b0);
    while (lane_resets_done[1] == 0) begin
      cycles(8);
    end
    note($sformatf("lane 1 reset from round %0d to %0d, %0d instants into the STF on channel %0d",
                   disrupt_from[0], disrupt_to[0], disrupt_from[0] - pkt_start[first_packet_of(DIP_CHANNEL)],
                   DIP_CHANNEL));
  endtask

  // LOST ROUND BEFORE A PREAMBLE
  // Lane 0 leaves word 1 out of one round, which loses the round and
  // refills the detector sums, LATE_HALF_GAP instants before a preamble.
  // The block then numbers its instants exactly one behind the stimulus, so
  // the offset stays known and the flag's start is held to the start
  // tolerance rather than measured.
  task automatic run_omitted_word();
    omit_round[0] = disrupt_from[0];
    omit_word[0] = 1;
    wait_instant(disrupt_from[0]);
    instant_offset += disrupt_min_lost[0];
  endtask

  // The packet after the lost round must be flagged with its start within
  // the start tolerance and deliver every symbol.
  function automatic void check_late_half();
    int r;
    int error;
    r = pkt_record[0];
    if (r < 0) begin
      fail($sformatf("packet on channel %0d at instant %0d, %0d instants after the round lost at %0d, was not flagged",
                     pkt_channel[0], pkt_start[0], pkt_start[0] - disrupt_from[0], disrupt_from[0]));
      return;
    end
    error = wrap256(rec_start[r] + instant_offset - pkt_start[0]);
    if (error > start_tolerance || error < -start_tolerance) begin
      fail($sformatf("packet on channel %0d at instant %0d after the round lost at %0d flagged with start error %0d",
                     pkt_channel[0], pkt_start[0], disrupt_from[0], error));
    end
    if (rec_delivered[r] != pkt_symbols[0]) begin
      fail($sformatf("packet on channel %0d at instant %0d after the round lost at %0d delivered %0d of %0d symbols",
                     pkt_channel[0], pkt_start[0], disrupt_from[0], rec_delivered[r], pkt_symbols[0]));
    end
  endfunction

  // PACKET_END AGAINST AN ABORT
  // PACKET_END for an open stream, sent one after another from two instants
  // before the first lane reset until its LANE_ABORT has arrived. Those
  // judged before the abort are acknowledged, the later ones get ERROR 4.
  task automatic run_raced_abort();
    int channel;
    int r;
    int sent;
    bit begun;
    wait_instant(disrupt_from[0] - 2);
    channel = -1;
    for (int c = channels - 1; c >= 0; c--) begin
      if (chan_state[c] == STATE_OPEN && rec_packet[rec_of[c][chan_epoch[c]]] >= 0) begin
        channel = c;
      end
    end
    if (channel < 0) begin
      fail("no stream is open before the first lane reset");
      begin_disruption(disrupt_min_lost[0], 1'b0);
      return;
    end
    r = rec_of[channel][chan_epoch[channel]];
    raced_acks_first = 1'b1;
    sent = 0;
    begun = 1'b0;
    while (rec_abort_event[r] == 0 && sent < 400) begin
      if (!begun && stimulus_instant() >= disrupt_from[0]) begin
        begin_disruption(disrupt_min_lost[0], 1'b0);
        begun = 1'b1;
      end
      raced_packet_end(channel, rec_epoch[r], pkt_symbols[rec_packet[r]]);
      sent++;
      wait_all_responses(4000);
    end
    if (!begun) begin
      begin_disruption(disrupt_min_lost[0], 1'b0);
    end
    raced_packet_end(channel, rec_epoch[r], pkt_symbols[rec_packet[r]]);
    wait_all_responses(4000);
    if (raced_errors == 0 || raced_acks == 0) begin
      fail($sformatf("%0d PACKET_END commands around the abort got %0d ACK and %0d ERROR 4", sent + 1, raced_acks,
                     raced_errors));
    end
    note($sformatf("%0d PACKET_END commands on channel %0d around the abort: %0d ACK, then %0d ERROR 4", sent + 1,
                   channel, raced_acks, raced_errors));
  endtask

  // LANE FRAMING
  // A bad frame on lane 0 before any packet, a tag of 15 on lane 1 while
  // packets are open, and a bad frame on lane 1 later on. Each hits the last
  // word of a round, so that the next word is in order and each error counts
  // exactly once.
  task automatic run_framing();
    frame_error_instant[0][0] = disrupt_from[0];
    frame_error_word[0][0] = channels - 1;
    frame_error_count[0] = 1;
    tag_error_instant[1][0] = disrupt_from[1];
    tag_error_word[1][0] = channels - 1;
    tag_error_count[1] = 1;
    frame_error_instant[1][0] = disrupt_from[2];
    frame_error_word[1][0] = channels - 1;
    frame_error_count[1] = 1;

    for (int d = 0; d < 3; d++) begin
      wait_instant(disrupt_from[d]);
      begin_disruption(disrupt_min_lost[d], 1'b0);
      cycles(4 * INSTANT_CYCLES);
    end

    read_registers(REG_LANE_STATUS, 1, 32'hFFFF_FFFF, 32'h0001_0101);
    write_register(REG_LANE_STATUS, 32'h0000_0000);
    read_registers(REG_LANE_STATUS, 1, 32'hFFFF_FFFF, 32'h0000_0000);
    wait_responses(4000);
  endtask

  // PACKET_END AGAINST A FLAG
  // PACKET_END for the epoch that the channel's first detection opens, sent
  // one after another from before the packet until the DETECT has arrived.
  // One of them meets the flag; the first acknowledged one sets the count,
  // which ENDED must report.
  task automatic run_raced_packet_end(int channel);
    int p;
    int sent;
    p = first_packet_of(channel);
    wait_instant(pkt_start[p]);
    sent = 0;
    while (chan_state[channel] != STATE_OPEN && stimulus_instant() < pkt_start[p] + STF_INSTANTS) begin
      raced_packet_end(channel, 1, pkt_symbols[p]);
      sent++;
      wait_all_responses(4000);
    end
    channel_policy[channel] = POLICY_PACKET_END;
    raced_packet_end(channel, 1, pkt_symbols[p]);
    wait_all_responses(4000);
    if (raced_errors == 0 || raced_acks == 0) begin
      fail($sformatf("%0d PACKET_END commands around the flag got %0d ERROR 4 and %0d ACK", sent + 1, raced_errors,
                     raced_acks));
    end
    note($sformatf("%0d PACKET_END commands around the flag: %0d ERROR 4, then %0d ACK", sent + 1, raced_errors,
                   raced_acks));
  endtask

  function automatic int first_packet_of(int channel);
    int best;
    best = -1;
    for (int p = 0; p < pkt_count; p++) begin
      if (pkt_channel[p] == channel && (best < 0 || pkt_start[p] < pkt_start[best])) begin
        best = p;
      end
    end
    return best;
  endfunction

  // EXTRA WORDS
  // Between the two cases lane 0 sends two words with tags 0 and 1 behind its
  // round, while lane 1 is still a third of an instant behind. They form a
  // round with missing tags, which is dropped, and the next case must still
  // pair its rounds and be received in full. The 250 ns skew loses no round,
  // and the two stray words are no whole round, so ROUND_STATUS counts no
  // loss either side of them and no round-lost event comes.
  task automatic run_extra_words();
    int after;
    expect_round_status_at(disrupt_from[0] - 2, 0, 0, disrupt_from[0] - 2, disrupt_from[0] - 2,
                           "with lane 1 250 ns late");
    wait_instant(disrupt_from[0]);
    begin_disruption(disrupt_min_lost[0], 1'b0);
    inject_word(0, 32'h0123_4567);
    inject_word(0, 32'h1765_4321);
    wait_injection();
    expect_lane_status(32'hFFFF_FFFF, 32'h0000_0000);
    after = stimulus_instant() + 2;
    expect_round_status_at(after, 0, 0, after, after, "after the stray words");
    if (skew_events[0] + skew_events[1] != 0) begin
      fail($sformatf("%0d round-lost events with lane 1 250 ns late", skew_events[0] + skew_events[1]));
    end
  endtask

  // FREQUENCY OFFSET AND DRIFT
  // The offset part runs with the window 8 instants into the cyclic prefix,
  // the drift and large offset parts with the reset value.
  task automatic run_frequency();
    write_register(REG_WINDOW_ADVANCE, 32'h0000_0008);
    read_registers(REG_WINDOW_ADVANCE, 1);
    wait_instant(part_start[1]);
    write_register(REG_WINDOW_ADVANCE, 32'h0000_0004);
    read_registers(REG_WINDOW_ADVANCE, 1);
  endtask

  // CONFIGURATION TRAFFIC
  task automatic run_config_traffic();
    logic [31:0] values [8];
    int quiet_channel;
    int quiet_start;
    int busy_channel;

    // Symbol limit of one for the packets that never get PACKET_END
    write_register(REG_SYMBOL_LIMIT, 32'h0000_0001);
    read_registers(REG_SYMBOL_LIMIT, 1);
    channel_policy[0] = POLICY_SYMBOL_LIMIT;
    channel_policy[1] = POLICY_RELEASE;
    channel_policy[2] = POLICY_STALE_FIRST;

    // Channel without a policy whose first packet starts last is switched off before it
    quiet_channel = -1;
    quiet_start = 0;
    for (int p = 0; p < pkt_count; p++) begin
      bit first;
      first = 1'b1;
      for (int q = 0; q < pkt_count; q++) begin
        if (pkt_channel[q] == pkt_channel[p] && pkt_start[q] < pkt_start[p]) begin
          first = 1'b0;
        end
      end
      if (first && channel_policy[pkt_channel[p]] == POLICY_PACKET_END && pkt_start[p] > quiet_start) begin
        quiet_channel = pkt_channel[p];
        quiet_start = pkt_start[p];
      end
    end
    if (quiet_start < 40) begin
      fail("case has no channel idle long enough to switch off");
    end else begin
      write_register(REG_CHANNEL_ENABLE, channel_mask() & ~(32'h1 << quiet_channel));
      for (int p = 0; p < pkt_count; p++) begin
        if (pkt_channel[p] == quiet_channel) begin
          pkt_expect[p] = EXPECT_NONE;
        end
      end
      note($sformatf("channel %0d switched off before its packet at %0d", quiet_channel, quiet_start));
    end

    // Bad commands, each answered by its own ERROR in order
    raw_command({4'h9, 4'h0, 8'h00, 8'hA1, 8'h00}, 0, 0, ERR_OPCODE);
    raw_command({OP_WRITE, 4'h0, 8'h07, 8'hA2, 8'h02}, 2, 1, ERR_LENGTH);
    raw_command({OP_WRITE, 4'h0, 8'h07, 8'hA3, 8'h01}, 1, 2, ERR_LENGTH);
    read_registers(12, 1);
    write_register(REG_ID, 32'h1234_5678);
    write_register(REG_CHANNEL_STATE, 32'h0000_0000);
    packet_end(channels, 0, 3, ERR_CHANNEL);
    release_packet(15, 0, ERR_CHANNEL);
    read_registers(REG_ID, 8);

    // Writes while packets run, with the values read back
    wait_instant(PREAMBLE_INSTANTS / 2);
    values[0] = 32'h0000_A0B0;
    values[1] = 32'h0000_0200;
    values[2] = 32'h0000_0002;
    write_registers(REG_DETECT_THRESHOLD, 3, values);
    write_register(REG_SOFT_SCALE, 32'h0000_0030);
    read_registers(REG_DETECT_THRESHOLD, 6);
    wait_instant(PREAMBLE_INSTANTS + SYMBOL_INSTANTS);
    write_register(REG_WINDOW_ADVANCE, 32'h0000_0006);
    write_register(REG_SOFT_SCALE, 32'hFFFF_FF50);
    read_registers(REG_ID, 8);

    // A channel switched off while its packet is open finishes that packet
    // and then stays quiet. It may share the stale-epoch policy, which has
    // run its course at the detection.
    busy_channel = -1;
    for (int p = 0; p < pkt_count; p++) begin
      if (busy_channel < 0 && pkt_channel[p] != quiet_channel
          && channel_policy[pkt_channel[p]] inside {POLICY_PACKET_END, POLICY_STALE_FIRST}
          && pkt_start[p] + PREAMBLE_INSTANTS < stimulus_instant() && packet_end_instant(p) > stimulus_instant() + 40) begin
        busy_channel = pkt_channel[p];
      end
    end
    if (busy_channel < 0) begin
      fail("case has no open packet to keep through a channel switch-off");
    end else begin
      write_register(REG_CHANNEL_ENABLE, channel_mask() & ~(32'h1 << quiet_channel) & ~(32'h1 << busy_channel));
      read_registers(REG_CHANNEL_ENABLE, 1);
      for (int p = 0; p < pkt_count; p++) begin
        if (pkt_channel[p] == busy_channel && pkt_start[p] > stimulus_instant()) begin
          pkt_expect[p] = EXPECT_NONE;
        end
      end
      note($sformatf("channel %0d switched off with its packet open", busy_channel));
    end
    wait_responses(4000);
  endtask

  // Every response must arrive within the limit.
  task automatic wait_all_responses(int limit);
    wait_responses(limit);
    if (expected_responses.size() > 0 || command_queue.size() > 0) begin
      fail($sformatf("%0d responses and %0d command words still owed after %0d cycles",
                     expected_responses.size(), command_queue.size(), limit));
    end
  endtask

  task automatic wait_injection();
    while (!injection_done()) begin
      cycles(16);
    end
    cycles(400);
  endtask

  task automatic expect_lane_status(logic [31:0] mask, logic [31:0] value);
    read_registers(REG_LANE_STATUS, 1, mask, value);
    wait_all_responses(4000);
  endtask

  // A core reset of a given length. The MAC keeps offering the rest of a
  // packet cut by the reset, or else a one-word packet, so the parser has
  // its packet to discard on the pins in the first cycle after the release.
  task automatic pulse_core_reset_cycles(int hold_cycles);
    @(negedge core_clk);
    #(period_ns / 5.0);
    core_rst_n = 1'b0;
    on_core_reset();
    begin_disruption(0, 1'b1);
    cycles(hold_cycles);
    command_hold = 1'b0;
    mac.release_events();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    if (stream_started) begin
      allow_resume_loss();
    end
  endtask

  // COMMANDS
  // These run before the stimulus starts, so no lane word is judged while
  // the thresholds are cleared, and end with a core reset that restores
  // every register.
  task automatic run_commands();
    logic [31:0] values [8];
    int ups [2];
    int seen;
    int valid_percent;
    int ready_percent;

    valid_percent = cmd_valid_percent;
    ready_percent = evt_ready_percent;
    cmd_valid_percent = 100;
    evt_ready_percent = 100;

    // Reads: length and address errors, then the whole map. ROUND_STATUS
    // (0x0A) is the last register a READ reaches, alone or at the end of a
    // longer READ. No round has been sent yet, so it reads 0.
    read_registers(REG_ID, 0);
    read_registers(REG_ID, 9);
    read_registers(REG_ROUND_STATUS, 1, '0, '0, 32'hFFFF_FFFF, 32'h0000_0000);
    read_registers(REG_CHANNEL_STATE, 2, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000);
    read_registers(REG_CAPTURE_MARGIN, 8, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000);
    read_registers(8'h0B, 1);
    read_registers(REG_ROUND_STATUS, 2);
    read_registers(REG_IFO_RANGE, 8);
    read_registers(8'hFF, 1);
    raw_command(header(OP_READ, REG_ID, 8'hB1, 1), 1, 1, ERR_LENGTH);
    read_registers(REG_ID, 8);
    read_registers(REG_LANE_STATUS, 2, 32'hFFFF_FFFF, 32'h0000_0000);

    // Writes: length and address errors leave every register as it was
    raw_command(header(OP_WRITE, REG_SOFT_SCALE, 8'hB2, 1), 0, 0, ERR_LENGTH);
    raw_command(header(OP_WRITE, REG_CHANNEL_ENABLE, 8'hB3, 0), 1, 1, ERR_LENGTH);
    raw_command(header(OP_WRITE, REG_CHANNEL_ENABLE, 8'hB4, 9), 9, 9, ERR_LENGTH);
    raw_command(header(OP_WRITE, REG_DETECT_THRESHOLD, 8'hB5, 3), 2, 2, ERR_LENGTH);
    raw_command(header(OP_WRITE, REG_DETECT_THRESHOLD, 8'hB6, 2), 3, 3, ERR_LENGTH);
    write_register(8'h0A, 32'h1);
    write_register(8'h40, 32'h1);
    for (int i = 0; i < 8; i++) begin
      values[i] = 32'hFFFF_FFFF;
    end
    write_registers(REG_DETECT_THRESHOLD, 8, values);
    write_registers(REG_ID, 2, values);
    write_register(REG_CHANNEL_STATE, 32'h1);
    write_registers(REG_SOFT_SCALE, 4, values);
    write_registers(REG_LANE_STATUS, 3, values);
    write_registers(REG_CHANNEL_STATE, 2, values);
    read_registers(REG_ID, 8);

    // Every writable register at once, with all bits set, then cleared.
    // The cleared thresholds would pass on noise, so the same write turns
    // every channel off.
    write_registers(REG_CHANNEL_ENABLE, 8, values);
    read_registers(REG_CHANNEL_ENABLE, 8, 32'hFFFF_FFFF, 32'h0000_0000);
    for (int i = 0; i < 8; i++) begin
      values[i] = 32'h0;
    end
    write_registers(REG_CHANNEL_ENABLE, 7, values);
    read_registers(REG_ID, 8);
    for (int i = 0; i < 7; i++) begin
      values[i] = 32'h5A5A_5A5A + 32'(i * 32'h0101_0101);
    end
    values[0] = 32'hFFFF_FFF0;
    write_registers(REG_CHANNEL_ENABLE, 7, values);
    read_registers(REG_CHANNEL_ENABLE, 7);

    // Unknown opcodes, with words to discard up to cmd_last
    raw_command({4'h0, 4'h0, 8'h01, 8'hC0, 8'h01}, 2, 2, ERR_OPCODE);
    raw_command({4'h5, 4'h0, 8'h01, 8'hC5, 8'h01}, 0, 0, ERR_OPCODE);
    raw_command({4'h8, 4'h0, 8'h01, 8'hC8, 8'h01}, 1, 1, ERR_OPCODE);
    raw_command({4'hF, 4'h0, 8'h01, 8'hCF, 8'h01}, 3, 3, ERR_OPCODE);

    // Packet commands on idle channels and with bad framing
    for (int c = 0; c < channels; c++) begin
      packet_end(c, 0, 3, ERR_EPOCH);
      release_packet(c, c + 1, ERR_EPOCH);
    end
    packet_end(channels, 1, 3, ERR_CHANNEL);
    release_packet(channels + 1, 1, ERR_CHANNEL);
    raw_command(header(OP_PACKET_END, 0, 8'hD1, 2), 2, 2, ERR_LENGTH);
    raw_command(header(OP_PACKET_END, 0, 8'hD2, 1), 0, 0, ERR_LENGTH);
    raw_command(header(OP_RELEASE, 1, 8'hD3, 0), 1, 1, ERR_LENGTH);
    raw_command(header(OP_RELEASE, 1, 8'hD4, 1), 2, 2, ERR_LENGTH);
    read_channel_state();
    wait_all_responses(20000);

    // Responses stay in command order through a stalled event stream
    seen = responses_seen;
    evt_ready_percent = 0;
    for (int i = 0; i < 6; i++) begin
      read_registers(REG_CHANNEL_ENABLE + i, 3);
      raw_command({4'h9, 4'h0, 8'h00, 8'(8'hE0 + i), 8'h00}, 0, 0, ERR_OPCODE);
    end
    cycles(1500);
    if (responses_seen != seen || expected_responses.size() != 12) begin
      fail($sformatf("%0d responses left while the event stream was held off", responses_seen - seen));
    end
    evt_ready_percent = 35;
    cmd_valid_percent = 40;
    wait_all_responses(20000);
    evt_ready_percent = 100;
    cmd_valid_percent = 100;

    // A core reset between a WRITE header and its data: the data word is
    // discarded, and every register is back at its reset value
    ups[0] = lane_up_events[0];
    ups[1] = lane_up_events[1];
    values[0] = 32'h0000_0011;
    values[1] = 32'h0000_0022;
    command_sequence++;
    push_word(header(OP_WRITE, REG_IFO_RANGE, 8'hF1, 2), 1'b1, 1'b0, 1'b1);
    push_word(values[0], 1'b0, 1'b0, 1'b0);
    push_word(values[1], 1'b0, 1'b1, 1'b0);
    for (int i = 0; i < 4000 && !command_hold; i++) begin
      @(posedge core_clk);
    end
    if (!command_hold) begin
      fail("WRITE header never accepted before the core reset");
    end
    pulse_core_reset_cycles(300);
    read_registers(REG_ID, 8);
    read_registers(REG_LANE_STATUS, 2, 32'h00FF_FFFF, 32'h0000_0000);
    wait_all_responses(8000);
    cycles(4 * INSTANT_CYCLES);
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_up_events[lane] != ups[lane] + 1) begin
        fail($sformatf("lane %0d reported up %0d times after the core reset, expected once", lane,
                       lane_up_events[lane] - ups[lane]));
      end
    end
    cmd_valid_percent = valid_percent;
    evt_ready_percent = ready_percent;
  endtask

  // DROPPED WORDS
  // A core reset long enough for each lane to send 600 words, more than 512,
  // while the count of dropped words must still saturate at 255.
  task automatic run_dropped_count();
    int hold;
    wait_instant(20);
    hold = (DROPPED_WORDS + channels - 1) / channels;
    pulse_core_reset_cycles(hold * INSTANT_CYCLES);
    read_registers(REG_ID, 1);
    cycles(4 * INSTANT_CYCLES);
    expect_lane_status(32'hFF00_FFFF, 32'hFF00_0000);
    note($sformatf("core reset of %0d instants, LANE_STATUS %h", hold, last_read[0]));
  endtask

  // LANE ERRORS
  // They run in the idle part behind the framing case.
  task automatic run_lane_errors();
    int downs [2];
    int ups [2];

    wait_instant(case_start[1] + 20);
    cycles(10 * INSTANT_CYCLES);
    expect_lane_status(32'hFFFF_FFFF, 32'h0000_0000);

    // Framing errors counted per pair
    for (int i = 0; i < 3; i++) begin
      inject_pair(0, 1'b1, 1'b0);
    end
    inject_late_word(1, 32'h1000_0000);
    inject_pair(1, 1'b0, 1'b1);
    wait_injection();
    expect_lane_status(32'hFFFF_FFFF, 32'h0000_0303);

    // Tag errors of both lanes add up
    inject_word(0, 32'hF123_4567);
    inject_word(0, 32'h4000_0000);
    inject_word(1, 32'h7ABC_DEF0);
    wait_injection();
    expect_lane_status(32'hFFFF_FFFF, 32'h0003_0303);

    // A write of any value clears all four counts
    write_register(REG_LANE_STATUS, 32'h0000_0000);
    expect_lane_status(32'hFFFF_FFFF, 32'h0000_0000);

    // Counts saturate
    for (int i = 0; i < 300; i++) begin
      inject_pair(0, 1'b1, 1'b0);
      inject_word(1, 32'hE000_0000);
    end
    wait_injection();
    expect_lane_status(32'hFFFF_FFFF, 32'h00FF_00FF);
    write_register(REG_LANE_STATUS, 32'hFFFF_FFFF);
    expect_lane_status(32'hFFFF_FFFF, 32'h0000_0000);

    // A round with two tags swapped is lost and counted
    swap_round[1] = stimulus_instant() + 4;
    cycles(10 * INSTANT_CYCLES);
    read_registers(REG_LANE_STATUS, 1, 32'hFF00_FFFF, 32'h0000_0000);
    wait_all_responses(4000);
    if (last_read[0][23:16] == 0) begin
      fail("a round with tags out of order counted no tag error");
    end
    write_register(REG_LANE_STATUS, 32'h0000_0000);
    wait_all_responses(4000);

    // Words that arrive during a long core reset are dropped and counted
    // once the core is back
    ups[0] = lane_up_events[0];
    ups[1] = lane_up_events[1];
    pulse_core_reset_cycles(48 * INSTANT_CYCLES);
    read_registers(REG_ID, 1);
    cycles(4 * INSTANT_CYCLES);
    expect_lane_status(32'hFF00_FFFF, 32'hFF00_0000);
    write_register(REG_LANE_STATUS, 32'h0000_0000);
    wait_all_responses(4000);
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_up_events[lane] != ups[lane] + 1) begin
        fail($sformatf("lane %0d reported up %0d times after the core reset, expected once", lane,
                       lane_up_events[lane] - ups[lane]));
      end
    end

    // Lane resets in the middle of a word and between rounds each give one
    // down and one up event, and no channel is open to abort
    for (int k = 0; k < 2; k++) begin
      downs[k] = lane_down_events[k];
      ups[k] = lane_up_events[k];
      allow_resume_loss();
    end
    reset_after_byte[0] = 1;
    reset_half_cycles[0] = 7;
    cycles(20 * INSTANT_CYCLES);
    reset_after_byte[1] = 3;
    reset_half_cycles[1] = 40;
    cycles(20 * INSTANT_CYCLES);
    for (int k = 0; k < 2; k++) begin
      if (resets_applied[k] != 1) begin
        fail($sformatf("lane %0d reset was not applied", k));
      end
      if (lane_down_events[k] != downs[k] + 1 || lane_up_events[k] != ups[k] + 1) begin
        fail($sformatf("lane %0d reported down %0d and up %0d times for one reset", k,
                       lane_down_events[k] - downs[k], lane_up_events[k] - ups[k]));
      end
    end

    // A lane reset drops no word, so the count cleared before stays clear
    read_registers(REG_LANE_STATUS, 1, 32'hFF00_0000, 32'h0000_0000);
    read_channel_state();
    read_registers(REG_ID, 2);
    wait_all_responses(4000);
  endtask

  // LANE SKEW
  // In the idle part behind the lane errors, lane 1 sends its rounds 400 ns
  // late: first for 100 instants, then for one round, then for two. A step to
  // 400 ns drops lane 0's round, whose start arrives first, and lane 0's next
  // round then pairs with lane 1's late one, about 350 ns apart. The step
  // back drops lane 1's round that waits for a partner. Each step is placed
  // where the lane clocks' phases put every pairing decision of the step out
  // of the band between 350 and 400 ns, so that its losses can be counted
  // exactly. Inside the 100 instants the pairings drift into that band, so
  // only a lower bound holds for them.
  task automatic run_lane_skew();
    int step;
    int now;
    int count;
    int band;
    int events;
    logic [31:0] values [8];

    skew_planned = 1'b1;
    now = stimulus_instant() + 2;
    write_register(REG_LANE_STATUS, 32'h0000_0000);
    expect_lane_status(32'hFFFF_FFFF, 32'h0000_0000);
    expect_round_status_at(now, 0, 0, now, now, "after the clear");

    // Steady skew: one event at the first loss, later losses only count
    step = certain_skew_step(now + 2, 3);
    if (step < 0) begin
      return;
    end
    events = skew_event_time.size();
    late_first[1] = step;
    late_count[1] = STEADY_SKEW_ROUNDS;
    late_ns[1] = SKEW_DELAY_NS;
    note($sformatf("lane 1 sends rounds %0d to %0d 400 ns late", step, step + STEADY_SKEW_ROUNDS - 1));
    expect_round_status_at(step + 2, 1, 1, step + 2, step + 1, "two instants into the steady skew");
    check_skew_events(events, 0, step + 1, step + 2, "the first loss");
    wait_instant(step + STEADY_SKEW_ROUNDS + 2);
    check_skew_step(step, STEADY_SKEW_ROUNDS, 3);
    band = 0;
    for (int j = 0; j < STEADY_SKEW_ROUNDS; j++) begin
      if (round_edge_ns[0][step + j + 1] - round_edge_ns[1][step + j] > SKEW_PAIRED_NS) begin
        band++;
      end
    end
    count = band == 0 ? 2 : 255;
    expect_round_status_at(step + STEADY_SKEW_ROUNDS + 4, 2, count, step + STEADY_SKEW_ROUNDS + 4,
                           step + STEADY_SKEW_ROUNDS + 4, "after the steady skew");
    count = int'(last_read[0][7:0]);
    note($sformatf("%0d rounds lost to a steady skew of %0d instants, %0d of its pairings 350 to 400 ns apart",
                   count, STEADY_SKEW_ROUNDS, band));
    if (skew_event_time.size() != events + 1) begin
      fail($sformatf("%0d round-lost events over the steady skew, one is sent until the next clear",
                     skew_event_time.size() - events));
    end

    // Skew drops count no dropped word, and a WRITE that reaches 0x09 or
    // 0x0A is refused and clears nothing
    for (int i = 0; i < 8; i++) begin
      values[i] = 32'h0000_0000;
    end
    write_registers(REG_LANE_STATUS, 2, values);
    write_registers(REG_LANE_STATUS, 3, values);
    expect_lane_status(32'hFFFF_FFFF, 32'h0000_0000);
    now = stimulus_instant() + 2;
    expect_round_status_at(now, count, count, now, now, "after WRITE errors");

    // The clear arms the event for the next loss
    write_register(REG_LANE_STATUS, 32'h0000_0000);
    now = stimulus_instant() + 2;
    expect_round_status_at(now, 0, 0, now, now, "after the clear");
    step = certain_skew_step(now + 2, 1);
    if (step < 0) begin
      return;
    end
    events = skew_event_time.size();
    late_first[1] = step;
    late_count[1] = 1;
    note($sformatf("lane 1 sends round %0d 400 ns late", step));
    expect_round_status_at(step + 4, 2, 2, step + 4, step + 4, "after one late round");
    check_skew_step(step, 1, 1);
    check_skew_events(events, 0, step + 1, step + 2, "the first loss after the clear");

    // A clear between the two losses of a step: the first only counts, the
    // second is reported for lane 1
    step = certain_skew_step(step + 6, 2);
    if (step < 0) begin
      return;
    end
    events = skew_event_time.size();
    late_first[1] = step;
    late_count[1] = 2;
    note($sformatf("lane 1 sends rounds %0d and %0d 400 ns late", step, step + 1));
    expect_round_status_at(step + 1, 3, 3, step + 1, step, "after the first loss of two late rounds");
    write_register(REG_LANE_STATUS, 32'h0000_0000);
    wait_all_responses(4000);
    if (stimulus_instant() >= step + 3) begin
      fail("the clear between the two losses came too late");
    end
    if (skew_event_time.size() != events) begin
      fail("a round-lost event came for the first loss of two late rounds, before the clear armed it");
    end
    events = skew_event_time.size();
    expect_round_status_at(step + 5, 1, 1, step + 5, step + 5, "after the second loss of two late rounds");
    check_skew_step(step, 2, 2);
    check_skew_events(events, 1, step + 3, step + 4, "the first loss after a clear between losses");
    expect_lane_status(32'hFFFF_FFFF, 32'h0000_0000);

    // ROUND_STATUS as the last word of a longer READ. Its skew field was
    // judged by the single reads.
    read_registers(REG_CHANNEL_STATE, 2, 32'hFFFF_FFFF, channel_state_word(), 32'hFFFF_00FF, 32'h0000_0001);
    wait_all_responses(4000);
    skew_count_final = 1;
  endtask

  // First instant from which lane 1's rounds, sent 400 ns late, give certain
  // decisions at the lanes' clock edges: that round of lane 0 is dropped,
  // and lane 1's late rounds pair with lane 0's next ones for the given
  // number of instants.
  function automatic int certain_skew_step(int from, int certain);
    real lane0;
    real late;
    bit ok;
    for (int m = from; m + STEADY_SKEW_ROUNDS + 8 < instants; m++) begin
      lane0 = lane_edge_after(0, lane_time(m, 0.0));
      late = lane_edge_after(1, lane_time(m, SKEW_DELAY_NS));
      ok = late - lane0 > SKEW_DROPPED_NS;
      for (int j = 0; j < certain && ok; j++) begin
        late = lane_edge_after(1, lane_time(m + j, SKEW_DELAY_NS));
        ok = lane_edge_after(0, lane_time(m + j + 1, 0.0)) - late <= SKEW_PAIRED_NS;
      end
      if (ok) begin
        return m;
      end
    end
    fail($sformatf("no instant from %0d gives certain skew decisions before the stimulus ends", from));
    return -1;
  endfunction

  function automatic realtime lane_time(int instant, real offset_ns);
    return stream_t0 + instant * instant_ns + offset_ns;
  endfunction

  // An instant is exactly 37.5 lane 0 periods, so lane 0 starts its rounds
  // with two lags that alternate and hold for the whole run. With the larger
  // lag above about 23.5 ns no phase of lane 1 gives a certain step, and the
  // search runs to the end of the stimulus whatever its length. The runs
  // with skew steps therefore start the stream on a core edge that keeps
  // both lags within SKEW_LANE0_LAG_NS, at most 3 cycles away. Lane 1's
  // drift of 1.5 ns every two instants then gives a certain step at least
  // every 24 instants.
  task automatic wait_skew_origin();
    for (int i = 0; i < 32; i++) begin
      if (lane0_lag_ns($realtime, 0) <= SKEW_LANE0_LAG_NS && lane0_lag_ns($realtime, 1) <= SKEW_LANE0_LAG_NS) begin
        return;
      end
      @(posedge core_clk);
    end
    fail("no core edge within 32 cycles gives lane 0 lags for certain skew steps");
  endtask

  function automatic real lane0_lag_ns(realtime origin, int instant);
    real due;
    due = origin + instant * instant_ns;
    return lane_edge_after(0, due) - due;
  endfunction

  // A lane starts a round on the first rising edge whose byte is driven,
  // a quarter period earlier, no sooner than the round is due.
  function automatic real lane_edge_after(int lane, real due_ns);
    real first_drive;
    real edges;
    first_drive = LANE_PHASE_NS[lane] + 0.75 * LANE_PERIOD_NS[lane];
    edges = $ceil((due_ns - first_drive) / LANE_PERIOD_NS[lane]);
    return first_drive + edges * LANE_PERIOD_NS[lane] + 0.25 * LANE_PERIOD_NS[lane];
  endfunction

  // The edges the lanes really sent must give the decisions the count relies
  // on: both lanes paired before and after the step, lane 0's round dropped
  // at its start, the late rounds paired with lane 0's next ones where
  // certain, and lane 1's round after the step dropped.
  function automatic void check_skew_step(int step, int rounds, int certain);
    real skew;
    skew = round_edge_ns[1][step] - round_edge_ns[0][step];
    if (skew <= SKEW_DROPPED_NS) begin
      fail($sformatf("lane 1's late round %0d started only %.1f ns after lane 0's", step, skew));
    end
    for (int j = 0; j < certain; j++) begin
      skew = round_edge_ns[0][step + j + 1] - round_edge_ns[1][step + j];
      if (skew > SKEW_PAIRED_NS) begin
        fail($sformatf("lane 0's round %0d started %.1f ns after lane 1's late round %0d", step + j + 1, skew,
                       step + j));
      end
    end
    skew = round_edge_ns[0][step + rounds + 1] - round_edge_ns[1][step + rounds];
    if (skew <= SKEW_DROPPED_NS) begin
      fail($sformatf("lane 0's round %0d started only %.1f ns after lane 1's round %0d", step + rounds + 1, skew,
                     step + rounds));
    end
    for (int r = step - 1; r <= step + rounds + 1; r += rounds + 2) begin
      skew = round_edge_ns[1][r] - round_edge_ns[0][r];
      if (skew > SKEW_PAIRED_NS || skew < -SKEW_PAIRED_NS) begin
        fail($sformatf("round %0d of the two lanes started %.1f ns apart", r, skew));
      end
    end
  endfunction

  // Exactly one round-lost event since the given one, for the lane whose
  // round was dropped, between the first edge of that lane's next round
  // and the start of the instant after it, where the loss is counted.
  function automatic void check_skew_events(int seen, int lane, int counted, int next_instant, string where);
    realtime earliest;
    realtime latest;
    earliest = round_edge_ns[lane][counted];
    latest = lane_time(next_instant, 0.0);
    if (skew_event_time.size() != seen + 1) begin
      fail($sformatf("%0d round-lost events for %s, expected one", skew_event_time.size() - seen, where));
    end else if (skew_event_lane[seen] != lane) begin
      fail($sformatf("round-lost event for %s names lane %0d, lane %0d's round was dropped", where,
                     skew_event_lane[seen], lane));
    end else if (skew_event_time[seen] < earliest || skew_event_time[seen] >= latest) begin
      fail($sformatf("round-lost event for %s at %.1f ns, expected from %.1f to %.1f ns", where,
                     skew_event_time[seen], earliest, latest));
    end
  endfunction

  // EVENT STALL AND PACKET ENDS
  // The symbol limit of 2 serves channel 3, RELEASE in the LTF channel 1
  // and a stale PACKET_END first channel 2, as the run's policies set.
  task automatic run_event_stall();
    int r;
    int ready_percent;

    // Above four channels the offset, large offset and drift packets ride
    // along, with the window 8 instants into the cyclic prefix
    if (channels != 4) begin
      write_register(REG_WINDOW_ADVANCE, 32'h0000_0008);
      read_registers(REG_WINDOW_ADVANCE, 1);
    end
    write_register(REG_SYMBOL_LIMIT, 32'h0000_0002);
    read_registers(REG_SYMBOL_LIMIT, 1);
    wait_all_responses(4000);

    // The MAC holds the event stream while every channel is detected, so
    // the flags wait and no event is lost
    ready_percent = evt_ready_percent;
    evt_ready_percent = 0;
    read_registers(REG_ID, 1);
    wait_instant(300);
    if (rec_count != 0) begin
      fail("an event was accepted while evt_ready was low");
    end
    evt_ready_percent = ready_percent;
    wait_all_responses(8000);
    cycles(400);
    if (rec_count != pkt_count) begin
      fail($sformatf("%0d detections after the stall, the case has %0d packets", rec_count, pkt_count));
    end

    // A PACKET_END whose count is not above the symbols issued ends the
    // packet at once, and ENDED gives the count issued
    r = rec_of[0][chan_epoch[0]];
    while (rec_delivered[r] == 0 && stimulus_instant() < instants) begin
      cycles(INSTANT_CYCLES);
    end
    rec_expected_symbols[r] = -1;
    packet_end(0, chan_epoch[0], 1, 0);
    wait_all_responses(4000);
    cycles(20 * INSTANT_CYCLES);
    if (chan_state[0] != STATE_ENDED) begin
      fail("channel 0 did not end on a PACKET_END below its issued count");
    end

    // Commands for an ended packet's epoch are acknowledged and change
    // nothing; any other epoch is an error
    packet_end(0, chan_epoch[0], 3, 0);
    release_packet(0, chan_epoch[0], 0);
    packet_end(0, (chan_epoch[0] + 7) % 8, 3, ERR_EPOCH);
    release_packet(0, (chan_epoch[0] + 1) % 8, ERR_EPOCH);
    wait_all_responses(4000);
  endtask

  // Every epoch that ended or was aborted before sending a symbol sends no
  // FEC packet at all.
  function automatic void stream_checks();
    string marker;
    for (int r = 0; r < rec_count; r++) begin
      if (!rec_terminated[r] && rec_delivered[r] == 0 && (rec_fec_end[r] >= 0 || rec_fec_abort[r] >= 0)) begin
        marker = rec_fec_end[r] >= 0 ? "END" : "ABORT";
        fail($sformatf("channel %0d epoch %0d sent no symbol but an FEC %s with index %0d", rec_channel[r], rec_epoch[r],
                       marker, rec_fec_end[r] >= 0 ? rec_fec_end[r] : rec_fec_abort[r]));
      end
    end
  endfunction

  // FEC STALL
  // The decoder stops for 600 instants once the first symbols are out. The
  // rings hold 256 instants, so windows are lost and their streams aborted.
  // After 500 idle instants the workload plays twice more, first with
  // channel 0 quiet, so that channel 1 alone uses ring 0, then with the
  // channels of each ring swapped. Every packet of both must be received in
  // full with no abort.
  task automatic run_fec_stall();
    int aborted;
    wait_instant(FEC_STALL_FROM);
    fec_ready_percent = 0;
    wait_instant(FEC_STALL_FROM + fec_stall_instants());
    fec_ready_percent = 100;
    wait_instant(FEC_STALL_FROM + fec_stall_instants() + FEC_STALL_CHECK);
    aborted = 0;
    for (int r = 0; r < rec_count; r++) begin
      if (rec_abort_event[r] == EVT_LANE_ABORT) begin
        aborted++;
      end
      if (chan_state[rec_channel[r]] == STATE_OPEN) begin
        fail($sformatf("channel %0d is still open after the FEC stall", rec_channel[r]));
      end
    end
    if (aborted == 0) begin
      fail("no stream was aborted after a 600-instant FEC stall");
    end
    note($sformatf("%0d streams aborted by the FEC stall", aborted));
    lane_abort_allowed = 1'b0;
    read_channel_state();
    wait_all_responses(4000);
  endtask

  // EXACT SOFT SYMBOLS AND INTEGER OFFSETS
  // The ifo_range case has three groups of packets at integer offsets of
  // -8, 0 and +8 tones. IFO_RANGE is written before each group: the reset
  // value, 3 (under 8, so the true offset is out of reach) and 15. The
  // soft_exact run plays the first two groups; ifo_range_full plays all
  // three, and fails on the RTL because the four searches over 15 take
  // longer than the 128 instants to the last channel's LTF2.
  // Above four channels the soft_exact case holds the model's two packets
  // and a group at IFO_RANGE 3 side by side, and the ifo_range case the
  // group at 15. The group at the reset value is the one_instant run.
  task automatic run_soft_exact(int groups);
    int ranges [3] = '{8, 3, 15};
    if (channels != 4) begin
      ranges = '{3, 15, 15};
      groups--;
    end
    for (int group = 0; group < groups; group++) begin
      wait_instant(channels == 4 ? case_start[1] + group * IFO_GROUP_SPACING + 4 : case_start[group] + 4);
      write_register(REG_IFO_RANGE, 32'(ranges[group]));
      read_registers(REG_IFO_RANGE, 1);
      wait_all_responses(4000);
    end
  endtask

  // ONE INSTANT
  // Every channel's preamble starts in the same instant, at the reset
  // IFO_RANGE of 8, and each carries an integer offset of 8 tones. The
  // scoreboard allows no LANE_ABORT, and an ABORT marker with no abort event
  // fails, so every channel must deliver its symbols, and each soft symbol
  // must equal the chained unit models'. No register reads back the offset
  // found, so the soft symbols show it: with the offset missed the channel
  // decodes at 0 and half its decisions are wrong.
  task automatic run_one_instant();
    read_registers(REG_IFO_RANGE, 1);
    wait_all_responses(4000);
  endtask

  // END BEHIND A QUEUED SYMBOL
  // The capture_edge case ends with a one-symbol packet 8 instants behind
  // the end of another. The decoder is held off from the SYMBOL header of
  // the other's last symbol, so that the last packet's symbol waits in the
  // estimator's queue while its END comes due, and that END must still
  // follow the symbol. The hold must outlast the END's three ticks after
  // the last sample, and the packet must have ended during it.
  task automatic run_end_hold();
    int front;
    int queued;
    int r;
    front = -1;
    queued = -1;
    for (int p = 0; p < pkt_count; p++) begin
      if (pkt_expect[p] == EXPECT_NONE || pkt_symbols[p] == 0) begin
        continue;
      end
      if (queued < 0 || packet_end_instant(p) > packet_end_instant(queued)) begin
        front = queued;
        queued = p;
      end else if (front < 0 || packet_end_instant(p) > packet_end_instant(front)) begin
        front = p;
      end
    end
    if (front < 0 || pkt_symbols[queued] != 1 || packet_end_instant(queued) - packet_end_instant(front) != 8) begin
      fail("the case does not end with a one-symbol packet 8 instants behind another");
      return;
    end
    fec_hold_index = pkt_symbols[front] - 1;
    fec_hold_channel = pkt_channel[front];
    while (fec_hold_cycle == 0) begin
      if (stimulus_instant() > packet_end_instant(front) + 2 * SYMBOL_INSTANTS) begin
        fail($sformatf("channel %0d's last symbol did not come out within %0d instants of its packet's end",
                       pkt_channel[front], 2 * SYMBOL_INSTANTS));
        return;
      end
      @(posedge core_clk);
    end
    cycles(END_HOLD_INSTANTS * INSTANT_CYCLES);
    r = pkt_record[queued];
    if (stimulus_instant() < packet_end_instant(queued) + END_AGE_INSTANTS) begin
      fail($sformatf("the decoder resumed %0d instants after channel %0d's last sample, %0d are needed",
                     stimulus_instant() - packet_end_instant(queued), pkt_channel[queued], END_AGE_INSTANTS));
    end else if (r < 0 || rec_ended[r] < 0 || rec_delivered[r] != 0) begin
      fail($sformatf("channel %0d's packet had not ended with its symbol still to send when the decoder resumed",
                     pkt_channel[queued]));
    end
    note($sformatf("decoder held off for %0d instants behind channel %0d, up to %0d after channel %0d's last sample",
                   END_HOLD_INSTANTS, pkt_channel[front], stimulus_instant() - packet_end_instant(queued),
                   pkt_channel[queued]));
    fec_ready_percent = 100;
  endtask

  // The lanes must have flagged every channel in one instant, which the
  // start fields show, so that all lanes offered their flags in the same
  // cycles. Each channel has exactly one stream.
  function automatic void check_one_instant();
    if (rec_count != channels) begin
      fail($sformatf("%0d streams for %0d preambles in one instant", rec_count, channels));
    end
    for (int r = 1; r < rec_count; r++) begin
      if (rec_start[r] != rec_start[0]) begin
        fail($sformatf("channel %0d was flagged with start %0d, channel %0d with %0d: the lanes did not flag in one instant",
                       rec_channel[r], rec_start[r], rec_channel[0], rec_start[0]));
      end
    end
    for (int r = 0; r < rec_count; r++) begin
      if (rec_packet[r] >= 0 && rec_delivered[r] != pkt_symbols[rec_packet[r]]) begin
        fail($sformatf("channel %0d delivered %0d of %0d symbols", rec_channel[r], rec_delivered[r],
                       pkt_symbols[rec_packet[r]]));
      end
    end
    if (worst_symbol_cycles > SYMBOL_CYCLES) begin
      fail($sformatf("a symbol took %0d cycles from its last sample to its last beat, the limit is %0d",
                     worst_symbol_cycles, SYMBOL_CYCLES));
    end
  endfunction

  // CLEAN STRONG PACKETS
  // The odd channels' packets lie 8 tones off, out of reach at IFO_RANGE 6,
  // and their truth marks every symbol with the model's own wrong signs, so
  // the scoreboard passes over them. Every other symbol must be judged, with
  // no sign wrong.
  localparam int CLEAN_IFO_RANGE = 6;

  task automatic run_clean_strong();
    wait_instant(4);
    write_register(REG_IFO_RANGE, 32'(CLEAN_IFO_RANGE));
    read_registers(REG_IFO_RANGE, 1);
    wait_all_responses(4000);
  endtask

  function automatic void check_clean_strong();
    int judged;
    int skipped;
    judged = 0;
    skipped = 0;
    for (int p = 0; p < pkt_count; p++) begin
      for (int s = 0; s < pkt_symbols[p]; s++) begin
        if (truth[pkt_bits[p] + s * SYMBOL_WORDS + 6] == 0) begin
          judged++;
        end else begin
          skipped++;
        end
      end
    end
    if (judged == 0 || symbols_compared != judged || symbols_skipped != skipped || bit_errors_total != 0) begin
      fail($sformatf("%0d of %0d symbols judged, %0d of %0d passed over, %0d signs wrong", symbols_compared, judged,
                     symbols_skipped, skipped, bit_errors_total));
    end
  endfunction

  // LOW-LEVEL PACKETS
  // Every data symbol of every packet must be judged, each against the
  // scoreboard's bound of one wrong sign above 15 dB SINR.
  function automatic void check_low_level();
    int sent;
    sent = 0;
    for (int p = 0; p < pkt_count; p++) begin
      sent += pkt_symbols[p];
      if (pkt_record[p] < 0 || rec_delivered[pkt_record[p]] != pkt_symbols[p]) begin
        fail($sformatf("channel %0d delivered %0d of %0d symbols", pkt_channel[p],
                       pkt_record[p] < 0 ? 0 : rec_delivered[pkt_record[p]], pkt_symbols[p]));
      end
    end
    if (symbols_compared != sent) begin
      fail($sformatf("%0d of %0d data symbols judged", symbols_compared, sent));
    end
  endfunction

  task automatic soft_mismatch(logic [63:0] head, int beat, logic [63:0] expected, logic [63:0] got);
    fail($sformatf("soft symbol of channel %0d epoch %0d symbol %0d, beat %0d: expected %h, got %h",
                   head[59:56], head[55:53], head[52:42], beat, expected, got));
    finish_run("");
  endtask

  int soft_beat = 0;
  int soft_entry = -1;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      soft_beat = 0;
    end else if (soft_check && fec_valid && fec_ready) begin
      if (soft_beat == 0) begin
        soft_entry = -1;
        if (fec_data[63:60] == 4'(FEC_SYMBOL)) begin
          soft_entry = soft_entry_of(fec_data);
          if (soft_entry < 0) begin
            soft_mismatch(fec_data, 0, '0, fec_data);
          end else if ((soft_expected[soft_entry * SOFT_ENTRY_WORDS] ^ fec_data) & ~(64'h7 << 53)) begin
            soft_mismatch(fec_data, 0, soft_expected[soft_entry * SOFT_ENTRY_WORDS], fec_data);
          end
        end
      end else if (soft_entry >= 0) begin
        if (soft_expected[soft_entry * SOFT_ENTRY_WORDS + soft_beat] != fec_data) begin
          soft_mismatch(soft_expected[soft_entry * SOFT_ENTRY_WORDS], soft_beat,
                        soft_expected[soft_entry * SOFT_ENTRY_WORDS + soft_beat], fec_data);
        end else if (soft_beat == SYMBOL_BEATS) begin
          soft_matched++;
        end
      end
      soft_beat = fec_last ? 0 : soft_beat + 1;
    end
  end

endmodule
