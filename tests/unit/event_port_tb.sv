`timescale 1ns / 1ps

module event_port_tb;
  import umbriel_event_pkg::*;

  localparam int SOURCES = 4;

  logic                         clk = 1'b0;
  logic                         rst_n;
  logic [SOURCES-1:0]           request_valid = '0;
  logic [SOURCES-1:0]           request_ready;
  event_request_t [SOURCES-1:0] request;
  logic                         evt_valid;
  logic                         evt_ready = 1'b0;
  logic [31:0]                  evt_data;
  logic                         evt_last;
  logic                         stream_held;

  umbriel_event_port #(.SOURCES(SOURCES)) dut (.*);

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

  // SOURCES
  // Each source numbers its packets in the header field and uses its own
  // index as the type, so the sink can tell order within a source.
  int             offer_percent = 100;
  int             ready_percent = 100;
  int             sequence_number [SOURCES];
  event_request_t accepted [SOURCES][$];

  function automatic event_request_t make_request(input int source);
    event_request_t record;
    record.event_type = 4'(source + 1);
    record.channel    = 4'($urandom_range(0, 11));
    record.epoch      = 3'($urandom);
    record.field      = 16'(sequence_number[source]);
    record.count      = 4'($urandom_range(0, 8));
    for (int index = 0; index < EVENT_WORDS; index++) begin
      record.words[index] = $urandom;
    end
    return record;
  endfunction

  always @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (rst_n && request_valid[source] && request_ready[source]) begin
        accepted[source].push_back(request[source]);
        sequence_number[source]++;
        request_valid[source] <= 1'b0;
      end
      if (!(request_valid[source] && !(rst_n && request_ready[source]))) begin
        if ($urandom_range(1, 100) <= offer_percent) begin
          request_valid[source] <= 1'b1;
          request[source]       <= make_request(source);
        end else begin
          request_valid[source] <= 1'b0;
        end
      end
    end
    evt_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  // SINK
  logic [31:0] packet [$];
  int          packet_words = -1;
  int          delivered [SOURCES];
  int          last_source = -1;
  int          waited [SOURCES];
  int          fairness_checks = 0;
  bit          check_fairness = 1'b0;

  task automatic finish_packet();
    int source;
    event_request_t record;
    source = int'(packet[0][31:28]) - 1;
    check(source >= 0 && source < SOURCES, "packet from no source");
    if (source < 0 || source >= SOURCES) begin
      return;
    end
    check(accepted[source].size() != 0, $sformatf("source %0d packet never accepted", source));
    if (accepted[source].size() == 0) begin
      return;
    end
    record = accepted[source].pop_front();
    check(packet[0] == {record.event_type, record.channel, record.epoch, 1'b0, record.count, record.field},
          $sformatf("source %0d header %h", source, packet[0]));
    check(packet.size() == int'(record.count) + 1,
          $sformatf("source %0d packet of %0d words", source, packet.size()));
    for (int index = 1; index < packet.size() && index <= int'(record.count); index++) begin
      check(packet[index] == record.words[index - 1], $sformatf("source %0d word %0d", source, index));
    end
    delivered[source]++;
    if (check_fairness) begin
      for (int other = 0; other < SOURCES; other++) begin
        waited[other] = (other == source) ? 0 : waited[other] + 1;
        check(waited[other] < SOURCES, $sformatf("source %0d waited %0d packets", other, waited[other]));
      end
      fairness_checks++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && evt_valid && evt_ready) begin
      packet.push_back(evt_data);
      if (packet.size() == 1) begin
        packet_words = int'(evt_data[20:16]);
      end
      check(evt_last == (packet.size() == packet_words + 1),
            $sformatf("evt_last on word %0d of %0d", packet.size(), packet_words + 1));
      if (evt_last) begin
        finish_packet();
        packet.delete();
      end
    end
  end

  // RESET
  // The sources are reset with the port, and the receiver drops the packet
  // it was in.
  task automatic pulse_reset(input int cycles);
    rst_n = 1'b0;
    #0.1;
    check(!evt_valid && request_ready == '0, "ports closed in reset");
    repeat (cycles) @(posedge clk);
    check(!evt_valid && request_ready == '0, "ports closed in reset");
    for (int source = 0; source < SOURCES; source++) begin
      accepted[source].delete();
    end
    packet.delete();
    @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  // UNKNOWN CONTROL OUTPUTS
  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown({evt_valid, evt_last, request_ready, stream_held})) begin
      check(1'b0, "control output unknown");
    end
  end

  // STALL OUTPUT
  // stream_held is high for exactly the cycles after one in which the pin
  // word was offered and not taken.
  logic held_expected = 1'b0;
  int   held_cycles = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      check(stream_held == held_expected, "stream_held after a pin word not taken");
      if (stream_held) held_cycles++;
    end
    held_expected <= rst_n && evt_valid && !evt_ready;
  end

  initial begin
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;

    // All sources busy and no back-pressure: strict rotation.
    check_fairness = 1'b1;
    repeat (3000) @(posedge clk);
    check(fairness_checks > 200, "rotation exercised");
    check_fairness = 1'b0;

    // Random offers and back-pressure.
    offer_percent = 30;
    ready_percent = 50;
    repeat (20000) @(posedge clk);

    // Resets in mid-packet.
    for (int iteration = 0; iteration < 40; iteration++) begin
      repeat ($urandom_range(1, 100)) @(posedge clk);
      #($urandom_range(1, 7) * 1ns);
      pulse_reset($urandom_range(0, 3));
      repeat ($urandom_range(50, 300)) @(posedge clk);
    end

    // Drain and account.
    offer_percent = 0;
    ready_percent = 100;
    repeat (300) @(posedge clk);
    for (int source = 0; source < SOURCES; source++) begin
      check(accepted[source].size() == 0,
            $sformatf("source %0d has %0d packets not delivered", source, accepted[source].size()));
      check(delivered[source] > 100, $sformatf("source %0d delivered %0d", source, delivered[source]));
    end
    check(packet.size() == 0, "partial packet left");
    check(held_cycles > 1000, $sformatf("stream held in %0d cycles", held_cycles));

    $display("event_port: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "event port testbench failed");
    end
    $finish;
  end

endmodule
