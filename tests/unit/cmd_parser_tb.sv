`timescale 1ns / 1ps

module cmd_parser_tb;
  import umbriel_pkg::*;
  import umbriel_event_pkg::*;

  localparam int LANES    = 6;
  localparam int CHANNELS = 2 * LANES;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] cmd_data = '0;
  logic        cmd_last = 1'b0;
  logic        evt_valid;
  logic        evt_ready = 1'b0;
  logic [31:0] evt_data;
  logic        evt_last;

  logic                  pend_valid;
  logic                  pend_ready = 1'b0;
  logic                  pend_release;
  logic [3:0]            pend_channel;
  logic [2:0]            pend_epoch;
  logic [10:0]           pend_symbols;
  logic                  pend_done = 1'b0;
  logic                  pend_error = 1'b0;
  logic [31:0]           lane_status = 32'h0403_0201;
  logic [2*CHANNELS-1:0] channel_state = 24'h12_3456;
  logic [15:0]           round_status = 16'hD3_2A;
  logic                  lane_status_clear;
  logic                  instant_tick = 1'b0;
  logic [CHANNELS-1:0]   cfg_channel_enable;
  logic [7:0]            cfg_autocorr_threshold;
  logic [7:0]            cfg_filter_threshold;
  logic [11:0]           cfg_capture_margin;
  logic [3:0]            cfg_ifo_range;
  logic [10:0]           cfg_symbol_limit;
  logic [4:0]            cfg_window_advance;
  logic [7:0]            cfg_soft_scale;

  // DESIGN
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
  logic           response_valid;
  logic           response_ready;
  event_request_t response;

  umbriel_skid_buffer #(.WIDTH(32)) u_command_pins (
    .clk(clk), .rst_n(rst_n),
    .in_valid(cmd_valid), .in_ready(cmd_ready), .in_data(cmd_data), .in_last(cmd_last),
    .out_valid(word_valid), .out_ready(word_ready), .out_data(word_data), .out_last(word_last)
  );

  umbriel_cmd_parser #(.LANES(LANES)) u_parser (.*);

  umbriel_config_regs #(.LANES(LANES)) u_registers (.*);

  umbriel_event_port #(.SOURCES(1)) u_events (
    .clk(clk), .rst_n(rst_n),
    .request_valid(response_valid), .request_ready(response_ready), .request(response),
    .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_data(evt_data), .evt_last(evt_last),
    .stream_held()
  );

  always #3.90625 clk = ~clk;

  // POWER-UP RESET
  initial begin
    rst_n = 1'b0;
  end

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

  // REGISTER MODEL
  // Version 2 from RTL 1.1, which adds ROUND_STATUS at 0x0A
  localparam logic [31:0] ID_VALUE = {16'h554D, 8'(LANES), 8'd2};

  logic [31:0] model [10];

  function automatic logic [31:0] field_mask(input int address);
    case (address)
      1: return 32'((1 << CHANNELS) - 1);
      2: return 32'h0000_FFFF;
      3: return 32'h0000_0FFF;
      4: return 32'h0000_000F;
      5: return 32'h0000_07FF;
      6: return 32'h0000_001F;
      7: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_reset();
    model[0] = ID_VALUE;
    model[1] = 32'((1 << CHANNELS) - 1);
    model[2] = 32'h0000_A0B0;
    model[3] = 32'h0000_0200;
    model[4] = 32'd8;
    model[5] = 32'h7FF;
    model[6] = 32'd4;
    model[7] = 32'h40;
  endtask

  function automatic logic [31:0] model_read(input int address);
    if (address == 8) begin
      return lane_status;
    end else if (address == 9) begin
      return 32'(channel_state);
    end else if (address == 10) begin
      return 32'(round_status);
    end
    return model[address];
  endfunction

  // EXPECTED RESPONSES
  typedef struct {
    logic [3:0]  event_type;
    logic [7:0]  tag;
    logic [7:0]  code;
    int          count;
    logic [31:0] words [8];
  } expected_t;

  typedef struct {
    logic        release_now;
    logic [3:0]  channel;
    logic [2:0]  epoch;
    logic [10:0] symbols;
  } pend_t;

  expected_t expected[$];
  pend_t     expected_pend[$];
  int        expected_clears = 0;
  int        seen_clears = 0;

  // The restart controller's current epoch of channel c is c mod 8.
  function automatic logic [2:0] current_epoch(input int channel);
    return 3'(channel % 8);
  endfunction

  task automatic expect_simple(input logic [3:0] event_type, input logic [7:0] tag, input logic [7:0] code);
    expected_t item;
    item.event_type = event_type;
    item.tag        = tag;
    item.code       = code;
    item.count      = 0;
    expected.push_back(item);
  endtask

  // REFERENCE PARSER
  // Fed with every word accepted at the pins, in order.
  typedef enum {
    REF_DISCARD,
    REF_HEADER,
    REF_DATA
  } reference_state_t;

  reference_state_t ref_state = REF_DISCARD;
  logic [3:0]       ref_opcode;
  int               ref_address;
  logic [7:0]       ref_tag;
  int               ref_count;
  int               ref_index;
  logic [31:0]      ref_staged [10];
  bit               ref_clear;

  task automatic reference_word(input logic [31:0] word, input logic last);
    case (ref_state)
      REF_DISCARD: begin
        if (last) begin
          ref_state = REF_HEADER;
        end
      end

      REF_HEADER: begin
        logic [7:0] code;
        int header_count;
        ref_opcode   = word[31:28];
        ref_address  = int'(word[23:16]);
        ref_tag      = word[15:8];
        header_count = int'(word[7:0]);
        ref_count    = header_count;
        ref_index    = 0;
        code         = 8'd0;
        case (ref_opcode)
          CMD_WRITE: begin
            if (header_count < 1 || header_count > 8 || last) begin
              code = ERR_LENGTH;
            end else if (ref_address < 1 || ref_address + header_count - 1 > 8) begin
              code = ERR_ADDRESS;
            end
          end
          CMD_READ: begin
            if (header_count < 1 || header_count > 8 || !last) begin
              code = ERR_LENGTH;
            end else if (ref_address + header_count - 1 > 10) begin
              code = ERR_ADDRESS;
            end
          end
          CMD_PACKET_END, CMD_RELEASE: begin
            if (header_count != 1 || last) begin
              code = ERR_LENGTH;
            end else if (ref_address >= CHANNELS) begin
              code = ERR_CHANNEL;
            end
          end
          default: code = ERR_OPCODE;
        endcase

        if (code != 8'd0) begin
          expect_simple(EVT_ERROR, ref_tag, code);
          ref_state = last ? REF_HEADER : REF_DISCARD;
        end else if (ref_opcode == CMD_READ) begin
          expected_t item;
          item.event_type = EVT_READ_DATA;
          item.tag        = ref_tag;
          item.code       = 8'd0;
          item.count      = header_count;
          for (int index = 0; index < header_count; index++) begin
            item.words[index] = model_read(ref_address + index);
          end
          expected.push_back(item);
        end else begin
          ref_staged = model;
          ref_clear  = 1'b0;
          ref_state  = REF_DATA;
        end
      end

      REF_DATA: begin
        bit final_word;
        final_word = ref_index == ref_count - 1;
        if (ref_opcode == CMD_WRITE) begin
          if (ref_address + ref_index == 8) begin
            ref_clear = 1'b1;
          end else begin
            ref_staged[ref_address + ref_index] = word & field_mask(ref_address + ref_index);
          end
        end
        ref_index++;
        if (last != final_word) begin
          expect_simple(EVT_ERROR, ref_tag, ERR_LENGTH);
          ref_state = last ? REF_HEADER : REF_DISCARD;
        end else if (final_word) begin
          if (ref_opcode == CMD_WRITE) begin
            model = ref_staged;
            expected_clears += int'(ref_clear);
            expect_simple(EVT_ACK, ref_tag, 8'd0);
          end else begin
            pend_t request;
            request.release_now = ref_opcode == CMD_RELEASE;
            request.channel     = 4'(ref_address);
            request.epoch       = word[26:24];
            request.symbols     = word[10:0];
            expected_pend.push_back(request);
            if (word[26:24] == current_epoch(ref_address)) begin
              expect_simple(EVT_ACK, ref_tag, 8'd0);
            end else begin
              expect_simple(EVT_ERROR, ref_tag, ERR_EPOCH);
            end
          end
          ref_state = REF_HEADER;
        end
      end
    endcase
  endtask

  // MAC COMMAND DRIVER
  typedef struct {
    logic [31:0] data;
    logic        last;
  } word_t;

  word_t outgoing[$];
  int    send_percent = 100;

  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      reference_word(cmd_data, cmd_last);
      void'(outgoing.pop_front());
    end
  end

  always @(negedge clk) begin
    if (!(cmd_valid && !cmd_ready)) begin
      cmd_valid = outgoing.size() != 0 && $urandom_range(1, 100) <= send_percent;
      if (outgoing.size() != 0) begin
        cmd_data = outgoing[0].data;
        cmd_last = outgoing[0].last;
      end
    end
  end

  task automatic send_packet(input logic [31:0] words [$]);
    foreach (words[index]) begin
      word_t item;
      item.data = words[index];
      item.last = index == words.size() - 1;
      outgoing.push_back(item);
    end
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input int address,
                                         input logic [7:0] tag, input int count);
    return {opcode, 4'd0, 8'(address), tag, 8'(count)};
  endfunction

  // Random packets, mostly well formed.
  task automatic send_random_packet();
    logic [31:0] words [$];
    logic [7:0]  tag;
    int          choice;
    int          address;
    int          count;
    int          extra;
    tag    = 8'($urandom);
    choice = $urandom_range(0, 99);
    extra  = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 2) - 1 : 0;
    if (choice < 40) begin
      address = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 12) : $urandom_range(1, 8);
      count   = ($urandom_range(0, 19) == 0) ? $urandom_range(0, 12) : $urandom_range(1, 9 - address > 0 ? 9 - address : 1);
      words.push_back(header(CMD_WRITE, address, tag, count));
      for (int index = 0; index < count + extra; index++) begin
        words.push_back($urandom);
      end
    end else if (choice < 65) begin
      address = $urandom_range(0, 11);
      count   = ($urandom_range(0, 19) == 0) ? $urandom_range(0, 12) : $urandom_range(1, 11 - address > 0 ? 11 - address : 1);
      words.push_back(header(CMD_READ, address, tag, count));
      for (int index = 0; index < (extra > 0 ? extra : 0); index++) begin
        words.push_back($urandom);
      end
    end else if (choice < 90) begin
      address = ($urandom_range(0, 9) == 0) ? $urandom_range(CHANNELS, 255) : $urandom_range(0, CHANNELS - 1);
      count   = ($urandom_range(0, 19) == 0) ? $urandom_range(0, 3) : 1;
      words.push_back(header(($urandom_range(0, 1) == 1) ? CMD_PACKET_END : CMD_RELEASE, address, tag, count));
      for (int index = 0; index < count + extra; index++) begin
        logic [2:0] epoch;
        epoch = ($urandom_range(0, 3) == 0) ? 3'($urandom) : current_epoch(address);
        words.push_back({5'd0, epoch, 13'd0, 11'($urandom)});
      end
    end else begin
      words.push_back({4'($urandom), 20'($urandom), 8'($urandom_range(0, 3))});
      for (int index = 0; index < $urandom_range(0, 3); index++) begin
        words.push_back($urandom);
      end
    end
    send_packet(words);
  endtask

  // RESTART CONTROLLER
  // Accepts after a random wait and answers in the same cycle or later. A
  // reset in between cancels the answer.
  int reset_count = 0;

  initial begin
    forever begin
      @(negedge clk);
      pend_ready = 1'b0;
      pend_done  = 1'b0;
      if (rst_n && pend_valid && $urandom_range(0, 2) == 0) begin
        automatic int delay = $urandom_range(0, 4);
        automatic int resets_then = reset_count;
        automatic pend_t request;
        check(expected_pend.size() != 0, "PACKET_END or RELEASE not expected");
        if (expected_pend.size() != 0) begin
          request = expected_pend.pop_front();
          check(pend_release == request.release_now && pend_channel == request.channel
                && pend_epoch == request.epoch
                && (request.release_now || pend_symbols == request.symbols),
                "packet end request fields");
        end
        pend_ready = 1'b1;
        pend_error = pend_epoch != current_epoch(int'(pend_channel));
        if (delay == 0) begin
          pend_done = 1'b1;
        end else begin
          @(negedge clk);
          pend_ready = 1'b0;
          repeat (delay - 1) @(negedge clk);
          if (rst_n && reset_count == resets_then) begin
            pend_done = 1'b1;
          end
        end
      end
    end
  end

  // EVENT SINK
  int          ready_percent = 100;
  logic [31:0] packet [$];
  logic [31:0] last_packet [$];
  int          responses = 0;

  always @(posedge clk) begin
    evt_ready <= $urandom_range(1, 100) <= ready_percent;
    if (rst_n && evt_valid && evt_ready) begin
      packet.push_back(evt_data);
      if (evt_last) begin
        expected_t item;
        check(expected.size() != 0, $sformatf("response %h not expected", packet[0]));
        if (expected.size() != 0) begin
          item = expected.pop_front();
          check(packet[0] == {item.event_type, 4'd0, 3'd0, 5'(item.count), item.tag, item.code},
                $sformatf("response header %h, expected type %0d tag %h code %0d",
                          packet[0], item.event_type, item.tag, item.code));
          check(packet.size() == item.count + 1, "response length");
          for (int index = 1; index < packet.size() && index <= item.count; index++) begin
            check(packet[index] == item.words[index - 1],
                  $sformatf("read word %0d is %h, expected %h", index, packet[index], item.words[index - 1]));
          end
        end
        responses++;
        last_packet = packet;
        packet.delete();
      end
    end
    if (rst_n && lane_status_clear) begin
      seen_clears++;
    end
  end

  // INSTANT TICKS
  // Configuration outputs may change only in the cycle after a tick.
  logic [63:0] configuration;
  logic [63:0] configuration_before;
  logic        tick_before = 1'b0;
  logic        reset_before = 1'b0;
  bit          ticks_on = 1'b1;

  assign configuration = {cfg_channel_enable, cfg_autocorr_threshold, cfg_filter_threshold,
                          cfg_capture_margin, cfg_ifo_range, cfg_symbol_limit,
                          cfg_window_advance, cfg_soft_scale};

  always @(posedge clk) begin
    if (rst_n && reset_before) begin
      check(configuration == configuration_before || tick_before,
            "configuration changed between instants");
    end
    configuration_before <= configuration;
    tick_before          <= instant_tick;
    reset_before         <= rst_n;
  end

  initial begin
    forever begin
      repeat ($urandom_range(60, 120)) @(negedge clk);
      instant_tick = ticks_on;
      @(negedge clk);
      instant_tick = 1'b0;
    end
  end

  function automatic logic [63:0] model_configuration();
    return {model[1][CHANNELS-1:0], model[2][7:0], model[2][15:8], model[3][11:0], model[4][3:0],
            model[5][10:0], model[6][4:0], model[7][7:0]};
  endfunction

  // RESET
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    reset_count++;
    #0.1;
    check(!cmd_ready && !evt_valid && !pend_valid, "ports closed in reset");
    model_reset();
    ref_state = REF_DISCARD;
    expected.delete();
    expected_pend.delete();
    expected_clears = 0;
    seen_clears = 0;
    packet.delete();
    repeat (cycles) @(posedge clk);
    @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (outgoing.size() == 0 && expected.size() == 0 && !evt_valid) ? quiet + 1 : 0;
    end
  endtask

  task automatic read_all(input logic [7:0] tag);
    logic [31:0] words [$];
    words.push_back(header(CMD_READ, 0, tag, 8));
    send_packet(words);
    words.delete();
    words.push_back(header(CMD_READ, 8, tag, 3));
    send_packet(words);
    wait_idle();
  endtask

  // One packet alone, checked by the reference and against the response
  // header given here.
  task automatic directed(input string name, input logic [31:0] words [$], input logic [3:0] event_type,
                          input int count, input logic [7:0] code);
    logic [31:0] wanted;

    wanted = {event_type, 4'd0, 3'd0, 5'(count), words[0][15:8], code};
    send_packet(words);
    wait_idle();
    check(last_packet.size() == count + 1 && last_packet[0] == wanted,
          $sformatf("%s: response %p, expected header %h", name, last_packet, wanted));
  endtask

  // UNKNOWN CONTROL OUTPUTS
  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown({cmd_ready, evt_valid, evt_last, pend_valid, pend_release, lane_status_clear, configuration})) begin
      check(1'b0, "control output unknown");
    end
  end

  // MAIN SEQUENCE
  initial begin
    logic [31:0] words [$];
    logic [63:0] before_write;
    int          start_responses;

    model_reset();
    repeat (3) @(posedge clk);

    // The MAC offers a packet in the first cycle after reset. The parser
    // discards it up to its cmd_last, then answers the next one.
    words.push_back(header(CMD_WRITE, 3, 8'h11, 1));
    words.push_back(32'h0000_0123);
    send_packet(words);
    #0.2 rst_n = 1'b1;
    #0.5;
    check(!cmd_ready, "cmd_ready low in the first cycle after reset");
    read_all(8'h21);
    check(responses == 2, $sformatf("%0d responses after start-up", responses));

    // Address range: READ 0x00 to 0x0A, WRITE 0x01 to 0x08, last address
    // without wrap
    directed("READ 0x0A", '{header(CMD_READ, 10, 8'h22, 1)}, EVT_READ_DATA, 1, 8'd0);
    check(last_packet[1] == 32'h0000_D32A, $sformatf("ROUND_STATUS read as %h", last_packet[1]));
    directed("READ 0x03 to 0x0A", '{header(CMD_READ, 3, 8'h23, 8)}, EVT_READ_DATA, 8, 8'd0);
    directed("READ 0x0B", '{header(CMD_READ, 11, 8'h24, 1)}, EVT_ERROR, 0, ERR_ADDRESS);
    directed("READ 0x04 to 0x0B", '{header(CMD_READ, 4, 8'h25, 8)}, EVT_ERROR, 0, ERR_ADDRESS);
    directed("READ 0xFF, count 2", '{header(CMD_READ, 255, 8'h26, 2)}, EVT_ERROR, 0, ERR_ADDRESS);
    directed("WRITE 0x02 to 0x09", '{header(CMD_WRITE, 2, 8'h27, 8), 1, 2, 3, 4, 5, 6, 7, 8},
             EVT_ERROR, 0, ERR_ADDRESS);
    directed("WRITE 0x08 to 0x09", '{header(CMD_WRITE, 8, 8'h28, 2), 1, 2}, EVT_ERROR, 0, ERR_ADDRESS);
    directed("WRITE 0x09", '{header(CMD_WRITE, 9, 8'h29, 1), 1}, EVT_ERROR, 0, ERR_ADDRESS);
    directed("WRITE 0x0A", '{header(CMD_WRITE, 10, 8'h2A, 1), 1}, EVT_ERROR, 0, ERR_ADDRESS);

    // SYMBOL_LIMIT 0 is taken like any other value
    directed("WRITE 0 to SYMBOL_LIMIT", '{header(CMD_WRITE, 5, 8'h2B, 1), 32'h0}, EVT_ACK, 0, 8'd0);
    directed("READ SYMBOL_LIMIT after 0", '{header(CMD_READ, 5, 8'h2C, 1)}, EVT_READ_DATA, 1, 8'd0);
    check(last_packet[1] == 32'h0, $sformatf("SYMBOL_LIMIT read as %h after a write of 0", last_packet[1]));
    repeat (300) @(posedge clk);
    check(cfg_symbol_limit == 11'd0, $sformatf("symbol limit %h at the units after a write of 0", cfg_symbol_limit));
    directed("WRITE 0x7FF to SYMBOL_LIMIT", '{header(CMD_WRITE, 5, 8'h2D, 1), 32'h7FF}, EVT_ACK, 0, 8'd0);

    // Header bits [27:24] are ignored. The PACKET_END's header bits differ
    // from the epoch in its data word, which decides the response.
    directed("WRITE 0x07 with header bits [27:24] at 0xF",
             '{header(CMD_WRITE, 7, 8'h2E, 1) | 32'h0F00_0000, 32'h0000_0055}, EVT_ACK, 0, 8'd0);
    directed("READ 0x07 with header bits [27:24] at 0xA",
             '{header(CMD_READ, 7, 8'h2F, 1) | 32'h0A00_0000}, EVT_READ_DATA, 1, 8'd0);
    check(last_packet[1] == 32'h0000_0055, $sformatf("SOFT_SCALE read as %h", last_packet[1]));
    directed("PACKET_END with header bits [27:24] at 0x5",
             '{header(CMD_PACKET_END, 3, 8'h30, 1) | 32'h0500_0000, {5'd0, current_epoch(3), 13'd0, 11'd20}},
             EVT_ACK, 0, 8'd0);
    directed("WRITE 0x07 back to 0x40", '{header(CMD_WRITE, 7, 8'h3F, 1), 32'h0000_0040}, EVT_ACK, 0, 8'd0);

    // A write reaches the configuration outputs only at an instant.
    ticks_on = 1'b0;
    repeat (200) @(posedge clk);
    before_write = configuration;
    words.delete();
    words.push_back(header(CMD_WRITE, 2, 8'h31, 2));
    words.push_back(32'h0000_1234);
    words.push_back(32'h0000_0345);
    send_packet(words);
    wait_idle();
    check(configuration == before_write, "write applied before the instant");
    ticks_on = 1'b1;
    repeat (300) @(posedge clk);
    check(configuration == model_configuration(), "write not applied at the instant");

    // Random commands under back-pressure.
    send_percent = 70;
    ready_percent = 60;
    for (int count = 0; count < 1500; count++) begin
      send_random_packet();
      if (outgoing.size() > 40) begin
        wait (outgoing.size() < 10);
      end
    end
    wait_idle();
    read_all(8'h41);
    repeat (300) @(posedge clk);
    check(configuration == model_configuration(), "configuration outputs after random commands");
    check(seen_clears == expected_clears, $sformatf("%0d status clears, expected %0d", seen_clears, expected_clears));

    // Core reset between a header and its data. The first data word looks
    // like a WRITE header and must not be taken as one.
    send_percent = 100;
    ready_percent = 100;
    words.delete();
    words.push_back(header(CMD_WRITE, 1, 8'h51, 1));
    words.push_back(32'h0000_0055);
    send_packet(words);
    wait_idle();
    words.delete();
    words.push_back(header(CMD_WRITE, 5, 8'h52, 2));
    send_packet(words);
    wait (outgoing.size() == 0);
    repeat (2) @(posedge clk);
    core_reset(2);
    words.delete();
    words.push_back(header(CMD_WRITE, 2, 8'h53, 1));
    words.push_back(32'h0000_7777);
    outgoing.push_back('{data: words[0], last: 1'b0});
    outgoing.push_back('{data: words[1], last: 1'b1});
    start_responses = responses;
    read_all(8'h54);
    check(responses - start_responses == 2, "packets after the reset answered");

    // Core resets at random points, including during a response.
    send_percent = 80;
    ready_percent = 40;
    for (int iteration = 0; iteration < 40; iteration++) begin
      for (int count = 0; count < 6; count++) begin
        send_random_packet();
      end
      repeat ($urandom_range(1, 150)) @(posedge clk);
      #($urandom_range(1, 7) * 1ns);
      core_reset($urandom_range(0, 3));
      // The MAC finishes the packet it was sending and goes on.
      wait (outgoing.size() == 0);
      read_all(8'h60 + 8'(iteration));
    end
    check(expected.size() == 0 && expected_pend.size() == 0, "responses outstanding at the end");

    $display("cmd_parser: %0d passed, %0d failed (%0d responses)", passed, failed, responses);
    if (failed != 0) begin
      $fatal(1, "command parser testbench failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "command parser testbench timed out");
  end

endmodule
