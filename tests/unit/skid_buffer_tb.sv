`timescale 1ns / 1ps

module skid_buffer_tb;

  localparam int WIDTH = 16;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             in_last = 1'b0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;
  logic             out_last;

  umbriel_skid_buffer #(.WIDTH(WIDTH)) dut (.*);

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

  // SOURCE AND SINK
  // Words carry a running number, and the last flag is its low bit.
  int          valid_percent = 100;
  int          ready_percent = 100;
  int          next_word = 0;
  int          expected[$];
  int          received = 0;
  logic        held_valid = 1'b0;
  logic [WIDTH:0] held_word;

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      expected.push_back(int'(in_data));
      next_word++;
    end
    if (rst_n && out_valid && out_ready) begin
      check(expected.size() != 0 && int'(out_data) == expected[0] && out_last == out_data[0],
            $sformatf("word %0d out of order", out_data));
      if (expected.size() != 0) begin
        void'(expected.pop_front());
      end
      received++;
    end
    if (rst_n && held_valid) begin
      check(out_valid && {out_last, out_data} == held_word, "stalled output changed");
    end
    held_valid <= rst_n && out_valid && !out_ready;
    held_word  <= {out_last, out_data};

    in_valid  <= ($urandom_range(1, 100) <= valid_percent) || (in_valid && !in_ready);
    out_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  always @(negedge clk) begin
    if (!(in_valid && !in_ready)) begin
      in_data = WIDTH'(next_word);
      in_last = in_data[0];
    end
  end

  // Ready must not follow out_ready within a cycle.
  always @(posedge clk) begin
    #2;
    if (rst_n) begin
      automatic logic ready_before = in_ready;
      out_ready = ~out_ready;
      #0.5;
      check(in_ready == ready_before, "in_ready follows out_ready");
      out_ready = ~out_ready;
    end
  end

  task automatic pulse_reset(input int cycles);
    #($urandom_range(1, 7) * 1ns);
    rst_n = 1'b0;
    held_valid = 1'b0;
    #0.1;
    check(!in_ready && !out_valid, "ports closed in reset");
    repeat (cycles) @(posedge clk);
    check(!in_ready && !out_valid, "ports closed in reset");
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    expected.delete();
  endtask

  // UNKNOWN CONTROL OUTPUTS
  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown({in_ready, out_valid, out_last})) begin
      check(1'b0, "control output unknown");
    end
  end

  initial begin
    int start_count;

    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;

    // First cycle after reset, then full rate.
    #0.5;
    check(in_ready == 1'b0, "ready is registered after reset");
    @(posedge clk);
    #1;
    check(in_ready == 1'b1, "ready one cycle after reset");
    repeat (200) @(posedge clk);
    start_count = received;
    repeat (100) @(posedge clk);
    check(received - start_count == 100, $sformatf("full rate: %0d words in 100 cycles", received - start_count));

    // Random valid and ready.
    valid_percent = 70;
    ready_percent = 60;
    repeat (5000) @(posedge clk);

    // Resets in mid-traffic.
    for (int iteration = 0; iteration < 50; iteration++) begin
      repeat ($urandom_range(1, 40)) @(posedge clk);
      pulse_reset($urandom_range(0, 3));
      repeat ($urandom_range(1, 40)) @(posedge clk);
    end

    valid_percent = 0;
    ready_percent = 100;
    repeat (20) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d words left inside", expected.size()));
    check(received > 3000, "traffic moved");

    $display("skid_buffer: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "skid buffer testbench failed");
    end
    $finish;
  end

endmodule
