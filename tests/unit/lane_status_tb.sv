`timescale 1ns / 1ps

module lane_status_tb;

  import umbriel_pkg::*;
  import umbriel_event_pkg::*;

  localparam int LANES    = 2;
  localparam int CHANNELS = 2 * LANES;
  localparam int TRIALS   = 128;
  localparam realtime LANE_HALF = 10.0;
  localparam realtime CORE_HALF = 3.90625;

  // CLOCKS AND RESETS
  logic lane_clk = 1'b0;
  logic clk = 1'b0;
  logic lane_rst_n = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    #3.3ns;
    forever #(LANE_HALF) lane_clk = ~lane_clk;
  end

  always #(CORE_HALF) clk = ~clk;

  int errors = 0;

  task automatic check(string name, bit condition);
    if (condition) $display("ok   %s", name);
    else begin
      $display("FAIL %s (%t)", name, $realtime);
      errors++;
    end
  endtask

  // CAPTURE OF LANE 0
  logic        frame = 1'b0;
  logic [7:0]  data = 8'h00;
  logic        cap_valid;
  logic [31:0] cap_word;
  logic        cap_lane_up;
  logic        lane_status_clear;
  logic [7:0]  framing_errors;
  logic [7:0]  tag_errors;
  logic [7:0]  words_dropped;

  umbriel_capture #(.LANES(LANES)) u_capture (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .frame         (frame),
    .data          (data),
    .core_clk      (clk),
    .core_rst_n    (rst_n),
    .cap_valid     (cap_valid),
    .cap_ready     (1'b1),
    .cap_word      (cap_word),
    .cap_lane_up   (cap_lane_up),
    .status_clear  (lane_status_clear),
    .framing_errors(framing_errors),
    .tag_errors    (tag_errors),
    .words_dropped (words_dropped)
  );

  // COMMAND PATH
  logic           cmd_valid = 1'b0;
  logic           cmd_ready;
  logic [31:0]    cmd_data = '0;
  logic           cmd_last = 1'b0;
  logic           word_valid;
  logic           word_ready;
  logic [31:0]    word_data;
  logic           word_last;
  logic           stage_load;
  logic           stage_write;
  logic [7:0]     stage_address;
  logic [31:0]    stage_data;
  logic           commit;
  logic [7:0]     read_address;
  logic [31:0]    read_data;
  logic           pend_valid;
  logic           pend_release;
  logic [3:0]     pend_channel;
  logic [2:0]     pend_epoch;
  logic [10:0]    pend_symbols;
  logic           response_valid;
  logic           response_ready;
  event_request_t response;
  logic           evt_valid;
  logic [31:0]    evt_data;
  logic           evt_last;
  logic [31:0]    lane_status;

  assign lane_status = {words_dropped, tag_errors, 8'd0, framing_errors};

  umbriel_skid_buffer #(.WIDTH(32)) u_command_pins (
    .clk(clk), .rst_n(rst_n),
    .in_valid(cmd_valid), .in_ready(cmd_ready), .in_data(cmd_data), .in_last(cmd_last),
    .out_valid(word_valid), .out_ready(word_ready), .out_data(word_data), .out_last(word_last)
  );

  umbriel_cmd_parser #(.LANES(LANES)) u_parser (
    .clk(clk), .rst_n(rst_n),
    .word_valid(word_valid), .word_ready(word_ready), .word_data(word_data), .word_last(word_last),
    .stage_load(stage_load), .stage_write(stage_write), .stage_address(stage_address), .stage_data(stage_data),
    .commit(commit), .read_address(read_address), .read_data(read_data),
    .pend_valid(pend_valid), .pend_ready(1'b0), .pend_release(pend_release), .pend_channel(pend_channel),
    .pend_epoch(pend_epoch), .pend_symbols(pend_symbols), .pend_done(1'b0), .pend_error(1'b0),
    .response_valid(response_valid), .response_ready(response_ready), .response(response)
  );

  umbriel_config_regs #(.LANES(LANES)) u_registers (
    .clk(clk), .rst_n(rst_n),
    .stage_load(stage_load), .stage_write(stage_write), .stage_address(stage_address), .stage_data(stage_data),
    .commit(commit), .read_address(read_address), .read_data(read_data),
    .lane_status(lane_status), .channel_state('0), .lane_status_clear(lane_status_clear),
    .instant_tick(1'b0),
    .cfg_channel_enable(), .cfg_autocorr_threshold(), .cfg_filter_threshold(), .cfg_capture_margin(),
    .cfg_ifo_range(), .cfg_symbol_limit(), .cfg_window_advance(), .cfg_soft_scale()
  );

  umbriel_event_port #(.SOURCES(1)) u_events (
    .clk(clk), .rst_n(rst_n),
    .request_valid(response_valid), .request_ready(response_ready), .request(response),
    .evt_valid(evt_valid), .evt_ready(1'b1), .evt_data(evt_data), .evt_last(evt_last),
    .stream_held()
  );

  // EVENT RECEIVER
  logic [31:0] packet [$];
  logic [31:0] packets [$][$];

  always @(posedge clk) begin
    if (rst_n && evt_valid) begin
      packet.push_back(evt_data);
      if (evt_last) begin
        packets.push_back(packet);
        packet = {};
      end
    end
  end

  // LANE DRIVER
  // Byte pairs go out on the rising and then the falling edge, each set 5 ns
  // before its edge.
  typedef struct {
    logic       frame;
    logic [7:0] value;
  } half_t;

  half_t stream [$];

  initial begin
    forever begin
      half_t item;

      @(negedge lane_clk);
      #5;
      item = stream.size() != 0 ? stream.pop_front() : '{frame: 1'b0, value: 8'h00};
      frame = item.frame;
      data  = item.value;
      @(posedge lane_clk);
      #5;
      item = stream.size() != 0 ? stream.pop_front() : '{frame: 1'b0, value: 8'h00};
      frame = item.frame;
      data  = item.value;
    end
  end

  task automatic push_bytes(logic [31:0] word, logic [3:0] frames);
    for (int position = 0; position < 4; position++) begin
      stream.push_back('{frame: frames[3 - position], value: word[31 - 8 * position -: 8]});
    end
  endtask

  task automatic push_round();
    for (int tag = 0; tag < CHANNELS; tag++) push_bytes({4'(tag), 28'h0123456}, 4'b1100);
  endtask

  // COMMANDS
  task automatic send(logic [31:0] word, logic last);
    @(posedge clk);
    #1;
    cmd_valid = 1'b1;
    cmd_data  = word;
    cmd_last  = last;
    @(posedge clk);
    while (!cmd_ready) @(posedge clk);
    #1;
    cmd_valid = 1'b0;
    cmd_last  = 1'b0;
  endtask

  task automatic clear_status(logic [7:0] tag);
    send({CMD_WRITE, 4'd0, REG_LANE_STATUS, tag, 8'd1}, 1'b0);
    send(32'd0, 1'b1);
  endtask

  task automatic read_status(logic [7:0] tag, output logic [31:0] value);
    int packets_before;
    packets_before = packets.size();
    send({CMD_READ, 4'd0, REG_LANE_STATUS, tag, 8'd1}, 1'b1);
    while (packets.size() == packets_before) @(posedge clk);
    value = packets[$].size() == 2 && packets[$][0][31:28] == EVT_READ_DATA ? packets[$][1] : 32'hDEAD_BEEF;
  endtask

  // RULE MONITOR
  // The interface's rule, applied where the counts change: a clear in the
  // cycle of a new error keeps that error.
  int expected_framing = 0;
  int coincidences = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_capture.status_clear) begin
        expected_framing = int'(u_capture.framing_step);
        if (u_capture.framing_step != 8'd0) coincidences++;
      end else begin
        expected_framing = expected_framing + int'(u_capture.framing_step);
        if (expected_framing > 255) expected_framing = 255;
      end
    end
  end

  // SEQUENCE
  // Each trial sends one word with a framing error and then a clear of
  // LANE_STATUS, one core cycle later than in the trial before, so that the
  // clear meets the error's count step in some trials.
  initial begin
    logic [31:0] value;
    int          mismatches;

    repeat (4) @(posedge clk);
    lane_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) begin
      push_round();
      repeat (40) @(posedge lane_clk);
    end
    wait (cap_lane_up);
    repeat (200) @(posedge clk);
    clear_status(8'h01);
    repeat (100) @(posedge clk);

    mismatches = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      @(posedge lane_clk);
      push_bytes(32'h1234_5678, 4'b1000);
      repeat (trial % 64) @(posedge clk);
      clear_status(8'(trial + 2));
      repeat (120) @(posedge clk);
      read_status(8'(trial + 100), value);
      if (int'(value[7:0]) != expected_framing) begin
        $display("     trial %0d: LANE_STATUS framing %0d, expected %0d", trial, value[7:0], expected_framing);
        mismatches++;
      end
      clear_status(8'(trial + 180));
      repeat (60) @(posedge clk);
    end

    check("a clear meets a new error in some trials", coincidences > 0);
    check("every trial reads the errors from the clear on, the same-cycle error included", mismatches == 0);
    $display("     %0d trials, %0d with the clear in the cycle of an error", TRIALS, coincidences);
    if (errors == 0) $display("PASS lane_status_tb");
    else $display("FAIL lane_status_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL lane_status_tb: time-out");
    $finish;
  end

endmodule
