`timescale 1ns/1ps
// Four-state power-up run: no control output of the block may be unknown after reset.
module xcheck_tb;

  localparam real CORE_PERIOD = 7.8125;
  localparam int INSTANT_CYCLES = 96;
  localparam int RESET_CYCLES = 20;
  localparam int LANE_INSTANTS = 64;      // past the 33 a lane needs to judge a channel
  localparam int RESPONSE_TIMEOUT = 2000;
  localparam int FAILURE_LIMIT = 20;

  // PORTS
  logic        fe0_clk = 1'b0;
  logic        fe0_rst_n;
  logic        fe0_frame = 1'b0;
  logic [7:0]  fe0_data = '0;
  logic        fe1_clk = 1'b0;
  logic        fe1_rst_n;
  logic        fe1_frame = 1'b0;
  logic [7:0]  fe1_data = '0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        cmd_valid = 1'b0;
  logic        cmd_last = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        cmd_ready;
  logic        evt_valid;
  logic        evt_last;
  logic [31:0] evt_data;
  logic        evt_ready = 1'b1;
  logic        fec_valid;
  logic        fec_last;
  logic [63:0] fec_data;
  logic        fec_ready = 1'b1;

  umbriel_pcr dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #10.0 fe0_clk = ~fe0_clk;
  end

  initial begin
    #11.7;
    forever #9.99 fe1_clk = ~fe1_clk;
  end

  // RUN STATE
  bit          checking = 1'b0;
  bit          in_reset = 1'b1;
  int          core_cycle = 0;
  int          unknown_count = 0;
  int          reset_count = 0;
  int          failures = 0;
  string       first_failure = "";
  int          event_words = 0;
  int          words_left = 0;
  logic [31:0] header;
  logic [31:0] read_words [$];
  int          lane_up_events = 0;
  int          acks = 0;
  int          read_responses = 0;
  int          fec_words = 0;
  int          channels = 0;                // from the ID register
  bit          lanes_running = 1'b0;
  int          rounds [2] = '{0, 0};
  int          instants = 0;

  // RESULT

  function automatic void finish_run();
    $display("xcheck: %0d core cycles, %0d rounds per lane, %0d instants, %0d event words, %0d FEC words",
             core_cycle, rounds[0], instants, event_words, fec_words);
    $display("xcheck: %0d unknown outputs, %0d outputs active during the core reset", unknown_count, reset_count);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s", first_failure);
      $fatal(1, "xcheck failed");
    end
  endfunction

  // The run ends at the failure limit, since an unknown state rarely clears.
  function automatic void fail(string text);
    failures++;
    if (first_failure == "") begin
      first_failure = text;
    end
    $display("%t FAIL %s", $realtime, text);
    if (failures >= FAILURE_LIMIT) begin
      finish_run();
    end
  endfunction

  // OUTPUT CHECKS
  // Every output is sampled on the falling core clock edge, half a cycle
  // after the registers behind it have moved.
  task automatic check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      fail($sformatf("%s is %0b at core cycle %0d", name, value, core_cycle));
    end
  endtask

  // The instant count shows that the lane traffic reached the core.
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (dut.instant_tick === 1'b1) begin
      instants++;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      check_known("cmd_ready", cmd_ready);
      check_known("evt_valid", evt_valid);
      check_known("evt_last", evt_last);
      check_known("fec_valid", fec_valid);
      check_known("fec_last", fec_last);
      check_known("scan_out", scan_out);
      if (evt_valid === 1'b1) begin
        check_known("evt_data", evt_data);
      end
      if (fec_valid === 1'b1) begin
        check_known("fec_data", fec_data);
      end
      if (in_reset && (cmd_ready !== 1'b0 || evt_valid !== 1'b0 || fec_valid !== 1'b0)) begin
        reset_count++;
        fail($sformatf("cmd_ready %b, evt_valid %b, fec_valid %b during the core reset", cmd_ready, evt_valid,
                       fec_valid));
      end
    end
  end

  // EVENT MONITOR
  always @(posedge core_clk) begin
    if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
      event_words++;
      if (words_left == 0) begin
        header = evt_data;
        words_left = int'(evt_data[20:16]);
        case (evt_data[31:28])
          4'h5: acks++;
          4'h6: read_responses++;
          4'h8: if (evt_data[15:8] == 8'd1) lane_up_events++;
          default: ;
        endcase
      end else begin
        words_left--;
        if (header[31:28] == 4'h6) begin
          read_words.push_back(evt_data);
        end
      end
    end
    if (fec_valid === 1'b1 && fec_ready === 1'b1) begin
      fec_words++;
    end
  end

  // COMMANDS
  task automatic send_word(logic [31:0] word, bit last);
    @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    cmd_last = last;
    while (cmd_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = '0;
  endtask

  task automatic read_register(logic [7:0] address, logic [7:0] count, logic [7:0] tag);
    int expected;
    expected = read_responses + 1;
    send_word({4'h2, 4'h0, address, tag, count}, 1'b1);
    for (int cycle = 0; cycle < RESPONSE_TIMEOUT && (read_responses < expected || words_left != 0); cycle++) begin
      @(posedge core_clk);
    end
    if (read_responses < expected || words_left != 0) begin
      fail($sformatf("no READ_DATA for tag %h", tag));
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value, logic [7:0] tag);
    int expected;
    expected = acks + 1;
    send_word({4'h1, 4'h0, address, tag, 8'd1}, 1'b0);
    send_word(value, 1'b1);
    for (int cycle = 0; cycle < RESPONSE_TIMEOUT && acks < expected; cycle++) begin
      @(posedge core_clk);
    end
    if (acks < expected) begin
      fail($sformatf("no ACK for tag %h", tag));
    end
  endtask

  // LANES
  // Each lane sends one round of low-level noise per sample instant, DDR,
  // with the bytes moving a quarter period after each edge.
  task automatic lane_edge(int lane, bit falling);
    if (lane == 0) begin
      if (falling) @(negedge fe0_clk);
      else @(fe0_clk);
    end else begin
      if (falling) @(negedge fe1_clk);
      else @(fe1_clk);
    end
    #5.0;
  endtask

  task automatic lane_drive(int lane, logic [7:0] value, logic frame);
    if (lane == 0) begin
      fe0_data = value;
      fe0_frame = frame;
    end else begin
      fe1_data = value;
      fe1_frame = frame;
    end
  endtask

  // Words follow each other without a gap, and the first byte of a round
  // goes out after a falling edge, so that a rising edge captures it.
  task automatic run_lane(int lane);
    logic [31:0] word;
    realtime round_start;
    realtime left;
    forever begin
      wait (lanes_running && channels > 0);
      round_start = $realtime;
      lane_edge(lane, 1'b1);
      for (int tag = 0; tag < channels; tag++) begin
        word = {4'(tag), 4'd0, 12'($signed(6'($urandom))), 12'($signed(6'($urandom)))};
        for (int index = 0; index < 4; index++) begin
          if (tag > 0 || index > 0) begin
            lane_edge(lane, 1'b0);
          end
          lane_drive(lane, word[31 - 8 * index -: 8], index < 2);
        end
      end
      lane_edge(lane, 1'b0);
      lane_drive(lane, 8'h00, 1'b0);
      rounds[lane]++;
      left = round_start + INSTANT_CYCLES * CORE_PERIOD - $realtime;
      if (left > 0) begin
        #(left);
      end
    end
  endtask

  initial run_lane(0);
  initial run_lane(1);

  // SEQUENCE
  initial begin
    bit skip_core_reset;

    $timeformat(-9, 1, " ns", 10);
    skip_core_reset = $test$plusargs("skip_core_reset");
    fe0_rst_n = 1'b0;
    fe1_rst_n = 1'b0;
    core_rst_n = skip_core_reset ? 1'b1 : 1'b0;
    if (skip_core_reset) begin
      $display("core reset skipped: the core starts from unknown state");
    end

    // Resets act asynchronously, so checks start after two core cycles.
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    in_reset = !skip_core_reset;
    repeat (RESET_CYCLES) @(posedge core_clk);
    fe0_rst_n = 1'b1;
    fe1_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    in_reset = 1'b0;

    // Idle inputs, then the word that the parser discards after a reset
    repeat (200) @(posedge core_clk);
    send_word(32'h0, 1'b1);
    read_register(8'h00, 8'd1, 8'h11);
    if (read_words.size() > 0 && read_words[0][31:16] == 16'h554D) begin
      channels = 2 * int'(read_words[0][15:8]);
    end else begin
      fail("ID register does not read back");
    end
    write_register(8'h02, 32'h0000_A0B0, 8'h12);
    repeat (200) @(posedge core_clk);

    // Lane traffic
    lanes_running = 1'b1;
    wait (rounds[0] >= LANE_INSTANTS && rounds[1] >= LANE_INSTANTS);
    lanes_running = 1'b0;
    repeat (4 * INSTANT_CYCLES) @(posedge core_clk);
    read_words.delete();
    read_register(8'h08, 8'd2, 8'h13);
    if (read_words.size() == 2) begin
      $display("LANE_STATUS %h, CHANNEL_STATE %h", read_words[0], read_words[1]);
      if (read_words[0][23:0] != 24'h0) begin
        fail($sformatf("lane errors counted: LANE_STATUS %h", read_words[0]));
      end
    end
    repeat (100) @(posedge core_clk);

    if (lane_up_events < 2) begin
      fail($sformatf("%0d lane-up events, expected one per lane", lane_up_events));
    end
    if (instants < LANE_INSTANTS - 1) begin
      fail($sformatf("%0d instants from %0d rounds per lane", instants, LANE_INSTANTS));
    end
    finish_run();
  end

  // A run that hangs on a missing handshake ends here.
  initial begin
    #(200_000.0 * CORE_PERIOD);
    fail("time-out");
    finish_run();
  end

endmodule
