`timescale 1ns / 1ps

module detector_lane_tb;

  import umbriel_pkg::*;

  localparam int    LANE_INDEX = 1;
  localparam int    CASES      = 38;
  localparam string CASE_NAMES [CASES] = '{"single", "capture", "large_offset", "reset_old_ring", "refill_after_d",
                                            "refill_mid_stf", "hold_capture_idle", "hold_capture_open",
                                            "hold_gain_step", "stronger_under_stf", "gain_split",
                                            "step_at_capture", "hold_tone", "refill_soon", "lane_stop",
                                            "step_refill", "refill_low_snr", "refill_edge",
                                            "start_fraction", "hold_limit_stf", "refill_one_antenna",
                                            "margin_one_antenna", "tone_margin", "step_in_preamble", "refill_fraction",
                                            "refill_dip", "abort_in_stf", "disabled_channel",
                                            "second_match", "refill_dip_echo", "refill_two_tap",
                                            "refill_after_tail", "under_stf_fraction",
                                            "refill_dip_rise", "refill_in_tail", "refill_dip_level",
                                            "refill_tail_close", "refill_tail_near"};

  // Vectors are read relative to the repository root unless +case_dir= says otherwise.
  string case_dir = "tests/cases/detector";

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  logic                     instant_tick = 1'b0;
  logic [7:0]               instant_now = '0;
  logic [5:0]               ring_fill = '0;
  logic [15:0]              cfg_detect_threshold = '0;
  logic [11:0]              cfg_capture_margin = '0;
  logic                     det_req;
  logic [8:0]               det_addr;
  logic                     det_gnt;
  logic                     det_rvalid;
  logic [63:0]              det_rdata;
  logic [1:0]               chan_open = '0;
  logic                     abort_valid = 1'b0;
  logic [CH_BITS-1:0]       abort_channel = '0;
  logic [EPOCH_BITS-1:0]    abort_epoch = '0;
  logic                     flag_valid;
  logic                     flag_ready;
  logic [CH_BITS-1:0]       flag_channel;
  logic                     flag_capture;
  logic [7:0]               flag_start;
  logic [15:0]              flag_p_re;
  logic [15:0]              flag_p_im;
  logic [STRENGTH_BITS-1:0] flag_strength;

  logic [2:0] lane_id;

  assign lane_id = 3'(LANE_INDEX);

  umbriel_detector_lane dut (.*);

  // RING MODEL
  // The write port takes two cycles per instant and has priority. Grants can
  // also be withheld at random to stand in for the other readers.
  logic [63:0] ring [512];
  logic        ring_writing = 1'b0;
  logic [63:0] read_data [2];
  logic [1:0]  read_valid = '0;
  int          stall_percent = 0;
  int          ready_percent = 100;
  logic        deny = 1'b0;
  logic        ready_draw = 1'b1;

  assign det_gnt    = det_req && !ring_writing && !deny;
  assign det_rvalid = read_valid[1];
  assign det_rdata  = read_data[1];
  assign flag_ready = ready_draw;

  always @(posedge clk) begin
    read_valid   <= {read_valid[0], det_gnt};
    read_data[0] <= ring[det_addr];
    read_data[1] <= read_data[0];
  end

  always @(negedge clk) begin
    deny       <= $urandom_range(99) < stall_percent;
    ready_draw <= $urandom_range(99) < ready_percent;
  end

  // CHECKERS
  int    metrics_file;
  int    flags_file;
  int    errors = 0;
  int    metric_checks = 0;
  int    flag_checks = 0;
  bit    checking = 1'b0;
  string case_name;

  function automatic bit next_line(int file, output string text);
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() > 1 && text[0] != "#") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [29:0] expect_field [19];
  logic [29:0] actual_field [19];

  always @(posedge clk) begin
    if (checking && dut.u_metrics.judge_valid) begin
      string text;
      int    channel;
      channel = int'(dut.u_metrics.judge_channel);
      actual_field = '{
        30'(dut.u_reader.instant), 30'(dut.u_metrics.judge_channel), 30'(dut.u_metrics.judge_judged),
        30'(dut.u_metrics.pass_autocorr_q), 30'(dut.u_metrics.pass_filter_q),
        30'(dut.u_metrics.judge_strength), 30'(dut.u_metrics.power), 30'(dut.u_metrics.square),
        30'(dut.u_metrics.target_autocorr), 30'(dut.u_metrics.energy), 30'(dut.u_metrics.target_filter),
        30'(dut.u_metrics.shift_r), 30'(dut.u_metrics.sum_r[channel]), 30'(dut.u_metrics.sum_p_re[channel]),
        30'(dut.u_metrics.sum_p_im[channel]), 30'(dut.u_metrics.judge_p_re), 30'(dut.u_metrics.judge_p_im),
        30'(dut.u_metrics.pass_strong_q), 30'(dut.u_metrics.pass_alone_q)};
      if (!next_line(metrics_file, text)) begin
        $error("%s: metric record with no expected line (instant %0d)", case_name, actual_field[0]);
        errors++;
      end else begin
        void'($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      expect_field[0], expect_field[1], expect_field[2], expect_field[3],
                      expect_field[4], expect_field[5], expect_field[6], expect_field[7],
                      expect_field[8], expect_field[9], expect_field[10], expect_field[11],
                      expect_field[12], expect_field[13], expect_field[14], expect_field[15],
                      expect_field[16], expect_field[17], expect_field[18]));
        metric_checks++;
        if (actual_field != expect_field) begin
          errors++;
          if (errors < 20) begin
            $display("MISMATCH %s metrics: expected %s", case_name, text);
            $write("                        actual  ");
            foreach (actual_field[index]) begin
              $write(" %0h", actual_field[index]);
            end
            $write("\n");
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (checking && flag_valid && flag_ready) begin
      string      text;
      logic [7:0] instant;
      logic [3:0] channel;
      logic       capture;
      logic [7:0] start;
      logic [15:0] p_re;
      logic [15:0] p_im;
      logic [15:0] strength;
      if (!next_line(flags_file, text)) begin
        $error("%s: unexpected flag on channel %0d start %0d", case_name, flag_channel, flag_start);
        errors++;
      end else begin
        void'($sscanf(text, "%h %h %h %h %h %h %h", instant, channel, capture, start, p_re, p_im, strength));
        flag_checks++;
        if ({flag_channel, flag_capture, flag_start, flag_p_re, flag_p_im, flag_strength}
            != {channel, capture, start, p_re, p_im, strength}) begin
          errors++;
          $display("MISMATCH %s flag: expected %s         actual %h %h %h %h %h %h", case_name, text,
                   flag_channel, flag_capture, flag_start, flag_p_re, flag_p_im, flag_strength);
        end
      end
    end
  end

  // INSTANT TIMING
  int     late_ticks = 0;
  int     stall_cycles = 0;
  int     held_flags = 0;
  longint cycle = 0;
  longint tick_cycle = 0;
  int     worst_cycles = 0;
  bit     timing = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (instant_tick) begin
      tick_cycle <= cycle;
      late_ticks <= late_ticks + int'(dut.u_reader.busy);
    end
    stall_cycles <= stall_cycles + int'(det_req && !det_gnt);
    held_flags   <= held_flags + int'(flag_valid && !flag_ready);
    if (timing && dut.u_decision.instant_done && int'(cycle - tick_cycle) > worst_cycles) begin
      worst_cycles <= int'(cycle - tick_cycle);
    end
  end

  // STIMULUS
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic run_case(string name);
    int    input_file;
    string text;
    logic  reset;
    logic  tick;
    logic [7:0]  instant;
    logic [5:0]  fill;
    logic [63:0] word_low;
    logic [63:0] word_high;
    logic [1:0]  open;
    logic        abort_on;
    logic [3:0]  abort_ch;
    logic [2:0]  abort_ep;
    logic [15:0] threshold;
    logic [11:0] margin;

    case_name    = name;
    input_file   = $fopen({case_dir, "/", name, ".in.hex"}, "r");
    metrics_file = $fopen({case_dir, "/", name, ".metrics.hex"}, "r");
    flags_file   = $fopen({case_dir, "/", name, ".flags.hex"}, "r");
    if (input_file == 0 || metrics_file == 0 || flags_file == 0) begin
      $fatal(1, "%s: case files missing under %s", name, case_dir);
    end

    foreach (ring[index]) begin
      ring[index] = '0;
    end
    apply_reset();
    checking = 1'b1;

    while (next_line(input_file, text)) begin
      void'($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h", reset, tick, instant, fill, word_low,
                    word_high, open, abort_on, abort_ch, abort_ep, threshold, margin));
      if (reset) begin
        apply_reset();
      end

      ring_writing = 1'b1;
      ring[{1'b0, instant}] = word_low;
      ring[{1'b1, instant}] = word_high;
      repeat (2) @(negedge clk);
      ring_writing = 1'b0;

      if (tick) begin
        instant_tick         = 1'b1;
        instant_now          = instant;
        ring_fill            = fill;
        chan_open            = open;
        cfg_detect_threshold = threshold;
        cfg_capture_margin   = margin;
        abort_valid          = abort_on;
        abort_channel        = abort_ch;
        abort_epoch          = abort_ep;
        @(negedge clk);
        instant_tick = 1'b0;
        abort_valid  = 1'b0;
        repeat (INSTANT_CYCLES - 3) @(negedge clk);
      end
    end

    repeat (4 * INSTANT_CYCLES) @(negedge clk);
    checking = 1'b0;
    if (next_line(metrics_file, text)) begin
      $error("%s: expected metric records left over, next %s", name, text);
      errors++;
    end
    if (next_line(flags_file, text)) begin
      $error("%s: expected flags never came, next %s", name, text);
      errors++;
    end
    $fclose(input_file);
    $fclose(metrics_file);
    $fclose(flags_file);
  endtask

  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));
    for (int pass = 0; pass < 2; pass++) begin
      stall_percent = pass == 0 ? 0 : 5;
      ready_percent = pass == 0 ? 100 : 50;
      timing        = pass == 0;
      for (int index = 0; index < CASES; index++) begin
        int errors_before;
        errors_before = errors;
        run_case(CASE_NAMES[index]);
        $display("%-15s %-8s %s", CASE_NAMES[index], pass == 0 ? "nominal" : "stalled",
                 errors == errors_before ? "PASS" : "FAIL");
      end
    end
    $display("checked %0d metric records and %0d flags", metric_checks, flag_checks);
    $display("FIGURE lane_instant_cycles %0d", worst_cycles);
    $display("grant stalls %0d cycles, ticks that found the lane busy %0d, cycles a flag waited %0d",
             stall_cycles, late_ticks, held_flags);
    if (worst_cycles > 90) begin
      $error("an instant took %0d cycles, more than the 90 budgeted", worst_cycles);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("detector lane: all cases passed");
    $finish;
  end

endmodule
