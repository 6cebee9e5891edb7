`timescale 1ns / 1ps

module round_assembler_tb;

  import umbriel_pkg::*;
  import umbriel_event_pkg::*;

  localparam int LANES    = 6;
  localparam int CHANNELS = 2 * LANES;
  localparam int ROUND_BASE = 200;
  localparam int SKEW_LOSSES = 275;   // odd rounds lost in the saturation case

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                cap0_valid = 1'b0;
  logic                cap0_ready;
  logic [31:0]         cap0_word = '0;
  logic                cap0_lane_up = 1'b0;
  logic                cap1_valid = 1'b0;
  logic                cap1_ready;
  logic [31:0]         cap1_word = '0;
  logic                cap1_lane_up = 1'b0;
  logic [LANES-1:0]    wr_valid;
  logic [8:0]          wr_addr;
  logic [63:0]         wr_data;
  logic                instant_tick;
  logic [7:0]          instant_now;
  logic [5:0]          ring_fill;
  logic                round_drop;
  logic                status_clear = 1'b0;
  logic [7:0]          skew_drops;
  logic [7:0]          skew_paired;
  logic [1:0]          lane_down;
  logic                lane_event_valid;
  logic                lane_event_ready;
  event_request_t      lane_event;
  logic                stream_held;
  logic                evt_valid;
  logic                evt_ready = 1'b0;
  logic [31:0]         evt_data;
  logic                evt_last;

  umbriel_round_assembler #(.LANES(LANES)) dut (.*);

  // Lane events reach the bench through the event port, as at the block's pins
  umbriel_event_port #(.SOURCES(1)) u_events (
    .clk          (clk),
    .rst_n        (rst_n),
    .request_valid(lane_event_valid),
    .request_ready(lane_event_ready),
    .request      (lane_event),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .evt_last     (evt_last),
    .stream_held  (stream_held)
  );

  always #3.90625 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  bit event_hold = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // STIMULUS
  typedef struct {
    int          due;
    logic [31:0] word;
  } timed_word_t;

  timed_word_t lane_queue [2][$];

  function automatic logic [31:0] word_of(int round, int channel, int antenna);
    return {4'(channel), 4'(antenna), 12'(round), 4'(antenna), 8'(channel)};
  endfunction

  function automatic int round_start(int round, int skew);
    return ROUND_BASE + 96 * round + skew;
  endfunction

  // A round as the lane sends it; missing >= 0 leaves out that tag, repeat
  // >= 0 sends that tag twice.
  task automatic queue_round(int lane, int round, int skew, int missing = -1, int repeated = -1);
    int slot;

    slot = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel != missing) begin
        lane_queue[lane].push_back('{round_start(round, skew) + 5 * slot, word_of(round, channel, lane)});
        slot++;
      end
      if (channel == repeated) begin
        lane_queue[lane].push_back('{round_start(round, skew) + 5 * slot, word_of(round, channel, lane)});
        slot++;
      end
    end
  endtask

  // Drivers: a word is offered from its due cycle, and a lane that is down
  // loses its words as the FIFO would.
  always @(posedge clk) begin
    if (cap0_valid && cap0_ready) begin
      cap0_valid <= 1'b0;
    end
    if (!cap0_lane_up) begin
      cap0_valid <= 1'b0;
      while (lane_queue[0].size() != 0 && lane_queue[0][0].due <= cycle) void'(lane_queue[0].pop_front());
    end else if ((!cap0_valid || cap0_ready) && lane_queue[0].size() != 0 && lane_queue[0][0].due <= cycle) begin
      cap0_valid <= 1'b1;
      cap0_word  <= lane_queue[0].pop_front().word;
    end

    if (cap1_valid && cap1_ready) begin
      cap1_valid <= 1'b0;
    end
    if (!cap1_lane_up) begin
      cap1_valid <= 1'b0;
      while (lane_queue[1].size() != 0 && lane_queue[1][0].due <= cycle) void'(lane_queue[1].pop_front());
    end else if ((!cap1_valid || cap1_ready) && lane_queue[1].size() != 0 && lane_queue[1][0].due <= cycle) begin
      cap1_valid <= 1'b1;
      cap1_word  <= lane_queue[1].pop_front().word;
    end
  end

  // RING MODEL AND SCOREBOARD
  logic [63:0] ring [LANES][512];
  int          expected_rounds [$];
  int          expected_instant = 0;
  int          fill_model = 0;
  int          ticks = 0;
  int          drops = 0;
  int          downs [2] = '{0, 0};
  int          events [$];
  int          lane0_lead = 0;   // lane 0 round paired with lane 1 round r is r + lane0_lead

  always @(posedge clk) begin
    if (rst_n) begin
      for (int index = 0; index < LANES; index++) begin
        if (wr_valid[index]) ring[index][wr_addr] <= wr_data;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_model <= 0;
    end else begin
      int fill;

      fill = fill_model;
      if (instant_tick) begin
        int round;

        ticks++;
        fill = fill == RING_FILL_MIN ? fill : fill + 1;
        if (expected_rounds.size() == 0) begin
          $display({"FAIL ", "tick at cycle %0d with no round expected", cycle});
          errors++;
        end else begin
          round = expected_rounds.pop_front();
          if (instant_now != 8'(expected_instant)) begin
            $display({"FAIL ", "round %0d numbered %0d, expected %0d", round, instant_now, 8'(expected_instant)});
            errors++;
          end
          for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [63:0] word;

            word = ring[channel / 2][{1'(channel), instant_now}];
            if (word !== {word_of(round, channel, 1), word_of(round + lane0_lead, channel, 0)}) begin
              $display({"FAIL ", "instant %0d channel %0d holds %h, expected round %0d", instant_now, channel, word, round});
              errors++;
            end
          end
          if (ring_fill != 6'(fill)) begin
            $display({"FAIL ", "ring_fill %0d at round %0d, expected %0d", ring_fill, round, fill});
            errors++;
          end
        end
        expected_instant++;
      end
      if (round_drop) begin
        drops++;
        fill = 0;
      end
      if (!(cap0_lane_up && cap1_lane_up)) begin
        fill = 0;
      end
      fill_model <= fill;
      for (int lane = 0; lane < 2; lane++) if (lane_down[lane]) downs[lane]++;
      if (evt_valid && evt_ready) begin
        if (evt_data[31:28] != EVT_LANE_STATUS || evt_data[20:16] != 5'd0 || !evt_last) begin
          $display({"FAIL ", "lane event %h", evt_data});
          errors++;
        end
        if (evt_data[15:8] == 8'd3 && (evt_data[27:21] != 7'd0 || evt_data[7:1] != 7'd0)) begin
          $display({"FAIL ", "code 3 event with channel, epoch or field bits set: %h", evt_data});
          errors++;
        end
        events.push_back(int'(evt_data[15:8]) * 2 + int'(evt_data[0]));
      end
      evt_ready <= !event_hold && $urandom_range(0, 3) != 0;
    end
  end

  task automatic expect_range(int first, int last, int skip_a = -1, int skip_b = -1, int skip_c = -1);
    for (int round = first; round <= last; round++) begin
      if (round != skip_a && round != skip_b && round != skip_c) expected_rounds.push_back(round);
    end
  endtask

  task automatic wait_until(int when);
    while (cycle < when) @(posedge clk);
  endtask

  // Events from index first on, as field [15:8] * 2 + field [0]
  function automatic bit events_are(int first, int expected[$]);
    bit same;

    same = events.size() - first == expected.size();
    foreach (expected[index]) begin
      if (same && events[first + index] != expected[index]) same = 1'b0;
    end
    if (!same) $display("events from %0d: %p, expected %p", first, events[first:$], expected);
    return same;
  endfunction

  task automatic check(string name, bit condition);
    if (!condition) begin
      $display("FAIL %s (cycle %0d, %0d rounds still expected, first %p)", name, cycle, expected_rounds.size(),
               expected_rounds[0:2]);
      errors++;
    end else begin
      $display("ok   %s", name);
    end
  endtask

  // ROUNDS LOST TO SKEW
  // The clear is driven and the count sampled in these blocks, not in the
  // sequence, because the simulator may resume the sequence after an edge's
  // updates. Edge e is the edge at which cycle reads e here, and a change seen
  // at edge e is recorded as registered at edge e - 1. Between clears the
  // count may only step up by one.
  int         clear_edge = -1;   // edge at which status_clear is sampled high
  int         count_edges [$];
  logic [7:0] count_at [int];    // skew_drops before each edge
  logic [7:0] count_seen = '0;
  logic       clear_seen = 1'b0;

  always @(posedge clk) begin
    status_clear <= cycle + 1 == clear_edge;
  end

  always @(posedge clk) begin
    count_at[cycle] = skew_drops;
    if (!rst_n) begin
      count_seen <= '0;
      clear_seen <= 1'b0;
    end else begin
      if (skew_drops != count_seen) begin
        count_edges.push_back(cycle - 1);
        if (!clear_seen && skew_drops != count_seen + 8'd1) begin
          $display({"FAIL ", "skew count stepped from %0d to %0d at cycle %0d"}, count_seen, skew_drops, cycle);
          errors++;
        end
      end
      count_seen <= skew_drops;
      clear_seen <= status_clear;
    end
  end

  int case_first;
  int case_events;

  // STALLED LANE CHANGES
  // Expected reports after the last queued one of a lane whose last queued
  // report was last_up and which then took the given states: the other state
  // if the lane passed through it, then the present state if that differs.
  typedef int report_list_t [$];

  function automatic report_list_t fold_rule(int lane, bit last_up, bit states[$]);
    report_list_t reports;
    bit           passed;

    passed = 1'b0;
    foreach (states[index]) begin
      if (states[index] != last_up) passed = 1'b1;
    end
    if (passed) reports.push_back((last_up ? 2 : 1) * 2 + lane);
    if (passed && states[$] == last_up) reports.push_back((last_up ? 1 : 2) * 2 + lane);
    return reports;
  endfunction

  task automatic set_lane(int lane, bit up);
    if (lane == 0) begin
      cap0_lane_up <= up;
    end else begin
      cap1_lane_up <= up;
    end
  endtask

  // Both lanes up and the stream running on entry. The pin lane goes down,
  // which reaches the pins, then the other changes follow with the stream
  // stalled. Both lanes are up again on return.
  task automatic stalled_case(string name, int pin_lane, int lane, int changes, int expected[$]);
    bit           states [$];
    bit           last_up;
    report_list_t wanted;
    int           first;

    first = events.size();
    event_hold = 1'b1;
    repeat (20) @(posedge clk);
    set_lane(pin_lane, 1'b0);
    repeat (30) @(posedge clk);
    last_up = lane != pin_lane;
    for (int change = 0; change < changes; change++) begin
      states.push_back(change % 2 == 0 ? !last_up : last_up);
      set_lane(lane, states[$]);
      repeat (30) @(posedge clk);
    end
    check($sformatf("%s: no lane event taken while the stream is stalled", name), events.size() == first);
    wanted = fold_rule(lane, last_up, states);
    wanted.push_front(4 + pin_lane);
    check($sformatf("%s: stated rule gives %p", name, expected), wanted == expected);
    event_hold = 1'b0;
    repeat (40) @(posedge clk);
    check($sformatf("%s: reports after the stall", name), events_are(first, expected));
    set_lane(0, 1'b1);
    set_lane(1, 1'b1);
    repeat (60) @(posedge clk);
  endtask

  // Core reset with both lanes down and nothing queued, so that a case starts
  // from the reset values and its first round is three instants away.
  task automatic fresh_start();
    rst_n        <= 1'b0;
    cap0_lane_up <= 1'b0;
    cap1_lane_up <= 1'b0;
    repeat (5) @(posedge clk);
    lane_queue[0].delete();
    lane_queue[1].delete();
    expected_rounds.delete();
    expected_instant = 0;
    rst_n <= 1'b1;
    @(posedge clk);
    case_first  = (cycle - ROUND_BASE) / 96 + 3;
    case_events = events.size();
  endtask

  task automatic queue_tags(int lane, int round, int skew, int tags[$]);
    foreach (tags[slot]) begin
      lane_queue[lane].push_back('{round_start(round, skew) + 5 * slot, word_of(round, tags[slot], lane)});
    end
  endtask

  // Lane 1 sends 60 cycles behind lane 0. Lane 0's first round may be
  // partial; the lanes then pair one instant apart.
  task automatic late_lane1_case(string name, int first_tags[$], int losses, int expected_events[$]);
    fresh_start();
    cap0_lane_up <= 1'b1;
    cap1_lane_up <= 1'b1;
    queue_tags(0, case_first, 0, first_tags);
    queue_round(1, case_first, 60);
    for (int round = case_first + 1; round < case_first + 12; round++) begin
      queue_round(0, round, 0);
      queue_round(1, round, 60);
    end
    lane0_lead = 1;
    expect_range(case_first, case_first + 10);
    wait_until(round_start(case_first + 12, 60) + 100);
    check($sformatf("%s: lane 1 round r paired with lane 0 round r + 1", name), expected_rounds.size() == 0);
    check($sformatf("%s: %0d rounds lost to skew", name, skew_drops), skew_drops == 8'(losses));
    check($sformatf("%s: lane events", name), events_are(case_events, expected_events));
    check($sformatf("%s: arrival difference %0d, expected -36", name, signed'(skew_paired)), skew_paired == 8'hDC);
  endtask

  task automatic clear_soon();
    clear_edge = cycle + 2;
    wait_until(clear_edge + 2);
  endtask

  task automatic wait_count(logic [7:0] value, int limit);
    int deadline;

    deadline = cycle + limit;
    while (skew_drops != value && cycle < deadline) @(posedge clk);
  endtask

  // SEQUENCE
  // +lost_round_drops changes the expected count, so that the lost-round
  // check can be seen to fail
  int lost_round_drops;

  initial begin
    int drops_before;

    if (!$value$plusargs("lost_round_drops=%d", lost_round_drops)) lost_round_drops = 1;

    // Both lanes up after reset, lane 1 about two and a half words behind
    for (int round = 0; round < 40; round++) begin
      queue_round(0, round, 0);
      queue_round(1, round, 13);
    end
    expect_range(0, 39);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    cap0_lane_up <= 1'b1;
    cap1_lane_up <= 1'b1;
    wait_until(round_start(40, 0) - 20);
    check("40 rounds numbered 0 to 39 with lane 1 skewed", ticks == 40 && expected_rounds.size() == 0);
    check("no drop with clean rounds", drops == 0);
    check("no round lost to skew, arrival difference 13", skew_drops == 8'd0 && skew_paired == 8'd13);
    check("ring_fill saturated at 33", ring_fill == 6'd33);

    // Missing, repeated and lost rounds, lane 0 now behind. Both lanes lose
    // tag 0 of round 54 and tag 11 of round 56.
    for (int round = 40; round < 58; round++) begin
      int missing;

      missing = round == 54 ? 0 : round == 56 ? CHANNELS - 1 : -1;
      queue_round(0, round, 17, round == 40 ? 5 : missing);
      queue_round(1, round, 0, missing, round == 45 ? 7 : -1);
    end
    // Lane 1 loses all of round 51
    for (int index = lane_queue[1].size() - 1; index >= 0; index--) begin
      if (lane_queue[1][index].word[23:12] == 12'd51) lane_queue[1].delete(index);
    end
    expect_range(41, 53, 45, 51);
    expect_range(55, 57, 56);
    drops_before = drops;
    wait_until(round_start(58, 0));
    check("rounds 40, 45, 51, 54 and 56 dropped and the rest numbered in order", expected_rounds.size() == 0);
    check("each dropped round reported", drops - drops_before >= 5);
    // RTL 1.1: lane 1's missing round 51 leaves lane 0's whole round 51
    // facing lane 1's round 52, 79 cycles apart, so it counts as lost to skew
    check("lane 0's round 51 lost to skew, arrival difference -17",
          skew_drops == 8'd1 && skew_paired == 8'hEF);

    // Lane 0 goes down in round 60 and comes back in round 64
    for (int round = 58; round < 71; round++) begin
      queue_round(0, round, 3);
      queue_round(1, round, 9);
    end
    expect_range(58, 59);
    expect_range(65, 70);
    wait_until(round_start(60, 0) + 20);
    cap0_lane_up <= 1'b0;
    wait_until(round_start(64, 0) + 30);
    check("no instant while lane 0 is down", expected_rounds.size() == 6);
    check("ring_fill cleared while lane 0 is down", ring_fill == 6'd0);
    cap0_lane_up <= 1'b1;
    wait_until(round_start(71, 0) - 20);
    check("resume on the first complete round, count continued", expected_rounds.size() == 0);
    check("lane 0 down reported once", downs[0] == 1 && downs[1] == 0);
    check("resume in mid-round loses no round to skew, arrival difference 6",
          skew_drops == 8'd1 && skew_paired == 8'd6);

    // Core reset in round 80; numbering restarts at 0
    for (int round = 71; round < 91; round++) begin
      queue_round(0, round, 0);
      queue_round(1, round, 6);
    end
    expect_range(71, 79);
    wait_until(round_start(80, 0) + 25);
    check("rounds 71 to 79 numbered", expected_rounds.size() == 0);
    rst_n        <= 1'b0;
    cap0_lane_up <= 1'b0;
    cap1_lane_up <= 1'b0;
    repeat (5) @(posedge clk);
    check("no word taken during a core reset", !cap0_ready && !cap1_ready);
    check("core reset clears the skew count and the arrival difference", skew_drops == 8'd0 && skew_paired == 8'd0);
    rst_n <= 1'b1;
    expected_instant = 0;
    expect_range(81, 90);
    repeat (10) @(posedge clk);
    cap0_lane_up <= 1'b1;
    cap1_lane_up <= 1'b1;
    wait_until(round_start(91, 0) + 100);
    check("after a core reset rounds 81 to 90 numbered from 0", expected_rounds.size() == 0);

    // One lost round: lane 0 swaps tags 2 and 3 in round 100. The round is
    // dropped on both antennas, reported once, and ring_fill starts again.
    for (int round = 91; round < 141; round++) begin
      queue_round(0, round, 0);
      queue_round(1, round, 6);
    end
    foreach (lane_queue[0][index]) begin
      if (lane_queue[0][index].word[23:12] == 12'd100 && lane_queue[0][index].word[31:28] == 4'd2) begin
        timed_word_t swapped;
        swapped = lane_queue[0][index];
        lane_queue[0][index].word = lane_queue[0][index + 1].word;
        lane_queue[0][index + 1].word = swapped.word;
        break;
      end
    end
    expect_range(91, 140, 100);
    drops_before = drops;
    wait_until(round_start(141, 0) + 100);
    check("round 100 with swapped tags dropped and the rest numbered in order", expected_rounds.size() == 0);
    check($sformatf("one lost round reported %0d times", drops - drops_before), drops - drops_before == lost_round_drops);
    check("ring_fill saturated again 33 rounds after the lost round", ring_fill == 6'd33);
    check("tag errors lose no round to skew", skew_drops == 8'd0 && skew_paired == 8'd6);

    // Lane events: up 0, up 1, code 3 for lane 0 (RTL 1.1, round 51), down 0,
    // up 0, up 0, up 1 (field 1 up, 2 down, 3 lost to skew)
    check("lane status events in order", events_are(0, '{2, 3, 6, 4, 2, 2, 3}));

    // Lane changes while the event stream is stalled fold to the lane's
    // state: lane 1 goes down and up twice, lane 0 down, up and down again.
    // Lane 1's first down goes to the empty pin register at once, so it
    // leaves first.
    event_hold = 1'b1;
    repeat (20) @(posedge clk);
    for (int change = 0; change < 4; change++) begin
      cap1_lane_up <= change % 2 == 1;
      repeat (30) @(posedge clk);
    end
    for (int change = 0; change < 3; change++) begin
      cap0_lane_up <= change % 2 == 1;
      repeat (30) @(posedge clk);
    end
    check("no lane event while the stream is stalled", events.size() == 7);
    event_hold = 1'b0;
    repeat (40) @(posedge clk);
    cap0_lane_up <= 1'b1;
    repeat (40) @(posedge clk);
    check("stalled changes reported as down 1, down 0, up 1, then up 0", events_are(7, '{5, 4, 3, 2}));

    // Lane 1 is reset four times while the stream is stalled, each reset 0.1
    // to 1.1 us long and 300 to 1,500 cycles after the one before. Only the
    // first down reaches the pins, and the rest fold into one up.
    event_hold = 1'b1;
    repeat (20) @(posedge clk);
    begin
      int lengths [4] = '{13, 141, 64, 100};
      int spacings [4] = '{300, 1500, 700, 400};

      for (int reset = 0; reset < 4; reset++) begin
        cap1_lane_up <= 1'b0;
        repeat (lengths[reset]) @(posedge clk);
        cap1_lane_up <= 1'b1;
        repeat (spacings[reset] - lengths[reset]) @(posedge clk);
      end
    end
    check("four resets of lane 1: no lane event taken while the stream is stalled", events.size() == 11);
    event_hold = 1'b0;
    repeat (40) @(posedge clk);
    check("four resets of lane 1 while the stream is stalled: one down and one up", events_are(11, '{5, 3}));

    // Codes 3 and 5 are up and down of lane 1, 4 is down of lane 0
    stalled_case("lane 1 down at the pins, then up and down", 1, 1, 2, '{5, 3, 5});
    stalled_case("lane 1 down at the pins, then up, down, up and down", 1, 1, 4, '{5, 3, 5});
    stalled_case("lane 1 down at the pins, then up, down and up", 1, 1, 3, '{5, 3});
    stalled_case("lane 0 down at the pins, lane 1 down, up and down", 0, 1, 3, '{4, 5});
    stalled_case("lane 0 down at the pins, lane 1 down and up", 0, 1, 2, '{4, 5, 3});

    // A whole round of lane 0 lost to skew counts once and sends code 3 for
    // lane 0. A clear keeps the arrival difference.
    fresh_start();
    check("skew count and arrival difference 0 after a core reset", skew_drops == 8'd0 && skew_paired == 8'd0);
    late_lane1_case("lane 1 late by 60", '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, 1, '{2, 3, 6});
    clear_soon();
    check("clear zeroes the count and keeps the arrival difference", skew_drops == 8'd0 && skew_paired == 8'hDC);

    // Dropped partial rounds count nothing: short of its last tag, short of
    // a middle tag, and twelve words with tag 5 missing and tag 12 at the end,
    // which the capture would never pass but which tests the order rule alone
    late_lane1_case("partial round, tag 11 missing", '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10}, 0, '{2, 3});
    late_lane1_case("partial round, tag 5 missing", '{0, 1, 2, 3, 4, 6, 7, 8, 9, 10, 11}, 0, '{2, 3});
    late_lane1_case("twelve words out of order", '{0, 1, 2, 3, 4, 6, 7, 8, 9, 10, 11, 12}, 0, '{2, 3});

    // Lane 0 sixty cycles late, with the event stream stalled from before the
    // lanes come up and lane 1 up 20 cycles after lane 0. Lane 1's round is
    // lost, code 3 names lane 1, and lane 1's pending up report goes first.
    fresh_start();
    event_hold = 1'b1;
    cap0_lane_up <= 1'b1;
    repeat (20) @(posedge clk);
    cap1_lane_up <= 1'b1;
    for (int round = case_first; round < case_first + 12; round++) begin
      queue_round(0, round, 60);
      queue_round(1, round, 0);
    end
    lane0_lead = -1;
    expect_range(case_first + 1, case_first + 11);
    wait_until(round_start(case_first + 2, 0));
    check("lane 0 late by 60: loss counted while the stream is stalled",
          skew_drops == 8'd1 && events.size() == case_events);
    event_hold = 1'b0;
    wait_until(round_start(case_first + 12, 60) + 100);
    check("lane 0 late by 60: lane 1 round r paired with lane 0 round r - 1", expected_rounds.size() == 0);
    check("lane 0 late by 60: up 0, pending up 1, then code 3 for lane 1", events_are(case_events, '{2, 3, 7}));
    check($sformatf("lane 0 late by 60: arrival difference %0d, expected 36", signed'(skew_paired)),
          skew_paired == 8'd36);
    check("lane 0 late by 60: one round lost", skew_drops == 8'd1);

    // Lane 1 sends 51 cycles (400 ns) behind lane 0. The up events leave,
    // and the stream then stalls. The first loss sends code 3 for lane 0 to
    // the pins, and a clear follows. Lane 1 then leaves out one round, so that
    // lane 0's next round is lost too, and lane 0 is reset for 0.3 us. The
    // down and up reports of lane 0 must leave before the second code 3.
    fresh_start();
    cap0_lane_up <= 1'b1;
    cap1_lane_up <= 1'b1;
    for (int round = case_first; round < case_first + 10; round++) begin
      queue_round(0, round, 0);
      if (round != case_first + 6) queue_round(1, round, 51);
    end
    lane0_lead = 1;
    expect_range(case_first, case_first + 8, case_first + 6);
    wait_until(round_start(case_first, 0) - 50);
    check("clear after a loss: up 0 and up 1 leave first", events_are(case_events, '{2, 3}));
    event_hold = 1'b1;
    wait_until(round_start(case_first + 3, 0));
    check("clear after a loss: first loss counted", skew_drops == 8'd1);
    clear_soon();
    wait_until(round_start(case_first + 10, 51) + 100);
    check("clear after a loss: second loss counted after the clear", skew_drops == 8'd1);
    check("clear after a loss: lane 1 round r paired with lane 0 round r + 1 around the missing round",
          expected_rounds.size() == 0);
    cap0_lane_up <= 1'b0;
    repeat (38) @(posedge clk);
    cap0_lane_up <= 1'b1;
    repeat (100) @(posedge clk);
    check("clear after a loss: no lane event taken while the stream is stalled", events.size() == case_events + 2);
    event_hold = 1'b0;
    repeat (40) @(posedge clk);
    check("clear after a loss: code 3, down 0, up 0, then the second code 3",
          events_are(case_events, '{2, 3, 6, 4, 2, 6}));

    // Lane 1 sends only every second round, so each odd round of lane 0 meets
    // lane 1's next round start 96 cycles later and is lost whole.
    fresh_start();
    cap0_lane_up <= 1'b1;
    cap1_lane_up <= 1'b1;
    for (int round = case_first; round <= case_first + 2 * SKEW_LOSSES; round++) begin
      queue_round(0, round, 0);
      if ((round - case_first) % 2 == 0) begin
        queue_round(1, round, 0);
        expected_rounds.push_back(round);
      end
    end
    lane0_lead = 0;
    wait (events.size() == case_events + 2);

    // One code 3 event at most is pending while the stream is stalled
    event_hold = 1'b1;
    wait_count(8'd5, 16 * INSTANT_CYCLES);
    check("stalled stream: five losses counted", skew_drops == 8'd5);
    check("stalled stream: the code 3 event for lane 0 waits at the pins",
          evt_valid && evt_data[15:8] == 8'd3 && evt_data[0] == 1'b0 && events.size() == case_events + 2);
    event_hold = 1'b0;
    repeat (20) @(posedge clk);
    check("stalled stream: one code 3 event for five losses", events_are(case_events, '{2, 3, 6}));

    // Saturation at 255, and no event for later losses
    wait_count(8'd255, 260 * 2 * INSTANT_CYCLES);
    check("count reaches 255", skew_drops == 8'hFF);
    repeat (5 * 2 * INSTANT_CYCLES) @(posedge clk);
    check("count stays at 255 through five more losses", skew_drops == 8'hFF);
    check("no further event after the first loss", events_are(case_events, '{2, 3, 6}));

    // A clear in the cycle of a loss acts first. The loss edge is predicted
    // from the spacing of the last losses before saturation, and the loss
    // after the clear must come at the same spacing.
    begin
      int         spacing;
      int         loss_edge;
      int         changes;
      logic [7:0] at_clear;
      logic [7:0] after_clear;
      logic [7:0] paired_before;

      changes = count_edges.size();
      spacing = 2 * INSTANT_CYCLES;
      check($sformatf("last three losses before saturation %0d cycles apart", spacing),
            changes >= 3 && count_edges[changes - 1] - count_edges[changes - 2] == spacing
            && count_edges[changes - 2] - count_edges[changes - 3] == spacing);
      loss_edge = changes != 0 ? count_edges[changes - 1] : cycle;
      while (loss_edge < cycle + 10) loss_edge += spacing;
      clear_edge = loss_edge;
      wait_until(loss_edge + 3);
      at_clear    = count_at[loss_edge];
      after_clear = count_at[loss_edge + 1];
      check($sformatf("clear in the cycle of a loss: count %0d then %0d, expected 255 then 1", at_clear, after_clear),
            at_clear == 8'hFF && after_clear == 8'd1);
      repeat (40) @(posedge clk);
      check("clear in the cycle of a loss raises the event", events_are(case_events, '{2, 3, 6, 6}));
      wait_count(8'd2, 2 * spacing);
      repeat (40) @(posedge clk);
      check("the next loss comes one spacing after the predicted edge", count_edges[$] == loss_edge + spacing);
      check("the next loss only counts", skew_drops == 8'd2 && events_are(case_events, '{2, 3, 6, 6}));

      // A clear between losses: count 0, the arrival difference kept, and the
      // next loss counts 1 and raises the event again
      wait_until(count_edges[$] + spacing / 2);
      paired_before = skew_paired;
      clear_soon();
      check("clear between losses: count 0, arrival difference kept",
            skew_drops == 8'd0 && skew_paired == paired_before && paired_before != 8'd0);
      wait_count(8'd1, 2 * spacing);
      repeat (20) @(posedge clk);
      check("clear between losses: the next loss counts 1 and raises the event",
            skew_drops == 8'd1 && events_are(case_events, '{2, 3, 6, 6, 6}));
    end
    wait_until(round_start(case_first + 2 * SKEW_LOSSES + 1, 0) + 100);
    check("every second round paired through the losses", expected_rounds.size() == 0);

    if (errors == 0) begin
      $display("PASS round_assembler_tb");
    end else begin
      $fatal(1, "round assembler testbench failed with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "round assembler testbench timed out");
  end

endmodule
