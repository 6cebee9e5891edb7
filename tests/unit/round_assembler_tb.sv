`timescale 1ns / 1ps

module round_assembler_tb;

  import umbriel_pkg::*;
  import umbriel_event_pkg::*;

  localparam int LANES    = 6;
  localparam int CHANNELS = 2 * LANES;
  localparam int ROUND_BASE = 200;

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
  logic [1:0]          lane_down;
  logic                lane_event_valid;
  logic                lane_event_ready = 1'b0;
  event_request_t      lane_event;

  umbriel_round_assembler #(.LANES(LANES)) dut (.*);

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
            if (word !== {word_of(round, channel, 1), word_of(round, channel, 0)}) begin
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
      if (lane_event_valid && lane_event_ready) begin
        if (lane_event.event_type != EVT_LANE_STATUS || lane_event.count != 0) begin
          $display({"FAIL ", "lane event %p", lane_event});
          errors++;
        end
        events.push_back(int'(lane_event.field[15:8]) * 2 + int'(lane_event.field[0]));
      end
      lane_event_ready <= !event_hold && $urandom_range(0, 3) != 0;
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

  task automatic check(string name, bit condition);
    if (!condition) begin
      $display("FAIL %s (cycle %0d, rounds still expected %p)", name, cycle, expected_rounds);
      errors++;
    end else begin
      $display("ok   %s", name);
    end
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

    // Lane events: up 0, up 1, down 0, up 0, up 0, up 1 (field 1 up, 2 down)
    check("lane status events in order",
          events.size() == 6 && events[0] == 2 && events[1] == 3 && events[2] == 4
          && events[3] == 2 && events[4] == 2 && events[5] == 3);
    if (events.size() != 6) $display("events %p", events);

    // Lane changes while the event stream is stalled fold to the lane's
    // state: lane 1 goes down and up twice, lane 0 down, up and down again.
    // Lane 1's first down is loaded into the empty output register at once,
    // so it leaves first.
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
    check("no lane event while the stream is stalled", events.size() == 6);
    event_hold = 1'b0;
    repeat (40) @(posedge clk);
    cap0_lane_up <= 1'b1;
    repeat (40) @(posedge clk);
    check("stalled changes reported as down 1, down 0, up 1, then up 0",
          events.size() == 10 && events[6] == 5 && events[7] == 4 && events[8] == 3 && events[9] == 2);
    if (events.size() != 10) $display("events %p", events);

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
