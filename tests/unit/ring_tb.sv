`timescale 1ns / 1ps

module ring_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        wr_valid;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic        det_req;
  logic [8:0]  det_addr;
  logic        det_gnt;
  logic        det_rvalid;
  logic [63:0] det_rdata;
  logic        syn_req;
  logic [8:0]  syn_addr;
  logic        syn_gnt;
  logic        syn_rvalid;
  logic [63:0] syn_rdata;

  umbriel_ring dut (.*);

  always #3.90625 clk = ~clk;

  // REFERENCE
  logic [63:0] memory [512];
  logic [511:0] written;

  typedef struct packed {
    logic        valid;
    logic        known;
    logic [63:0] data;
  } expect_t;

  expect_t det_pipe [2];
  expect_t syn_pipe [2];

  int errors;
  int det_reads;
  int syn_reads;
  int writes;
  int det_wait_max;
  int syn_wait_max;
  int det_wait;
  int syn_wait;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s at %0t", message, $time);
      end
    end
  endtask

  // STIMULUS
  // Each requester holds its request and address until it is granted, as
  // the ports require.
  int write_percent;
  int det_percent;
  int syn_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      det_req  <= 1'b0;
      syn_req  <= 1'b0;
      wr_addr  <= '0;
      det_addr <= '0;
      syn_addr <= '0;
      wr_data  <= '0;
    end else begin
      wr_valid <= ($urandom_range(99) < write_percent);
      wr_addr  <= 9'($urandom);
      wr_data  <= {$urandom, $urandom};
      if (!det_req || det_gnt) begin
        det_req  <= ($urandom_range(99) < det_percent);
        det_addr <= 9'($urandom);
      end
      if (!syn_req || syn_gnt) begin
        syn_req  <= ($urandom_range(99) < syn_percent);
        syn_addr <= 9'($urandom);
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      check(det_gnt == (det_req && !wr_valid), "detector grant in its request cycle");
      check(syn_gnt == (syn_req && !wr_valid && !det_req), "fetch grant in its request cycle");
      check(!(det_rvalid && syn_rvalid), "one read return per cycle");

      check(det_rvalid == det_pipe[1].valid, "detector read data two cycles after its grant");
      check(syn_rvalid == syn_pipe[1].valid, "fetch read data two cycles after its grant");
      if (det_rvalid && det_pipe[1].known) begin
        check(det_rdata == det_pipe[1].data, "detector read data");
      end
      if (syn_rvalid && syn_pipe[1].known) begin
        check(syn_rdata == syn_pipe[1].data, "fetch read data");
      end

      det_pipe[1] <= det_pipe[0];
      syn_pipe[1] <= syn_pipe[0];
      det_pipe[0] <= '{det_gnt, written[det_addr], memory[det_addr]};
      syn_pipe[0] <= '{syn_gnt, written[syn_addr], memory[syn_addr]};

      if (wr_valid) begin
        memory[wr_addr]  <= wr_data;
        written[wr_addr] <= 1'b1;
        writes++;
      end
      det_reads += int'(det_gnt);
      syn_reads += int'(syn_gnt);

      det_wait = (det_req && !det_gnt) ? det_wait + 1 : 0;
      syn_wait = (syn_req && !syn_gnt) ? syn_wait + 1 : 0;
      if (det_wait > det_wait_max) begin
        det_wait_max = det_wait;
      end
      if (syn_wait > syn_wait_max) begin
        syn_wait_max = syn_wait;
      end
    end else begin
      det_pipe[0] <= '0;
      det_pipe[1] <= '0;
      syn_pipe[0] <= '0;
      syn_pipe[1] <= '0;
    end
  end

  // SEQUENCE
  task automatic run(input int cycles, input int write_share, input int det_share, input int syn_share);
    write_percent = write_share;
    det_percent   = det_share;
    syn_percent   = syn_share;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int errors_before;

    errors = 0;
    written = '0;
    det_pipe[0] = '0;
    det_pipe[1] = '0;
    syn_pipe[0] = '0;
    syn_pipe[1] = '0;
    det_wait = 0;
    syn_wait = 0;
    det_wait_max = 0;
    syn_wait_max = 0;
    write_percent = 0;
    det_percent = 0;
    syn_percent = 0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Fill the ring, then mixed traffic at the planned shares
    run(2000, 100, 0, 0);
    errors_before = errors;
    run(20000, 3, 60, 30);
    $display("%s mixed traffic: %0d writes, %0d detector and %0d fetch reads checked",
             errors == errors_before ? "ok  " : "FAIL", writes, det_reads, syn_reads);

    // Saturated detector: the fetch waits and is granted once it stops
    errors_before = errors;
    run(200, 0, 100, 100);
    run(50, 0, 0, 100);
    $display("%s fetch held off by a saturated detector, longest wait %0d cycles",
             errors == errors_before && syn_wait_max >= 200 ? "ok  " : "FAIL", syn_wait_max);
    if (syn_wait_max < 200) begin
      errors++;
    end

    // Writes take every cycle they ask for
    errors_before = errors;
    det_wait_max = 0;
    run(100, 100, 100, 100);
    run(50, 0, 50, 50);
    $display("%s writes always granted, detector waited up to %0d cycles",
             errors == errors_before && det_wait_max >= 100 ? "ok  " : "FAIL", det_wait_max);
    if (det_wait_max < 100) begin
      errors++;
    end

    // Reset in mid-traffic, then a read in the first cycle after it
    errors_before = errors;
    run(100, 20, 50, 50);
    rst_n <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b1;
    run(500, 20, 50, 50);
    $display("%s reset in mid-traffic, contents kept and read back",
             errors == errors_before ? "ok  " : "FAIL");

    if (errors == 0) begin
      $display("PASS ring_tb");
    end else begin
      $display("FAIL ring_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
