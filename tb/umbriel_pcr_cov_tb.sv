`timescale 1ns/1ps
// Testbench of command, lane-fault, stall and exact soft-symbol cases from the interface specification.
module umbriel_pcr_cov_tb;

  import umbriel_tb_pkg::*;
  import umbriel_cov_pkg::*;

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

  // FRONT ENDS, MAC AND FEC DECODER
  umbriel_cov_lane #(.LANE(0), .PERIOD_NS(20.0), .PHASE_NS(5.1)) lane0 (
    .clk   (fe0_clk),
    .rst_n (fe0_rst_n),
    .frame (fe0_frame),
    .data  (fe0_data)
  );

  umbriel_cov_lane #(.LANE(1), .PERIOD_NS(20.03), .PHASE_NS(13.9)) lane1 (
    .clk   (fe1_clk),
    .rst_n (fe1_rst_n),
    .frame (fe1_frame),
    .data  (fe1_data)
  );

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

  // CLOCKS
  real    period_ns = 7.8125;
  longint watchdog_cycles = 64'd3_000_000;
  string  test_name;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    instant_ns = INSTANT_CYCLES * period_ns;
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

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

  function automatic void finish_run(string reason);
    if (reason != "") begin
      fail(reason);
    end
    $display("SUMMARY test %s: %0d streams, %0d responses, %0d symbols compared, %0d failures", test_name,
             rec_count, responses_seen, symbols_compared, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s", test_name, first_failure);
    end
    $finish;
  endfunction

  // The MAC keeps offering the rest of a packet cut by the reset, or else a
  // one-word packet, so the parser has its packet to discard on the pins in
  // the first cycle after the release.
  task automatic pulse_core_reset(int hold_cycles);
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
  endtask

  // A lane status read with the fields that the caller names.
  task automatic expect_lane_status(logic [31:0] mask, logic [31:0] value);
    read_registers(REG_LANE_STATUS, 1, mask, value);
    wait_responses(4000);
  endtask

  // STIMULUS
  task automatic load_idle(int length);
    clear_case();
    instants = length;
    parts = 1;
    pkt_count = 0;
    load_samples("tests/cases/idle/samples.hex", 0);
  endtask

  task automatic load_workload(int idle_after);
    clear_case();
    load_truth("tests/cases/tb_workload/truth.hex");
    if (failures > 0) begin
      return;
    end
    load_samples("tests/cases/workload/samples.hex", 0);
    if (idle_after > 0) begin
      parts = 2;
      part_start[1] = instants;
      instants += idle_after;
      load_samples("tests/cases/idle/samples.hex", 1);
    end
  endtask

  // SOFT SYMBOLS
  // The soft_exact run compares every SYMBOL packet on the FEC link, header
  // and beats, with what the chained unit models give for its case, and
  // stops at the first difference.
  localparam int SOFT_MAX_SYMBOLS = 16;
  localparam int SOFT_ENTRY_WORDS = SYMBOL_BEATS + 1;

  logic [63:0] soft_expected [1 + SOFT_MAX_SYMBOLS * SOFT_ENTRY_WORDS];
  bit          soft_check = 1'b0;
  int          soft_count = 0;
  int          soft_matched = 0;
  int          soft_beat = 0;
  int          soft_entry = -1;

  task automatic load_soft_case(string folder);
    clear_case();
    load_truth({folder, "/truth.hex"});
    if (failures > 0) begin
      return;
    end
    load_samples({folder, "/samples.hex"}, 0);
    for (int i = 0; i < $size(soft_expected); i++) begin
      soft_expected[i] = '1;
    end
    $readmemh({folder, "/symbols.hex"}, soft_expected);
    soft_count = int'(soft_expected[0]);
    if (soft_expected[0] === '1 || soft_count <= 0 || soft_count > SOFT_MAX_SYMBOLS) begin
      fail($sformatf("%s/symbols.hex is missing or gives %0d symbols", folder, soft_count));
      return;
    end
    for (int s = 0; s < soft_count; s++) begin
      if (soft_expected[1 + s * SOFT_ENTRY_WORDS][63:60] != 4'(FEC_SYMBOL)
          || soft_expected[(s + 1) * SOFT_ENTRY_WORDS] === '1) begin
        fail($sformatf("%s/symbols.hex: entry %0d is not a whole SYMBOL packet", folder, s));
        return;
      end
    end
    soft_check = 1'b1;
  endtask

  function automatic void soft_mismatch(logic [63:0] head, int beat, logic [63:0] expected, logic [63:0] got);
    fail($sformatf("soft symbol of channel %0d epoch %0d symbol %0d, beat %0d: expected %h, got %h",
                   head[59:56], head[55:53], head[52:42], beat, expected, got));
    finish_run("");
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      soft_beat = 0;
    end else if (soft_check && fec_valid && fec_ready) begin
      if (soft_beat == 0) begin
        soft_entry = -1;
        if (fec_data[63:60] == 4'(FEC_SYMBOL)) begin
          for (int s = 0; s < soft_count; s++) begin
            if (soft_expected[1 + s * SOFT_ENTRY_WORDS][63:42] == fec_data[63:42]) begin
              soft_entry = s;
            end
          end
          if (soft_entry < 0) begin
            soft_mismatch(fec_data, 0, '0, fec_data);
          end else if (soft_expected[1 + soft_entry * SOFT_ENTRY_WORDS] != fec_data) begin
            soft_mismatch(fec_data, 0, soft_expected[1 + soft_entry * SOFT_ENTRY_WORDS], fec_data);
          end
        end
      end else if (soft_entry >= 0) begin
        if (soft_expected[1 + soft_entry * SOFT_ENTRY_WORDS + soft_beat] != fec_data) begin
          soft_mismatch(soft_expected[1 + soft_entry * SOFT_ENTRY_WORDS], soft_beat,
                        soft_expected[1 + soft_entry * SOFT_ENTRY_WORDS + soft_beat], fec_data);
        end else if (soft_beat == SYMBOL_BEATS) begin
          soft_matched++;
        end
      end
      soft_beat = fec_last ? 0 : soft_beat + 1;
    end
  end

  // MAIN SEQUENCE
  initial begin
    core_rst_n = 1'b0;
    lane_hold[0] = 1'b1;
    lane_hold[1] = 1'b1;
    reset_register_model();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "commands";
    end
    case (test_name)
      "commands":    load_idle(300);
      "lane_errors": load_idle(1000);
      "event_stall": load_workload(0);
      "fec_stall":   load_workload(1000);
      "lane_skew":   load_workload(0);
      "soft_exact":  load_soft_case("tests/cases/cov/soft_exact");
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures > 0) begin
      finish_run("");
    end
    plan_expectations();
    drain_instants = 250;
    watchdog_cycles = longint'(instants + drain_instants + 600) * INSTANT_CYCLES + 200_000;

    cycles(20);
    lane_hold[0] = 1'b0;
    lane_hold[1] = 1'b0;
    cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    sync_command();
    read_registers(REG_ID, 8);
    wait_responses(4000);
    cycles(2 * INSTANT_CYCLES);
    if (lane_up_events[0] != 1 || lane_up_events[1] != 1) begin
      fail($sformatf("lanes reported up %0d and %0d times after power-up, expected once each", lane_up_events[0],
                     lane_up_events[1]));
    end

    stream_t0 = $realtime;
    stream_cycle0 = core_cycle;
    stream_started = 1'b1;
    case (test_name)
      "commands":    run_commands();
      "lane_errors": run_lane_errors();
      "event_stall": run_event_stall();
      "fec_stall":   run_fec_stall();
      "lane_skew":   run_lane_skew();
      default: ;
    endcase

    while (rounds_sent[0] < instants || rounds_sent[1] < instants) begin
      cycles(INSTANT_CYCLES);
    end
    cycles(drain_instants * INSTANT_CYCLES);
    read_channel_state();
    wait_responses(8000);
    final_checks();
    stream_checks();
    if (soft_check && soft_matched != soft_count) begin
      fail($sformatf("%0d of %0d expected soft symbols arrived and matched", soft_matched, soft_count));
    end
    finish_run("");
  end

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

  // COMMANDS
  task automatic run_commands();
    logic [31:0] values [8];
    int ups [2];
    int seen;

    // Reads: length and address errors, then the whole map
    read_registers(REG_ID, 0);
    read_registers(REG_ID, 9);
    read_registers(REG_CHANNEL_STATE, 2);
    read_registers(8'h0A, 1);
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
    for (int c = 0; c < CHANNELS; c++) begin
      packet_end(c, 0, 3, ERR_EPOCH);
      release_packet(c, c + 1, ERR_EPOCH);
    end
    packet_end(CHANNELS, 1, 3, ERR_CHANNEL);
    release_packet(CHANNELS + 1, 1, ERR_CHANNEL);
    raw_command(header(OP_PACKET_END, 0, 8'hD1, 2), 2, 2, ERR_LENGTH);
    raw_command(header(OP_PACKET_END, 0, 8'hD2, 1), 0, 0, ERR_LENGTH);
    raw_command(header(OP_RELEASE, 1, 8'hD3, 0), 1, 1, ERR_LENGTH);
    raw_command(header(OP_RELEASE, 1, 8'hD4, 1), 2, 2, ERR_LENGTH);
    read_channel_state();
    wait_responses(20000);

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
    wait_responses(20000);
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
    pulse_core_reset(300);
    read_registers(REG_ID, 8);
    read_registers(REG_LANE_STATUS, 2, 32'h00FF_FFFF, 32'h0000_0000);
    wait_responses(8000);
    cycles(4 * INSTANT_CYCLES);
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_up_events[lane] != ups[lane] + 1) begin
        fail($sformatf("lane %0d reported up %0d times after the core reset, expected once", lane,
                       lane_up_events[lane] - ups[lane]));
      end
    end
  endtask

  // LANE ERRORS
  task automatic run_lane_errors();
    int downs [2];
    int ups [2];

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
    wait_responses(4000);
    if (last_read[0][23:16] == 0) begin
      fail("a round with tags out of order counted no tag error");
    end
    write_register(REG_LANE_STATUS, 32'h0000_0000);
    wait_responses(4000);

    // Words that arrive during a long core reset are dropped and counted
    // once the core is back
    ups[0] = lane_up_events[0];
    ups[1] = lane_up_events[1];
    pulse_core_reset(48 * INSTANT_CYCLES);
    read_registers(REG_ID, 1);
    cycles(4 * INSTANT_CYCLES);
    expect_lane_status(32'hFF00_FFFF, 32'hFF00_0000);
    write_register(REG_LANE_STATUS, 32'h0000_0000);
    wait_responses(4000);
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
    wait_responses(4000);
  endtask

  // EVENT STALL AND PACKET ENDS
  task automatic run_event_stall();
    int r;

    // Symbol limit of 2 for channel 3, RELEASE in the LTF on channel 1 and
    // a stale PACKET_END first on channel 2
    write_register(REG_SYMBOL_LIMIT, 32'h0000_0002);
    read_registers(REG_SYMBOL_LIMIT, 1);
    channel_policy[1] = POLICY_RELEASE;
    channel_policy[2] = POLICY_STALE_FIRST;
    channel_policy[3] = POLICY_SYMBOL_LIMIT;
    wait_responses(4000);

    // The MAC holds the event stream while every channel is detected, so
    // the flags wait and no event is lost
    evt_ready_percent = 0;
    read_registers(REG_ID, 1);
    wait_instant(300);
    if (rec_count != 0) begin
      fail("an event was accepted while evt_ready was low");
    end
    evt_ready_percent = 100;
    wait_responses(8000);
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
    wait_responses(4000);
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
    wait_responses(4000);
  endtask

  // FEC STALL
  // The decoder stops for 600 instants once the first symbols are out. The
  // rings hold 256 instants, so windows are lost and their streams aborted.
  task automatic run_fec_stall();
    int aborted;
    lane_abort_allowed = 1'b1;
    lane_abort_reason = 3;
    evt_ready_percent = 70;
    wait_instant(1230);
    fec_ready_percent = 0;
    wait_instant(1830);
    fec_ready_percent = 100;
    cycles(200 * INSTANT_CYCLES);
    aborted = 0;
    for (int r = 0; r < rec_count; r++) begin
      if (rec_abort_event[r] == EVT_LANE_ABORT) begin
        aborted++;
      end
    end
    if (aborted == 0) begin
      fail("no stream was aborted after a 600-instant FEC stall");
    end
    note($sformatf("%0d streams aborted by the FEC stall", aborted));
  endtask

  // LANE SKEW
  // Lane 1 sends every round a third of an instant after lane 0. The lanes
  // are asynchronous, so the rounds must still pair up by tag and instant.
  task automatic run_lane_skew();
    round_delay_ns[1] = 250.0;
  endtask

endmodule
