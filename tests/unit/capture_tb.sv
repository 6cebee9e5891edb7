`timescale 1ns / 1ps

module capture_tb;

  localparam int LANES    = 6;
  localparam int CHANNELS = 2 * LANES;
  localparam realtime LANE_HALF = 10.0;
  localparam realtime CORE_HALF = 3.90625;

  logic        lane_clk = 1'b0;
  logic        lane_rst_n;
  logic        frame = 1'b0;
  logic [7:0]  data = 8'h00;
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        cap_valid;
  logic        cap_ready = 1'b0;
  logic [31:0] cap_word;
  logic        cap_lane_up;
  logic        status_clear = 1'b0;
  logic [7:0]  framing_errors;
  logic [7:0]  tag_errors;
  logic [7:0]  words_dropped;

  umbriel_capture #(.LANES(LANES)) dut (.*);

  // CLOCKS
  initial begin
    #($urandom_range(0, 19000) * 1ps);
    forever #(LANE_HALF) lane_clk = ~lane_clk;
  end

  always #(CORE_HALF) core_clk = ~core_clk;

  // POWER-UP RESET
  initial begin
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  // LANE DRIVER
  // Items alternate between the rising and the falling edge, and each is
  // driven 5 ns before its edge so that it is centred on it.
  typedef struct {
    logic       frame;
    logic [7:0] value;
  } half_t;

  half_t stream[$];
  int    next_serial = 1;
  bit    stream_active = 1'b0;

  task automatic drive_next(input bit take);
    half_t item;
    if (take && stream.size() != 0) begin
      item = stream.pop_front();
    end else begin
      item.frame = 1'b0;
      item.value = 8'($urandom);
    end
    frame = item.frame;
    data  = item.value;
  endtask

  // A word may start only on a rising edge, so the stream is taken in pairs.
  initial begin
    forever begin
      @(negedge lane_clk);
      #5;
      stream_active = stream.size() != 0;
      drive_next(stream_active);
      @(posedge lane_clk);
      #5;
      drive_next(stream_active);
    end
  end

  function automatic logic [31:0] make_word(input int serial, input logic [3:0] tag);
    return {tag, 4'($urandom), 24'(serial)};
  endfunction

  task automatic push_bytes(input logic [31:0] word, input logic [3:0] frames);
    for (int position = 0; position < 4; position++) begin
      half_t item;
      item.frame = frames[3 - position];
      item.value = word[31 - 8 * position -: 8];
      stream.push_back(item);
    end
  endtask

  task automatic push_idle(input int halves);
    for (int count = 0; count < halves; count++) begin
      half_t item;
      item.frame = 1'b0;
      item.value = 8'($urandom);
      stream.push_back(item);
    end
  endtask

  logic [31:0] sent_value [int];

  // Queues one good word, with an idle gap of whole lane cycles after it.
  task automatic push_word(input int gap_cycles = 0);
    logic [31:0] word;
    word = make_word(next_serial, 4'(next_serial % CHANNELS));
    sent_value[next_serial] = word;
    next_serial++;
    push_bytes(word, 4'b1100);
    push_idle(2 * gap_cycles);
  endtask

  // Queues one word with a chosen tag, still numbered for the monitors.
  task automatic push_tagged(input logic [3:0] tag);
    logic [31:0] word;
    word = make_word(next_serial, tag);
    sent_value[next_serial] = word;
    next_serial++;
    push_bytes(word, 4'b1100);
  endtask

  task automatic push_tags(input int tags[$]);
    foreach (tags[index]) begin
      push_tagged(4'(tags[index]));
    end
  endtask

  task automatic push_round();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      push_word(0);
    end
    push_idle(26);
  endtask

  task automatic wait_stream_empty();
    while (stream.size() != 0) begin
      @(posedge lane_clk);
    end
    repeat (8) @(posedge lane_clk);
  endtask

  // RESETS
  // The core side stops reading at once on its own reset, and within the
  // request's two synchronizer stages, the state change and the output
  // register on a lane reset.
  localparam realtime CORE_RESET_GRACE = 4 * CORE_HALF;
  localparam realtime LANE_RESET_GRACE = 8 * CORE_HALF;

  realtime reset_assert_time [$];
  realtime reset_grace [$];
  realtime lane_reset_start;
  realtime core_reset_start;

  task automatic note_reset(input realtime grace);
    reset_assert_time.push_back($realtime);
    reset_grace.push_back(grace);
  endtask

  task automatic lane_reset(input int cycles);
    lane_rst_n = 1'b0;
    note_reset(LANE_RESET_GRACE);
    repeat (cycles) @(posedge lane_clk);
    @(posedge lane_clk);
    #0.2 lane_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    note_reset(CORE_RESET_GRACE);
    repeat (cycles) @(posedge core_clk);
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
  endtask

  // WRITE-SIDE MONITOR
  // Records when each word entered the FIFO, to tell a stale word from a new
  // one.
  realtime accept_time [int];

  always @(posedge lane_clk) begin
    if (dut.u_fifo.wr_accept) begin
      accept_time[int'(dut.u_fifo.wr_data[23:0])] = $realtime;
    end
  end

  // WORDS BEFORE THE FIRST RUN
  // A word that reaches the FIFO after a lane reset and before the write side
  // first runs is lost and not counted in words_dropped (RTL 1.1).
  bit write_ran = 1'b0;
  int lost_before_run = 0;

  always @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_ran <= 1'b0;
    end else begin
      if (dut.word_valid && dut.word_tag_ok && !dut.u_fifo.wr_accept && !write_ran) begin
        lost_before_run++;
      end
      if (dut.u_fifo.wr_running) begin
        write_ran <= 1'b1;
      end
    end
  end

  // CORE-SIDE MONITOR
  int      last_serial = 0;
  int      received = 0;
  realtime receive_time [int];

  always @(posedge core_clk) begin
    if (core_rst_n && cap_valid && cap_ready) begin
      automatic int serial = int'(cap_word[23:0]);
      received++;
      check(sent_value.exists(serial) && sent_value[serial] == cap_word,
            $sformatf("word %h was never sent", cap_word));
      check(serial > last_serial, $sformatf("word %0d after word %0d", serial, last_serial));
      check(accept_time.exists(serial), $sformatf("word %0d received but never written", serial));
      foreach (reset_assert_time[index]) begin
        if ($realtime > reset_assert_time[index] + reset_grace[index] && accept_time.exists(serial)) begin
          check(accept_time[serial] > reset_assert_time[index],
                $sformatf("word %0d written before a reset and read after it", serial));
        end
      end
      receive_time[serial] = $realtime;
      last_serial = serial;
    end
  end

  // Every word written with no reset during its stay must arrive.
  task automatic check_complete(input string phase);
    int missing = 0;
    foreach (accept_time[serial]) begin
      if (!receive_time.exists(serial)) begin
        bit excused = 1'b0;
        foreach (reset_assert_time[index]) begin
          if (reset_assert_time[index] > accept_time[serial]) begin
            excused = 1'b1;
          end
        end
        if (!excused) begin
          missing++;
        end
      end
    end
    check(missing == 0, $sformatf("%s: %0d written words lost without a reset", phase, missing));
  endtask

  task automatic wait_lane_up(input string phase);
    int waited = 0;
    while (!cap_lane_up && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    check(cap_lane_up == 1'b1, $sformatf("%s: lane not up", phase));
  endtask

  task automatic drain();
    wait_stream_empty();
    repeat (100) @(posedge core_clk);
  endtask

  // READY PATTERN
  int ready_percent = 100;

  always @(posedge core_clk) begin
    cap_ready <= ($urandom_range(1, 100) <= ready_percent);
  end

  // QUIET RESET CASE
  // The FIFO is left empty with both pointers at the given value, the reset
  // is applied with no traffic, and the lane then sends as soon as it can.
  task automatic quiet_reset_case(input bit core_side, input int pointer);
    int before_received;
    int before_dropped;
    int before_lost;
    string name;

    name = $sformatf("%s reset, pointers at %0d", core_side ? "core" : "lane", pointer);

    lane_reset(3);
    wait_lane_up(name);
    for (int count = 0; count < pointer; count++) begin
      push_word(1);
    end
    drain();
    check(dut.u_fifo.write_binary == 5'(pointer) && dut.u_fifo.read_binary == 5'(pointer),
          $sformatf("%s: pointers not set up", name));

    before_received = received;
    before_lost = lost_before_run;
    if (core_side) begin
      core_reset($urandom_range(0, 6));
    end else begin
      lane_reset($urandom_range(0, 6));
    end
    before_dropped = int'(words_dropped);

    // The next word starts on the first lane edge after the release.
    push_word(0);
    push_word(0);
    repeat (400) @(posedge core_clk);
    check(received - before_received <= 2, $sformatf("%s: stale word read", name));
    // A word lost before the write side first runs is not counted (RTL 1.1)
    check(received - before_received + int'(words_dropped) - before_dropped + lost_before_run - before_lost == 2,
          $sformatf("%s: %0d read, %0d dropped and %0d lost before the write side ran, of 2 sent", name,
                    received - before_received, int'(words_dropped) - before_dropped,
                    lost_before_run - before_lost));
    check(cap_lane_up == 1'b1, $sformatf("%s: lane did not come back", name));

    before_received = received;
    push_round();
    drain();
    check(received - before_received == CHANNELS,
          $sformatf("%s: %0d of one round read", name, received - before_received));
    check_complete(name);
  endtask

  // TAG ORDER CASE
  // Every word of the sequence is written to the FIFO, whatever its order.
  task automatic order_case(input string name, input int tags[$], input int errors);
    int before_received;
    int in_range;
    status_clear = 1'b1;
    @(posedge core_clk);
    status_clear = 1'b0;
    before_received = received;
    in_range = 0;
    foreach (tags[index]) begin
      if (tags[index] < CHANNELS) begin
        in_range++;
      end
    end
    push_tags(tags);
    push_idle(26);
    drain();
    check(int'(tag_errors) == errors,
          $sformatf("tag order, %s: %0d tag errors, expected %0d", name, tag_errors, errors));
    check(received - before_received == in_range,
          $sformatf("tag order, %s: %0d words read of %0d", name, received - before_received, in_range));
  endtask

  // UNKNOWN CONTROL OUTPUTS
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && $isunknown({cap_valid, cap_lane_up, framing_errors, tag_errors, words_dropped})) begin
      check(1'b0, "control output unknown");
    end
  end

  // MAIN SEQUENCE
  initial begin
    int before_received;
    int expected_framing;
    int expected_tags;

    // Start-up, and access in the first cycle after both resets.
    ready_percent = 100;
    fork
      begin
        #($urandom_range(20, 200) * 1ns);
        @(posedge lane_clk);
        #0.2 lane_rst_n = 1'b1;
      end
      begin
        #($urandom_range(20, 200) * 1ns);
        @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
      end
    join
    check(cap_valid == 1'b0 && cap_lane_up == 1'b0, "outputs low at reset release");
    push_round();
    push_round();
    drain();
    wait_lane_up("start-up");
    // Words lost before the write side first runs are not counted (RTL 1.1)
    check(received + int'(words_dropped) + lost_before_run == 2 * CHANNELS,
          $sformatf("start-up: %0d read, %0d dropped and %0d lost before the write side ran, of %0d",
                    received, words_dropped, lost_before_run, 2 * CHANNELS));
    check_complete("start-up");

    // Random words with back-pressure, framing and tag errors.
    status_clear = 1'b1;
    @(posedge core_clk);
    status_clear = 1'b0;
    ready_percent = 60;
    before_received = received;
    expected_framing = 0;
    expected_tags = 0;
    for (int count = 0; count < 300; count++) begin
      case ($urandom_range(0, 9))
        0: begin
          push_bytes(32'h1234_5678, 4'b1000);
          expected_framing += 1;
        end
        1: begin
          push_idle(1);
          push_bytes(32'h8765_4321, 4'b1100);
          push_idle(1);
          expected_framing += 2;
        end
        2: begin
          push_bytes(make_word(0, 4'($urandom_range(CHANNELS, 15))), 4'b1100);
          expected_tags += 1;
        end
        3: begin
          push_bytes(32'hFFFF_0000, 4'b1100);
          stream = stream[0:$-2];
          push_word($urandom_range(0, 3));
          expected_framing += 1;
        end
        default: push_word($urandom_range(0, 3));
      endcase
    end
    drain();
    ready_percent = 100;
    drain();
    check(int'(framing_errors) == expected_framing,
          $sformatf("framing errors %0d, expected %0d", framing_errors, expected_framing));
    check(int'(tag_errors) == expected_tags,
          $sformatf("tag errors %0d, expected %0d", tag_errors, expected_tags));
    check(words_dropped == 8'd0, "words dropped in normal traffic");
    check_complete("random traffic");

    // A full FIFO drops and counts the words it cannot take.
    status_clear = 1'b1;
    @(posedge core_clk);
    status_clear = 1'b0;
    ready_percent = 0;
    before_received = received;
    for (int count = 0; count < 20; count++) begin
      push_word(0);
    end
    drain();
    ready_percent = 100;
    drain();
    check(received - before_received == 17 && words_dropped == 8'd3,
          $sformatf("overflow: %0d read, %0d dropped", received - before_received, words_dropped));

    status_clear = 1'b1;
    @(posedge core_clk);
    status_clear = 1'b0;
    @(posedge core_clk);
    check(framing_errors == 0 && tag_errors == 0 && words_dropped == 0, "status clear");

    // Tags out of order count once per word, against the previous in-range
    // tag, and tag 0 always starts a round. The rounds before each sequence
    // end on tag CHANNELS - 1.
    while (next_serial % CHANNELS != 0) begin
      push_word(0);
    end
    drain();
    order_case("swapped pair", '{0, 2, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11}, 3);
    order_case("repeated tag", '{0, 1, 2, 3, 4, 5, 5, 6, 7, 8, 9, 10, 11}, 1);
    order_case("missing tag", '{0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11}, 1);
    order_case("round cut short", '{0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, 0);
    order_case("round without its first tags", '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, 1);
    order_case("tag out of range in a round", '{0, 1, 2, 3, 4, 5, 14, 6, 7, 8, 9, 10, 11}, 1);
    order_case("extra word between rounds", '{4, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, 1);
    order_case("rounds in order", '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11},
               0);
    next_serial += CHANNELS - next_serial % CHANNELS;
    check_complete("tag order");

    // Resets with the FIFO empty and the pointers at 1 and at 9.
    reset_assert_time.delete();
    reset_grace.delete();
    quiet_reset_case(1'b0, 1);
    quiet_reset_case(1'b0, 9);
    quiet_reset_case(1'b1, 1);
    quiet_reset_case(1'b1, 9);

    // Core reset alone while the lane sends: words are dropped and counted.
    begin
      int sent_during;
      core_rst_n = 1'b0;
      note_reset(CORE_RESET_GRACE);
      repeat (5) @(posedge core_clk);
      sent_during = 0;
      for (int count = 0; count < 10; count++) begin
        push_word(0);
        sent_during++;
      end
      wait_stream_empty();
      @(posedge core_clk);
      #0.2 core_rst_n = 1'b1;
      wait_lane_up("core reset with traffic");
      repeat (10) @(posedge core_clk);
      check(int'(words_dropped) == sent_during,
            $sformatf("core reset: %0d dropped of %0d sent", words_dropped, sent_during));
      before_received = received;
      push_round();
      drain();
      check(received - before_received == CHANNELS, "core reset: next round read");
    end

    // Lane resets released with words on the pins. Words that arrive before
    // the write side first runs are lost and not counted. Alone, the lane
    // reset leaves a window of a few lane cycles, so eight trials shift the
    // words by a lane cycle each and at least one must lose a word. With the
    // core held in reset past the lane's release, many words are lost. A core
    // reset alone after that leaves the lane's flag set, so the words it drops
    // are counted.
    begin
      int lost_before;
      int lost_alone;
      int sent_during;

      lost_alone = 0;
      for (int trial = 0; trial < 8; trial++) begin
        status_clear = 1'b1;
        @(posedge core_clk);
        status_clear = 1'b0;
        lost_before = lost_before_run;
        lane_rst_n = 1'b0;
        note_reset(LANE_RESET_GRACE);
        push_idle(2 * trial);
        push_round();
        push_round();
        repeat (12) @(posedge lane_clk);
        #0.2 lane_rst_n = 1'b1;
        drain();
        wait_lane_up($sformatf("lane reset with words on the pins, trial %0d", trial));
        repeat (20) @(posedge core_clk);
        lost_alone += lost_before_run - lost_before;
        check(words_dropped == 8'd0 && framing_errors == 8'd0 && tag_errors == 8'd0,
              $sformatf("lane reset with words on the pins, trial %0d: counts %0d %0d %0d, expected 0 with %0d lost before the write side ran",
                        trial, framing_errors, tag_errors, words_dropped, lost_before_run - lost_before));
      end
      $display("lane reset with words on the pins: %0d words lost before the write side ran in 8 trials", lost_alone);
      check(lost_alone > 0, "lane reset with words on the pins: no trial lost a word before the write side ran");

      lost_before = lost_before_run;
      lane_rst_n = 1'b0;
      core_rst_n = 1'b0;
      note_reset(CORE_RESET_GRACE);
      push_round();
      push_round();
      push_round();
      repeat (12) @(posedge lane_clk);
      #0.2 lane_rst_n = 1'b1;
      repeat (40) @(posedge lane_clk);
      @(posedge core_clk);
      #0.2 core_rst_n = 1'b1;
      drain();
      wait_lane_up("lane and core reset with words on the pins");
      repeat (20) @(posedge core_clk);
      check(lost_before_run - lost_before >= 10 && words_dropped == 8'd0,
            $sformatf("lane and core reset with words on the pins: %0d dropped, expected 0 with %0d lost before the write side ran",
                      words_dropped, lost_before_run - lost_before));

      core_rst_n = 1'b0;
      note_reset(CORE_RESET_GRACE);
      repeat (5) @(posedge core_clk);
      lost_before = lost_before_run;
      sent_during = 0;
      for (int count = 0; count < 10; count++) begin
        push_word(0);
        sent_during++;
      end
      wait_stream_empty();
      @(posedge core_clk);
      #0.2 core_rst_n = 1'b1;
      wait_lane_up("core reset after a lane reset");
      repeat (10) @(posedge core_clk);
      check(int'(words_dropped) == sent_during && lost_before_run == lost_before,
            $sformatf("core reset after a lane reset: %0d dropped of %0d sent", words_dropped, sent_during));
      before_received = received;
      push_round();
      drain();
      check(received - before_received == CHANNELS, "core reset after a lane reset: next round read");
    end

    // Resets in mid-traffic, of either side and of both.
    ready_percent = 80;
    for (int iteration = 0; iteration < 60; iteration++) begin
      int kind;
      for (int count = 0; count < 3; count++) begin
        push_round();
      end
      status_clear = 1'b1;
      @(posedge core_clk);
      status_clear = 1'b0;
      repeat ($urandom_range(10, 600)) @(posedge core_clk);
      kind = iteration % 3;
      if (kind == 0) begin
        lane_reset($urandom_range(0, 8));
      end else if (kind == 1) begin
        core_reset($urandom_range(0, 20));
      end else begin
        fork
          lane_reset($urandom_range(0, 8));
          begin
            #($urandom_range(0, 40) * 1ns);
            core_reset($urandom_range(0, 20));
          end
        join
      end
      drain();
      wait_lane_up($sformatf("mid-traffic reset %0d", iteration));
      check(framing_errors == 0 && tag_errors == 0 && int'(words_dropped) <= 3 * CHANNELS,
            $sformatf("mid-traffic reset %0d: counts %0d %0d %0d", iteration,
                      framing_errors, tag_errors, words_dropped));
      before_received = received;
      push_round();
      drain();
      check(received - before_received == CHANNELS,
            $sformatf("mid-traffic reset %0d: %0d of one round read", iteration,
                      received - before_received));
    end
    ready_percent = 100;
    drain();
    check_complete("mid-traffic resets");

    $display("capture: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "capture testbench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "capture testbench timed out");
  end

endmodule
