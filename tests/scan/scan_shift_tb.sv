// Shift-mode testbench for the stitched netlist: every chain against its traced delay.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 40;             // scan_clk, 25 MHz
  localparam int EXTRA = 256;             // pattern bits beyond the longest chain
  localparam int WALK = 64;

  // PORTS
  logic        fe0_clk = 1'b0;
  logic        fe0_rst_n = 1'b0;
  logic        fe0_frame = 1'b0;
  logic [7:0]  fe0_data = '0;
  logic        fe1_clk = 1'b0;
  logic        fe1_rst_n = 1'b0;
  logic        fe1_frame = 1'b0;
  logic [7:0]  fe1_data = '0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_last = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        cmd_ready;
  logic        evt_valid;
  logic        evt_last;
  logic [31:0] evt_data;
  logic        evt_ready = 1'b0;
  logic        fec_valid;
  logic        fec_last;
  logic [63:0] fec_data;
  logic        fec_ready = 1'b0;

  umbriel_pcr dut (.*);

  // FUNCTIONAL CLOCKS
  // They keep running in shift mode, so that a clock mux left on its
  // functional input shows up as a mismatch.
  always #3.90625 core_clk = ~core_clk;
  always #10.0 fe0_clk = ~fe0_clk;
  always #9.7 fe1_clk = ~fe1_clk;

  // CHAIN DELAYS
  int delay [CHAINS];
  bit invert [CHAINS];
  bit known [CHAINS];
  int longest;
  int length;

  // PATTERNS
  // A one walking through zeros, a zero walking through ones, then bits of
  // a 16-bit LFSR. Phase and seed differ per chain.
  bit pattern [CHAINS][$];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        if (bit_index < WALK) begin
          pattern[chain].push_back((bit_index % 8) == chain);
        end else if (bit_index < 2 * WALK) begin
          pattern[chain].push_back((bit_index % 8) != chain);
        end else begin
          state = lfsr_step(state);
          pattern[chain].push_back(state[0]);
        end
      end
    end
  endtask

  // SHIFT
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    bit failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int value = 0;
      known[chain] = $value$plusargs($sformatf("chain_delay%0d=%%d", chain), delay[chain]);
      if ($value$plusargs($sformatf("chain_invert%0d=%%d", chain), value)) begin
        invert[chain] = value[0];
      end
      if (known[chain] && delay[chain] > longest) begin
        longest = delay[chain];
      end
      first_wrong[chain] = -1;
    end
    length = longest + EXTRA;
    make_patterns();

    #(PERIOD);
    for (int cycle = 0; cycle < length + longest + 1; cycle++) begin
      scan_clk = 1'b1;
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < length ? pattern[chain][cycle] : 1'b0;
      end
      fe0_frame = 1'($urandom);
      fe0_data = 8'($urandom);
      fe1_frame = 1'($urandom);
      fe1_data = 8'($urandom);
      cmd_valid = 1'($urandom);
      cmd_last = 1'($urandom);
      cmd_data = $urandom;
      evt_ready = 1'($urandom);
      fec_ready = 1'($urandom);
      #(PERIOD / 2 - 2);
      scan_clk = 1'b0;
      #(PERIOD / 2 - 2);

      // Strobe just before the next rising edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - delay[chain];
        if (known[chain] && index >= 0 && index < length) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ invert[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = index;
            end
          end
        end
      end
      #2;
    end

    // RESULT
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!known[chain]) begin
        failed = 1'b1;
        $display("chain %0d: FAIL, no traced delay", chain);
      end else if (wrong[chain] > 0 || checked[chain] != length) begin
        failed = 1'b1;
        $display("chain %0d: FAIL, %0d of %0d bits wrong, first at bit %0d (delay %0d)",
                 chain, wrong[chain], checked[chain], first_wrong[chain], delay[chain]);
      end else begin
        $display("chain %0d: PASS, %0d bits through a delay of %0d cycles", chain, checked[chain], delay[chain]);
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
