`timescale 1ns / 1ps

module reset_split_tb;

  localparam int LANES    = 6;
  localparam int CHANNELS = 2 * LANES;
  localparam realtime LANE_HALF = 10.0;
  localparam realtime CORE_HALF = 3.90625;
  localparam realtime LANE_RESET_GRACE = 8 * CORE_HALF;
  localparam int WRITE_GROUPS = 7;
  localparam int READ_GROUPS  = 8;

  // CLOCKS
  logic lane_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #($urandom_range(0, 19000) * 1ps);
    forever #(LANE_HALF) lane_clk = ~lane_clk;
  end

  always #(CORE_HALF) core_clk = ~core_clk;

  // TWO COPIES
  // Both copies see the same clocks and pins. At the split edge the reset
  // reaches the checked copy just before the edge and the shadow copy just
  // after it. The flops of the chosen groups then take the shadow's values,
  // as if the reset had reached them late.
  logic        frame = 1'b0;
  logic [7:0]  data = 8'h00;
  logic        cap_ready = 1'b1;
  logic        status_clear = 1'b0;

  logic        lane_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cap_valid;
  logic [31:0] cap_word;
  logic        cap_lane_up;
  logic [7:0]  framing_errors;
  logic [7:0]  tag_errors;
  logic [7:0]  words_dropped;

  logic        shadow_lane_rst_n = 1'b0;
  logic        shadow_core_rst_n = 1'b0;
  logic        shadow_valid;
  logic [31:0] shadow_word;
  logic        shadow_lane_up;
  logic [7:0]  shadow_framing_errors;
  logic [7:0]  shadow_tag_errors;
  logic [7:0]  shadow_words_dropped;

  umbriel_capture #(.LANES(LANES)) dut (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .frame         (frame),
    .data          (data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_word      (cap_word),
    .cap_lane_up   (cap_lane_up),
    .status_clear  (status_clear),
    .framing_errors(framing_errors),
    .tag_errors    (tag_errors),
    .words_dropped (words_dropped)
  );

  umbriel_capture #(.LANES(LANES)) shadow (
    .lane_clk      (lane_clk),
    .lane_rst_n    (shadow_lane_rst_n),
    .frame         (frame),
    .data          (data),
    .core_clk      (core_clk),
    .core_rst_n    (shadow_core_rst_n),
    .cap_valid     (shadow_valid),
    .cap_ready     (cap_ready),
    .cap_word      (shadow_word),
    .cap_lane_up   (shadow_lane_up),
    .status_clear  (status_clear),
    .framing_errors(shadow_framing_errors),
    .tag_errors    (shadow_tag_errors),
    .words_dropped (shadow_words_dropped)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int trial_failures = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      trial_failures++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  // LANE DRIVER
  // Each half word is driven 5 ns before its edge, a word starting on a
  // rising edge.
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

  logic [31:0] sent_value [int];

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

  task automatic push_tagged(input logic [3:0] tag);
    logic [31:0] word;
    word = {tag, 4'($urandom), 24'(next_serial)};
    sent_value[next_serial] = word;
    next_serial++;
    push_bytes(word, 4'b1100);
  endtask

  task automatic push_round();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      push_tagged(4'(channel));
    end
    push_idle(26);
  endtask

  // One framing error and one tag error, so that the status counts are not
  // zero when the split comes.
  task automatic push_errors();
    push_bytes(32'h1234_5678, 4'b1000);
    push_tagged(4'd15);
    push_idle(4);
  endtask

  task automatic wait_stream_empty();
    while (stream.size() != 0) begin
      @(posedge lane_clk);
    end
    repeat (8) @(posedge lane_clk);
  endtask

  // MONITORS
  realtime accept_time [int];
  realtime reset_time;
  realtime reset_grace;
  int      last_serial;
  bit      received [int];

  always @(posedge lane_clk) begin
    if (dut.u_fifo.wr_accept) begin
      accept_time[int'(dut.u_fifo.wr_data[23:0])] = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && cap_valid && cap_ready) begin
      automatic int serial = int'(cap_word[23:0]);
      received[serial] = 1'b1;
      check(sent_value.exists(serial) && sent_value[serial] == cap_word,
            $sformatf("word %h was never sent", cap_word));
      check(serial > last_serial, $sformatf("word %0d after word %0d", serial, last_serial));
      if ($realtime > reset_time + reset_grace) begin
        check(accept_time.exists(serial) && accept_time[serial] > reset_time,
              $sformatf("word %0d written before the reset and read after it", serial));
      end
      last_serial = serial;
    end
  end

  // SPLIT GROUPS
  // Flops of the write side that a core reset could reach late, and flops of
  // the read side that a lane reset could reach late.
  task automatic take_write_group(input int group);
    case (group)
      0: begin
        force dut.u_fifo.write_state = shadow.u_fifo.write_state;
        #0.001;
        release dut.u_fifo.write_state;
      end
      1: begin
        force dut.u_fifo.write_request = shadow.u_fifo.write_request;
        force dut.u_fifo.write_run = shadow.u_fifo.write_run;
        #0.001;
        release dut.u_fifo.write_request;
        release dut.u_fifo.write_run;
      end
      2: begin
        force dut.u_fifo.write_binary = shadow.u_fifo.write_binary;
        force dut.u_fifo.write_gray = shadow.u_fifo.write_gray;
        #0.001;
        release dut.u_fifo.write_binary;
        release dut.u_fifo.write_gray;
      end
      3: begin
        force dut.u_fifo.u_sync_read_ack.stage1 = shadow.u_fifo.u_sync_read_ack.stage1;
        force dut.u_fifo.u_sync_read_ack.q = shadow.u_fifo.u_sync_read_ack.q;
        #0.001;
        release dut.u_fifo.u_sync_read_ack.stage1;
        release dut.u_fifo.u_sync_read_ack.q;
      end
      4: begin
        force dut.u_fifo.u_sync_read_pointer.stage1 = shadow.u_fifo.u_sync_read_pointer.stage1;
        force dut.u_fifo.u_sync_read_pointer.q = shadow.u_fifo.u_sync_read_pointer.q;
        #0.001;
        release dut.u_fifo.u_sync_read_pointer.stage1;
        release dut.u_fifo.u_sync_read_pointer.q;
      end
      5: begin
        force dut.framing_gray = shadow.framing_gray;
        force dut.tag_gray = shadow.tag_gray;
        force dut.drop_gray = shadow.drop_gray;
        force dut.write_started = shadow.write_started;
        #0.001;
        release dut.framing_gray;
        release dut.tag_gray;
        release dut.drop_gray;
        release dut.write_started;
      end
      default: begin
        for (int entry = 0; entry < 16; entry++) begin
          dut.u_fifo.storage[entry] = shadow.u_fifo.storage[entry];
        end
      end
    endcase
  endtask

  task automatic take_read_group(input int group);
    case (group)
      0: begin
        force dut.u_fifo.read_state = shadow.u_fifo.read_state;
        #0.001;
        release dut.u_fifo.read_state;
      end
      1: begin
        force dut.u_fifo.read_ack = shadow.u_fifo.read_ack;
        #0.001;
        release dut.u_fifo.read_ack;
      end
      2: begin
        force dut.u_fifo.read_binary = shadow.u_fifo.read_binary;
        force dut.u_fifo.read_gray = shadow.u_fifo.read_gray;
        #0.001;
        release dut.u_fifo.read_binary;
        release dut.u_fifo.read_gray;
      end
      3: begin
        force dut.u_fifo.u_sync_write_state.stage1 = shadow.u_fifo.u_sync_write_state.stage1;
        force dut.u_fifo.u_sync_write_state.q = shadow.u_fifo.u_sync_write_state.q;
        #0.001;
        release dut.u_fifo.u_sync_write_state.stage1;
        release dut.u_fifo.u_sync_write_state.q;
      end
      4: begin
        force dut.u_fifo.u_sync_write_pointer.stage1 = shadow.u_fifo.u_sync_write_pointer.stage1;
        force dut.u_fifo.u_sync_write_pointer.q = shadow.u_fifo.u_sync_write_pointer.q;
        #0.001;
        release dut.u_fifo.u_sync_write_pointer.stage1;
        release dut.u_fifo.u_sync_write_pointer.q;
      end
      5: begin
        force dut.u_sync_counts.stage1 = shadow.u_sync_counts.stage1;
        force dut.u_sync_counts.q = shadow.u_sync_counts.q;
        #0.001;
        release dut.u_sync_counts.stage1;
        release dut.u_sync_counts.q;
      end
      6: begin
        force dut.u_fifo.rd_valid = shadow.u_fifo.rd_valid;
        force dut.u_fifo.rd_data = shadow.u_fifo.rd_data;
        #0.001;
        release dut.u_fifo.rd_valid;
        release dut.u_fifo.rd_data;
      end
      default: begin
        force dut.framing_seen = shadow.framing_seen;
        force dut.tag_seen = shadow.tag_seen;
        force dut.drop_seen = shadow.drop_seen;
        force dut.framing_errors = shadow.framing_errors;
        force dut.tag_errors = shadow.tag_errors;
        force dut.words_dropped = shadow.words_dropped;
        #0.001;
        release dut.framing_seen;
        release dut.tag_seen;
        release dut.drop_seen;
        release dut.framing_errors;
        release dut.tag_errors;
        release dut.words_dropped;
      end
    endcase
  endtask

  // The chosen groups take the shadow's values just before the edge, which
  // undoes the reset's clear of those flops, and again just after it.
  task automatic take_groups(input bit lane_side, input int mask);
    int groups;
    groups = lane_side ? WRITE_GROUPS : READ_GROUPS;
    for (int group = 0; group < groups; group++) begin
      if (mask[group]) begin
        if (lane_side) begin
          take_write_group(group);
        end else begin
          take_read_group(group);
        end
      end
    end
  endtask

  // Both copies must agree before the split, or the split means nothing.
  function automatic bit copies_agree();
    return dut.u_fifo.write_state == shadow.u_fifo.write_state
        && dut.u_fifo.write_gray == shadow.u_fifo.write_gray
        && dut.u_fifo.read_state == shadow.u_fifo.read_state
        && dut.u_fifo.read_gray == shadow.u_fifo.read_gray
        && dut.u_fifo.read_ack == shadow.u_fifo.read_ack
        && dut.framing_gray == shadow.framing_gray
        && framing_errors == shadow_framing_errors
        && tag_errors == shadow_tag_errors
        && cap_valid == shadow_valid;
  endfunction

  // EDGE SEARCH
  // A split edge has no edge of the other clock within 0.5 ns, and is one at
  // which the shadow moves a word across the FIFO.
  realtime last_lane_rise;
  realtime last_core_rise;

  always @(posedge lane_clk) last_lane_rise = $realtime;
  always @(posedge core_clk) last_core_rise = $realtime;

  function automatic realtime distance_to_rise(input realtime time_point, input realtime last_rise,
                                               input realtime period);
    realtime phase;
    phase = time_point - last_rise;
    while (phase >= period) begin
      phase -= period;
    end
    return phase < period - phase ? phase : period - phase;
  endfunction

  task automatic wait_split_edge(input bit lane_side, output bit found);
    realtime edge_time;
    found = 1'b0;
    for (int attempt = 0; attempt < 400 && !found; attempt++) begin
      if (lane_side) begin
        @(posedge lane_clk);
        edge_time = $realtime + 2 * LANE_HALF;
        #(2 * LANE_HALF - 0.3);
        found = shadow.u_fifo.wr_accept
             && distance_to_rise(edge_time, last_core_rise, 2 * CORE_HALF) > 0.5;
      end else begin
        @(posedge core_clk);
        edge_time = $realtime + 2 * CORE_HALF;
        #(2 * CORE_HALF - 0.3);
        found = shadow.u_fifo.read_take
             && distance_to_rise(edge_time, last_lane_rise, 2 * LANE_HALF) > 0.5
             && distance_to_rise(edge_time + LANE_HALF, last_lane_rise, 2 * LANE_HALF) > 0.5;
      end
    end
  endtask

  // TRIAL
  task automatic restart_both();
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    shadow_lane_rst_n = 1'b0;
    shadow_core_rst_n = 1'b0;
    repeat (6) @(posedge lane_clk);
    #0.2;
    lane_rst_n = 1'b1;
    shadow_lane_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    shadow_core_rst_n = 1'b1;
  endtask

  task automatic wait_lane_up(output int waited);
    waited = 0;
    while (!cap_lane_up && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic split_trial(input bit lane_side, input int mask, input string name);
    bit   found;
    int   waited;
    int   first_new;
    int   missing;
    logic [7:0] framing_before;
    logic [7:0] tags_before;
    logic [7:0] dropped_before;

    trial_failures = 0;
    stream.delete();
    restart_both();
    wait_lane_up(waited);
    check(cap_lane_up, $sformatf("%s: lane not up after the restart", name));
    status_clear = 1'b1;
    @(posedge core_clk);
    status_clear = 1'b0;

    push_errors();
    for (int round = 0; round < 6; round++) begin
      push_round();
    end
    repeat (60) @(posedge lane_clk);

    // Split
    wait_split_edge(lane_side, found);
    check(found, $sformatf("%s: no split edge found", name));
    check(copies_agree(), $sformatf("%s: the copies differ before the split", name));
    framing_before = framing_errors;
    tags_before    = tag_errors;
    dropped_before = words_dropped;
    #0.2;
    reset_time = $realtime;
    if (lane_side) begin
      reset_grace = 0.0;
      core_rst_n = 1'b0;
    end else begin
      reset_grace = LANE_RESET_GRACE;
      lane_rst_n = 1'b0;
    end
    #0.05;
    take_groups(lane_side, mask);
    #0.15;
    if (lane_side) begin
      shadow_core_rst_n = 1'b0;
    end else begin
      shadow_lane_rst_n = 1'b0;
    end
    #0.1;
    take_groups(lane_side, mask);

    // Release after a few cycles, traffic still on the pins
    if (lane_side) begin
      repeat (6) @(posedge core_clk);
      #0.2;
      core_rst_n = 1'b1;
      shadow_core_rst_n = 1'b1;
    end else begin
      repeat (4) @(posedge lane_clk);
      #0.2;
      lane_rst_n = 1'b1;
      shadow_lane_rst_n = 1'b1;
    end
    wait_stream_empty();
    repeat (60) @(posedge core_clk);

    // The lane comes back and carries a whole round
    wait_lane_up(waited);
    check(cap_lane_up, $sformatf("%s: lane not up %0d core cycles after the release", name, waited));
    first_new = next_serial;
    received.delete();
    push_round();
    wait_stream_empty();
    repeat (100) @(posedge core_clk);
    missing = 0;
    for (int serial = first_new; serial < next_serial; serial++) begin
      if (!received.exists(serial)) begin
        missing++;
      end
    end
    check(missing == 0, $sformatf("%s: %0d of %0d words of the round after the reset not read",
                                  name, missing, CHANNELS));

    // Status counts
    if (lane_side) begin
      check(framing_errors == 0 && tag_errors == 0,
            $sformatf("%s: counts %0d %0d after a core reset, expected 0", name, framing_errors, tag_errors));
    end else begin
      check(framing_errors == framing_before && tag_errors == tags_before && words_dropped == dropped_before,
            $sformatf("%s: counts %0d %0d %0d after a lane reset, %0d %0d %0d before it", name,
                      framing_errors, tag_errors, words_dropped,
                      framing_before, tags_before, dropped_before));
    end
    if (trial_failures != 0) begin
      $display("%s: failed", name);
    end
  endtask

  // MAIN SEQUENCE
  // The named splits come first: the write pointer taken late at a core
  // reset, the acknowledge taken late at a lane reset, the read pointer taken
  // late at a lane reset, and the request synchronizer reached late by a lane
  // reset. Every other choice of groups follows.
  initial begin
    int only;
    int trials;
    if (!$value$plusargs("only=%d", only)) begin
      only = -1;
    end
    reset_time = 0.0;
    reset_grace = 0.0;
    last_serial = 0;
    trials = 0;

    if (only < 0 || only == 0) begin
      split_trial(1'b1, 1 << 2, "core reset, write pointer late");
      trials++;
    end
    if (only < 0 || only == 1) begin
      split_trial(1'b0, 1 << 1, "lane reset, acknowledge late");
      trials++;
    end
    if (only < 0 || only == 2) begin
      split_trial(1'b0, 1 << 2, "lane reset, read pointer late");
      trials++;
    end
    if (only < 0 || only == 3) begin
      split_trial(1'b0, 1 << 3, "lane reset, request synchronizer late");
      trials++;
    end
    if (only < 0) begin
      for (int mask = 0; mask < (1 << WRITE_GROUPS); mask++) begin
        split_trial(1'b1, mask, $sformatf("core reset, write groups %b late", 7'(mask)));
        trials++;
      end
      for (int mask = 0; mask < (1 << READ_GROUPS); mask++) begin
        split_trial(1'b0, mask, $sformatf("lane reset, read groups %b late", 8'(mask)));
        trials++;
      end
    end

    $display("reset split: %0d trials, %0d passed, %0d failed", trials, passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset split testbench failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "reset split testbench timed out");
  end

endmodule
