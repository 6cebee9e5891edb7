`timescale 1ns / 1ps

module fec_port_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic [63:0] beat_data = '0;
  logic        beat_last = 1'b0;
  logic        fec_valid;
  logic        fec_ready = 1'b0;
  logic [63:0] fec_data;
  logic        fec_last;

  umbriel_fec_port dut (.*);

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

  // ESTIMATOR SIDE
  // Packets are SYMBOL (header and 24 beats), ABORT and END, in random order.
  typedef struct {
    logic [63:0] data;
    logic        last;
  } beat_t;

  beat_t pending[$];
  beat_t expected[$];
  int    valid_percent = 100;
  int    ready_percent = 100;
  int    packets = 0;
  int    serial = 0;

  task automatic queue_packet();
    beat_t beat;
    logic [3:0] kind;
    kind = 4'($urandom_range(1, 3));
    serial++;
    beat.data = {kind, 4'($urandom_range(0, 11)), 3'($urandom), 11'(serial), 8'($urandom), 34'd0};
    beat.last = kind != 4'h1;
    pending.push_back(beat);
    if (kind == 4'h1) begin
      for (int index = 0; index < 24; index++) begin
        beat.data = {$urandom, $urandom};
        beat.last = index == 23;
        pending.push_back(beat);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_ready) begin
      expected.push_back(pending.pop_front());
    end
    if (rst_n && fec_valid && fec_ready) begin
      check(expected.size() != 0 && fec_data == expected[0].data && fec_last == expected[0].last,
            "beat out of order");
      if (expected.size() != 0) begin
        if (expected[0].last) begin
          packets++;
        end
        void'(expected.pop_front());
      end
    end
    fec_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  always @(negedge clk) begin
    if (!(beat_valid && !beat_ready)) begin
      if (pending.size() < 30) begin
        queue_packet();
      end
      beat_valid = $urandom_range(1, 100) <= valid_percent;
      beat_data  = pending[0].data;
      beat_last  = pending[0].last;
    end
  end

  task automatic pulse_reset(input int cycles);
    rst_n = 1'b0;
    #0.1;
    check(!beat_ready && !fec_valid, "ports closed in reset");
    repeat (cycles) @(posedge clk);
    // The estimator is reset too, so the packet in flight is abandoned.
    pending.delete();
    expected.delete();
    @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  // UNKNOWN CONTROL OUTPUTS
  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown({beat_ready, fec_valid, fec_last})) begin
      check(1'b0, "control output unknown");
    end
  end

  initial begin
    int start_count;

    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
    #0.5;
    check(!beat_ready && !fec_valid, "first cycle after reset");

    repeat (200) @(posedge clk);
    start_count = packets;
    valid_percent = 70;
    ready_percent = 60;
    repeat (5000) @(posedge clk);
    check(packets - start_count > 100, "packets moved under back-pressure");

    for (int iteration = 0; iteration < 30; iteration++) begin
      repeat ($urandom_range(1, 60)) @(posedge clk);
      #($urandom_range(1, 7) * 1ns);
      pulse_reset($urandom_range(0, 3));
      repeat ($urandom_range(60, 200)) @(posedge clk);
    end

    $display("fec_port: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FEC port testbench failed");
    end
    $finish;
  end

endmodule
