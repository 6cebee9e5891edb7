`timescale 1ns / 1ps

module fft_tb;

  import umbriel_pkg::*;

  localparam logic [63:0] END_MARK = '1;
  localparam int ENTRIES = 16384;
  localparam int TIMEOUT = 200000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.90625 clk = ~clk;

  // Reset falls after time zero so that flops on a stopped gated clock see it
  initial #1 rst_n = 1'b0;

  // DUT
  logic                   frm_valid = 1'b0;
  logic                   frm_ready;
  logic [CH_BITS-1:0]     frm_channel = '0;
  logic [EPOCH_BITS-1:0]  frm_epoch = '0;
  logic                   frm_antenna = 1'b0;
  logic [1:0]             frm_kind = '0;
  logic [SYMBOL_BITS-1:0] frm_symbol = '0;
  logic [15:0]            frm_re = '0;
  logic [15:0]            frm_im = '0;
  logic                   frm_last = 1'b0;
  logic                   abort_valid = 1'b0;
  logic [CH_BITS-1:0]     abort_channel = '0;
  logic [EPOCH_BITS-1:0]  abort_epoch = '0;
  logic                   est_stall = 1'b0;
  logic                   bin_valid;
  logic [CH_BITS-1:0]     bin_channel;
  logic [EPOCH_BITS-1:0]  bin_epoch;
  logic                   bin_antenna;
  logic [1:0]             bin_kind;
  logic [SYMBOL_BITS-1:0] bin_symbol;
  logic [6:0]             bin_index;
  logic [15:0]            bin_re;
  logic [15:0]            bin_im;
  logic                   bin_last;

  umbriel_fft dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frm_valid    (frm_valid),
    .frm_ready    (frm_ready),
    .frm_channel  (frm_channel),
    .frm_epoch    (frm_epoch),
    .frm_antenna  (frm_antenna),
    .frm_kind     (frm_kind),
    .frm_symbol   (frm_symbol),
    .frm_re       (frm_re),
    .frm_im       (frm_im),
    .frm_last     (frm_last),
    .abort_valid  (abort_valid),
    .abort_channel(abort_channel),
    .abort_epoch  (abort_epoch),
    .est_stall    (est_stall),
    .bin_valid    (bin_valid),
    .bin_channel  (bin_channel),
    .bin_epoch    (bin_epoch),
    .bin_antenna  (bin_antenna),
    .bin_kind     (bin_kind),
    .bin_symbol   (bin_symbol),
    .bin_index    (bin_index),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_last     (bin_last)
  );

  // VECTORS
  logic [63:0] input_beats [ENTRIES];
  logic [63:0] expected_bins [ENTRIES];
  string       cases;
  string       case_name;
  int          gap_percent;
  int          stall_percent;
  int          seed;
  int          errors = 0;
  int          cycle = 0;
  bit          aborted [16][8];
  bit          beats_done = 1'b0;
  bit          bins_done = 1'b0;

  function automatic logic [63:0] header_of(logic [63:0] word);
    return word & 64'h7fff_fc00_0000_0000;
  endfunction

  function automatic bit is_aborted(logic [63:0] word);
    return aborted[word[62:59]][word[58:56]];
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/fft";
    if (!$value$plusargs("case=%s", case_name)) case_name = "stream";
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int index = 0; index < ENTRIES; index++) begin
      input_beats[index] = END_MARK;
      expected_bins[index] = END_MARK;
    end
    $readmemh({cases, "/", case_name, "_in.hex"}, input_beats);
    $readmemh({cases, "/", case_name, "_out.hex"}, expected_bins);
    if (input_beats[0] === END_MARK || expected_bins[0] === END_MARK) begin
      $fatal(1, "no vectors read from %s/%s_*.hex", cases, case_name);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DRIVER
  initial begin
    int index;
    logic [63:0] entry;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    index = 0;
    while (input_beats[index] !== END_MARK) begin
      @(negedge clk);
      entry = input_beats[index];
      abort_valid = 1'b0;
      frm_valid = 1'b0;
      if (entry[63]) begin
        abort_valid = 1'b1;
        abort_channel = entry[62:59];
        abort_epoch = entry[58:56];
        aborted[entry[62:59]][entry[58:56]] = 1'b1;
        index++;
      end else if ($urandom_range(99) >= gap_percent) begin
        frm_valid = 1'b1;
        frm_channel = entry[62:59];
        frm_epoch = entry[58:56];
        frm_antenna = entry[55];
        frm_kind = entry[54:53];
        frm_symbol = entry[52:42];
        frm_last = entry[41];
        frm_re = entry[31:16];
        frm_im = entry[15:0];
        if (frm_ready) begin
          index++;
        end
      end
    end
    @(negedge clk);
    abort_valid = 1'b0;
    frm_valid = 1'b0;
    beats_done = 1'b1;
  end

  // STALL
  int stall_history = 0;

  always @(negedge clk) begin
    if (stall_percent > 0) begin
      if ($urandom_range(99) < 10) begin
        est_stall <= $urandom_range(99) < stall_percent;
      end
    end
  end

  // Stall is sampled at the rising edge, where the DUT sees it
  always @(posedge clk) begin
    stall_history <= (stall_history << 1 | int'(est_stall)) & 7;
  end

  // CHECKER
  int expected = 0;
  int received = 0;
  int last_bin_cycle [2];
  int antenna1_end_cycle = -1000;
  int first_beat_cycle = -1;

  always @(negedge clk) begin
    if (rst_n) begin
      if (frm_valid && frm_ready && first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end

      if (bin_valid) begin
        logic [63:0] word;
        bit matched;

        word = {1'b0, bin_channel, bin_epoch, bin_antenna, bin_kind, bin_symbol, bin_last, bin_index,
                2'b00, bin_re, bin_im};

        if (is_aborted(word)) begin
          $error("bin of aborted channel %0d epoch %0d", bin_channel, bin_epoch);
          errors++;
        end

        if (stall_history == 7) begin
          $error("bin issued three cycles into a stall");
          errors++;
        end

        matched = 1'b0;
        while (!matched && expected_bins[expected] !== END_MARK) begin
          if (header_of(expected_bins[expected]) == header_of(word)) begin
            matched = 1'b1;
          end else if (is_aborted(expected_bins[expected])) begin
            expected = (expected / 128 + 1) * 128;
          end else begin
            break;
          end
        end

        if (!matched) begin
          $error("unexpected bin %016x, expected %016x", word, expected_bins[expected]);
          errors++;
        end else begin
          if (word !== expected_bins[expected]) begin
            $error("bin %0d of frame %0d: got %016x, expected %016x", expected % 128, expected / 128,
                   word, expected_bins[expected]);
            errors++;
          end
          // The estimator needs 12 free cycles after an antenna 1 frame
          if (expected % 128 == 0 && cycle - antenna1_end_cycle <= 12) begin
            $error("frame starts %0d cycles after the last bin of an antenna 1 frame", cycle - antenna1_end_cycle);
            errors++;
          end
          if (bin_antenna && bin_last) begin
            antenna1_end_cycle = cycle;
          end
          if (expected % 128 != 0) begin
            if (bin_antenna && cycle - last_bin_cycle[1] < 2) begin
              $error("antenna 1 bins closer than every other cycle");
              errors++;
            end
            if (stall_percent == 0) begin
              if (!bin_antenna && cycle - last_bin_cycle[0] != 1) begin
                $error("antenna 0 bins not at full rate");
                errors++;
              end
              if (bin_antenna && cycle - last_bin_cycle[1] != 2) begin
                $error("antenna 1 bins not at half rate");
                errors++;
              end
            end
          end
          last_bin_cycle[bin_antenna] = cycle;
          expected++;
          received++;
        end
      end

      while (expected_bins[expected] !== END_MARK && is_aborted(expected_bins[expected]) && beats_done) begin
        expected = (expected / 128 + 1) * 128;
      end
      if (expected_bins[expected] === END_MARK && !bins_done) begin
        bins_done = 1'b1;
        $display("FIGURE fft_cycles %0d", cycle - first_beat_cycle);
      end
    end
  end

  // END OF RUN
  initial begin
    wait (beats_done && bins_done);
    repeat (400) @(negedge clk);
    if (bin_valid) begin
      $error("bins after the last expected one");
      errors++;
    end
    if (errors > 0) begin
      $fatal(1, "FAIL fft %s: %0d errors", case_name, errors);
    end
    $display("PASS fft %s (%0d bins)", case_name, received);
    $finish;
  end

  initial begin
    repeat (TIMEOUT) @(negedge clk);
    $fatal(1, "FAIL fft %s: timeout with %0d of the expected bins seen, %0d errors", case_name, expected, errors);
  end

endmodule
