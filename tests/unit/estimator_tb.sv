`timescale 1ns / 1ps

module estimator_tb #(
  parameter int CHANNELS = 16             // four banks of channel estimates
);

  localparam int MAX_LINES = 4096;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  // DUT
  logic [3:0]         cfg_ifo_range = 4'd2;
  logic [7:0]         cfg_soft_scale = 8'h40;
  logic               bin_valid = 1'b0;
  logic [3:0]         bin_channel = '0;
  logic [2:0]         bin_epoch = '0;
  logic               bin_antenna = 1'b0;
  logic [1:0]         bin_kind = '0;
  logic [10:0]        bin_symbol = '0;
  logic [6:0]         bin_index = '0;
  logic signed [15:0] bin_re = '0;
  logic signed [15:0] bin_im = '0;
  logic               bin_last = 1'b0;
  logic               est_stall;
  logic               abort_valid = 1'b0;
  logic [3:0]         abort_channel = '0;
  logic [2:0]         abort_epoch = '0;
  logic               pkt_end_valid = 1'b0;
  logic [3:0]         pkt_end_channel = '0;
  logic [2:0]         pkt_end_epoch = '0;
  logic               ifo_valid;
  logic [3:0]         ifo_channel;
  logic signed [4:0]  ifo_tones;
  logic               tcor_valid;
  logic [3:0]         tcor_channel;
  logic signed [15:0] tcor_drift;
  logic               est_valid;
  logic               est_ready = 1'b0;
  logic [63:0]        est_data;
  logic               est_last;

  umbriel_estimator #(.CHANNELS(CHANNELS)) dut (.*);

  // EXPECTED RESULTS
  logic [3:0]  fec_channel [MAX_LINES];
  logic [63:0] fec_data [MAX_LINES];
  logic        fec_last [MAX_LINES];
  logic        fec_used [MAX_LINES];
  int          fec_count = 0;
  logic [3:0]  ifo_expect_channel [64];
  logic [4:0]  ifo_expect_tones [64];
  logic        ifo_used [64];
  int          ifo_count = 0;
  logic [3:0]  tcor_expect_channel [MAX_LINES];
  logic [15:0] tcor_expect_drift [MAX_LINES];
  logic        tcor_used [MAX_LINES];
  int          tcor_count = 0;
  logic [3:0]  sign_channel [64];
  logic [2:0]  sign_epoch [64];
  logic [10:0] sign_symbol [64];
  logic [191:0] sign_truth [64];
  int          sign_count = 0;
  int          sign_checked = 0;
  int          sign_wrong = 0;
  int          errors = 0;
  string       case_dir;
  int          ready_percent = 100;

  task automatic load_expected();
    int fd;
    int channel;
    longint unsigned data;
    int last;
    fd = $fopen({case_dir, "/expect_fec.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/expect_fec.txt", case_dir);
    while ($fscanf(fd, "%h %h %h", channel, data, last) == 3) begin
      fec_channel[fec_count] = 4'(channel);
      fec_data[fec_count]    = data;
      fec_last[fec_count]    = last[0];
      fec_used[fec_count]    = 1'b0;
      fec_count++;
    end
    $fclose(fd);
    fd = $fopen({case_dir, "/expect_ifo.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/expect_ifo.txt", case_dir);
    while ($fscanf(fd, "%h %h", channel, last) == 2) begin
      ifo_expect_channel[ifo_count] = 4'(channel);
      ifo_expect_tones[ifo_count]   = 5'(last);
      ifo_used[ifo_count]           = 1'b0;
      ifo_count++;
    end
    $fclose(fd);
    fd = $fopen({case_dir, "/expect_tcor.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/expect_tcor.txt", case_dir);
    while ($fscanf(fd, "%h %h", channel, last) == 2) begin
      tcor_expect_channel[tcor_count] = 4'(channel);
      tcor_expect_drift[tcor_count]   = 16'(last);
      tcor_used[tcor_count]           = 1'b0;
      tcor_count++;
    end
    $fclose(fd);

    // Sent bits of the data symbols, for cases that give them
    fd = $fopen({case_dir, "/expect_signs.txt"}, "r");
    if (fd != 0) begin
      int epoch;
      int symbol;
      logic [191:0] bits;
      while ($fscanf(fd, "%h %h %h %h", channel, epoch, symbol, bits) == 4) begin
        if (sign_count == 64) $fatal(1, "more than 64 symbols in %s/expect_signs.txt", case_dir);
        sign_channel[sign_count] = 4'(channel);
        sign_epoch[sign_count]   = 3'(epoch);
        sign_symbol[sign_count]  = 11'(symbol);
        sign_truth[sign_count]   = bits;
        sign_count++;
      end
      $fclose(fd);
    end
  endtask

  // FEC MONITOR
  // Packets of different channels may interleave in any order, so each beat
  // is matched against the next unused expected beat of its channel.
  logic [3:0] packet_channel;
  logic       in_packet = 1'b0;
  int         beats_seen = 0;

  function automatic int next_fec(input logic [3:0] channel);
    for (int line = 0; line < fec_count; line++) begin
      if (!fec_used[line] && fec_channel[line] == channel) return line;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      est_ready <= ($urandom_range(99) < ready_percent);
    end
    if (rst_n && est_valid && est_ready) begin
      logic [3:0] channel;
      int line;
      channel = in_packet ? packet_channel : est_data[59:56];
      line = next_fec(channel);
      beats_seen++;
      if (line < 0) begin
        $error("unexpected FEC beat %016x channel %0d", est_data, channel);
        errors++;
      end else begin
        fec_used[line] = 1'b1;
        if (est_data !== fec_data[line] || est_last !== fec_last[line]) begin
          $error("FEC channel %0d line %0d: got %016x last %0d, expected %016x last %0d",
                 channel, line, est_data, est_last, fec_data[line], fec_last[line]);
          errors++;
        end
      end
      packet_channel <= channel;
      in_packet      <= ~est_last;
    end
  end

  // SIGN CHECK
  // Where the case gives the sent bits, every soft value of a SYMBOL packet
  // must carry the sign of its bit. A zero soft value counts as wrong.
  int packet_truth = -1;
  int packet_beat = 0;
  int packet_wrong = 0;

  always @(posedge clk) begin
    if (rst_n && est_valid && est_ready) begin
      if (!in_packet) begin
        packet_truth = -1;
        packet_beat  = 0;
        packet_wrong = 0;
        if (est_data[63:60] == 4'd1) begin
          for (int line = 0; line < sign_count; line++) begin
            if (sign_channel[line] == est_data[59:56] && sign_epoch[line] == est_data[55:53]
                && sign_symbol[line] == est_data[52:42]) begin
              packet_truth = line;
            end
          end
        end
      end else if (packet_truth >= 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int part = 0; part < 2; part++) begin
            logic [7:0] value;
            logic       negative;
            value    = est_data[16 * lane + 8 * part +: 8];
            negative = sign_truth[packet_truth][2 * (4 * packet_beat + lane) + part];
            if (value == 8'd0 || value[7] != negative) begin
              packet_wrong++;
            end
          end
        end
        packet_beat++;
        if (est_last) begin
          sign_checked++;
          sign_wrong += packet_wrong;
          if (packet_wrong > 0) begin
            $error("channel %0d epoch %0d symbol %0d: %0d of 192 signs wrong", sign_channel[packet_truth],
                   sign_epoch[packet_truth], sign_symbol[packet_truth], packet_wrong);
            errors++;
          end
        end
      end
    end
  end

  // OFFSET AND TIMING MONITORS
  always @(posedge clk) begin
    if (rst_n && ifo_valid) begin
      int line;
      line = -1;
      for (int entry = ifo_count - 1; entry >= 0; entry--) begin
        if (!ifo_used[entry] && ifo_expect_channel[entry] == ifo_channel) line = entry;
      end
      if (line < 0) begin
        $error("unexpected offset result channel %0d tones %0d", ifo_channel, ifo_tones);
        errors++;
      end else begin
        ifo_used[line] = 1'b1;
        if (ifo_tones !== ifo_expect_tones[line]) begin
          $error("offset channel %0d: got %0d, expected %0d", ifo_channel, ifo_tones,
                 $signed(ifo_expect_tones[line]));
          errors++;
        end
      end
    end
    if (rst_n && tcor_valid) begin
      int line;
      line = -1;
      for (int entry = tcor_count - 1; entry >= 0; entry--) begin
        if (!tcor_used[entry] && tcor_expect_channel[entry] == tcor_channel) line = entry;
      end
      if (line < 0) begin
        $error("unexpected timing correction channel %0d", tcor_channel);
        errors++;
      end else begin
        tcor_used[line] = 1'b1;
        if (tcor_drift !== tcor_expect_drift[line]) begin
          $error("timing channel %0d: got %0d, expected %0d", tcor_channel, tcor_drift,
                 $signed(tcor_expect_drift[line]));
          errors++;
        end
      end
    end
  end

  // INPUT RULES
  // Antenna 1 bins come exactly every other cycle, and a frame never starts
  // within 12 cycles of the last bin of an antenna 1 frame.
  int since_antenna1 = 100;
  int since_last1 = 100;
  logic in_antenna1 = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      since_antenna1 <= bin_valid && bin_antenna ? 0 : since_antenna1 + 1;
      since_last1    <= bin_valid && bin_antenna && bin_last ? 0 : since_last1 + 1;
      if (bin_valid && bin_antenna) in_antenna1 <= ~bin_last;
      if (bin_valid && bin_antenna && in_antenna1 && since_antenna1 != 1) begin
        $error("antenna 1 bins not every other cycle");
        errors++;
      end
      if (bin_valid && !in_antenna1 && !(bin_antenna && since_antenna1 == 1) && since_last1 < 12) begin
        $error("frame starts %0d cycles after an antenna 1 frame", since_last1 + 1);
        errors++;
      end
    end
  end

  // DEADLINES
  // An offset counts only if it arrives before the channel's LTF2 reaches
  // its antenna 1 pass, and a data symbol is combined only if the channel's
  // weights are in the bank when its antenna 1 pass starts. Each margin is
  // taken at the first antenna 1 bin, and the smallest is printed.
  longint      cycle = 0;
  logic [15:0] ltf1_open = '0;
  logic [15:0] ifo_seen = '0;
  longint      ifo_cycle [16];
  logic [15:0] ltf2_open = '0;
  logic [15:0] weights_seen = '0;
  longint      weights_cycle [16];
  logic [15:0] weights_before = '0;
  longint      ifo_margin = -1;
  int          ifo_margin_channel = 0;
  int          ifo_margins = 0;
  longint      weights_margin = -1;
  int          weights_margin_channel = 0;
  int          weights_margins = 0;
  logic        antenna1_open = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    weights_before <= 16'(dut.channel_weights);
    if (rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (dut.channel_weights[c] && !weights_before[c]) begin
          weights_seen[c]  <= 1'b1;
          weights_cycle[c] = cycle;
        end
      end
      if (ifo_valid) begin
        ifo_seen[ifo_channel] <= 1'b1;
        ifo_cycle[ifo_channel] = cycle;
      end
      if (bin_valid && !bin_antenna && bin_index == 7'd0 && bin_kind == 2'd0) begin
        ltf1_open[bin_channel]    <= 1'b1;
        ifo_seen[bin_channel]     <= 1'b0;
        ltf2_open[bin_channel]    <= 1'b0;
        weights_seen[bin_channel] <= 1'b0;
      end
      if (bin_valid && bin_antenna) begin
        antenna1_open <= ~bin_last;
      end
      if (bin_valid && bin_antenna && !antenna1_open && bin_kind == 2'd1 && ltf1_open[bin_channel]) begin
        ltf1_open[bin_channel] <= 1'b0;
        ltf2_open[bin_channel] <= 1'b1;
        if (!ifo_seen[bin_channel]) begin
          $error("channel %0d: LTF2 antenna 1 pass before its offset result", bin_channel);
          errors++;
        end else begin
          ifo_margins++;
          if (ifo_margin < 0 || cycle - ifo_cycle[bin_channel] < ifo_margin) begin
            ifo_margin         = cycle - ifo_cycle[bin_channel];
            ifo_margin_channel = bin_channel;
          end
        end
      end
      if (bin_valid && bin_antenna && !antenna1_open && bin_kind == 2'd2 && bin_symbol == 11'd0
          && ltf2_open[bin_channel]) begin
        ltf2_open[bin_channel] <= 1'b0;
        if (!weights_seen[bin_channel]) begin
          $error("channel %0d: first data symbol's antenna 1 pass before its weights", bin_channel);
          errors++;
        end else begin
          weights_margins++;
          if (weights_margin < 0 || cycle - weights_cycle[bin_channel] < weights_margin) begin
            weights_margin         = cycle - weights_cycle[bin_channel];
            weights_margin_channel = bin_channel;
          end
        end
      end
    end
  end

  // ADJOINT CHECK
  // Each tone's v = adj(R) h is formed here at full width from the loaded and
  // scaled R and compared with the weights engine once it has rounded it. A
  // carry that is 1 LSB off shows only where the sum sits next to a rounding
  // step, so those tones are counted.
  int adjoint_tones = 0;
  int adjoint_steps = 0;

  function automatic longint adjoint_round(input longint value);
    return (value + 32768) >>> 16;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dut.u_weights.tone_stage[8]) begin
      longint h [4];
      longint r11;
      longint r22;
      longint r12_re;
      longint r12_im;
      longint exact [4];
      for (int part = 0; part < 4; part++) begin
        h[part] = longint'(dut.u_weights.h[part]);
      end
      r11      = longint'(dut.u_weights.r11);
      r22      = longint'(dut.u_weights.r22);
      r12_re   = longint'(dut.u_weights.r12_re);
      r12_im   = longint'(dut.u_weights.r12_im);
      exact[0] = r22 * h[0] - (r12_re * h[2] - r12_im * h[3]);
      exact[1] = r22 * h[1] - (r12_re * h[3] + r12_im * h[2]);
      exact[2] = r11 * h[2] - (r12_re * h[0] + r12_im * h[1]);
      exact[3] = r11 * h[3] - (r12_re * h[1] - r12_im * h[0]);
      adjoint_tones++;
      for (int part = 0; part < 4; part++) begin
        if (adjoint_round(exact[part] - 2) != adjoint_round(exact[part] + 2)) adjoint_steps++;
        if (longint'(dut.u_weights.v[part]) != adjoint_round(exact[part])) begin
          $error("adjoint part %0d of channel %0d: got %0d, expected %0d (sum %0d)", part,
                 dut.u_weights.channel, dut.u_weights.v[part], adjoint_round(exact[part]), exact[part]);
          errors++;
        end
      end
    end
  end

  // STIMULUS
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      bin_valid     <= 1'b0;
      abort_valid   <= 1'b0;
      pkt_end_valid <= 1'b0;
    end
  endtask

  initial begin
    int fd;
    int field [10];
    int count;
    logic in_frame0;
    int drain;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "missing +case=DIR");
    void'($value$plusargs("ready=%d", ready_percent));
    load_expected();
    fd = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/stimulus.txt", case_dir);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    in_frame0 = 1'b0;
    drain = 0;
    forever begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4],
                      field[5], field[6], field[7], field[8], field[9]);
      if (count != 10) $fatal(1, "bad stimulus line");
      case (field[0])
        1: begin
          if (field[1] == 0 && !in_frame0) begin
            while (est_stall) idle(1);
          end
          in_frame0 = (field[1] == 0) && (field[9] == 0);
          @(posedge clk);
          bin_valid   <= 1'b1;
          bin_antenna <= field[1][0];
          bin_channel <= 4'(field[2]);
          bin_epoch   <= 3'(field[3]);
          bin_kind    <= 2'(field[4]);
          bin_symbol  <= 11'(field[5]);
          bin_index   <= 7'(field[6]);
          bin_re      <= 16'(field[7]);
          bin_im      <= 16'(field[8]);
          bin_last    <= field[9][0];
          if (field[1] == 1) begin
            idle(1);
            if (field[9] != 0) idle(15);
          end
        end
        2: begin
          @(posedge clk);
          bin_valid     <= 1'b0;
          abort_valid   <= 1'b1;
          abort_channel <= 4'(field[1]);
          abort_epoch   <= 3'(field[2]);
          idle(1);
        end
        3: begin
          @(posedge clk);
          bin_valid       <= 1'b0;
          pkt_end_valid   <= 1'b1;
          pkt_end_channel <= 4'(field[1]);
          pkt_end_epoch   <= 3'(field[2]);
          idle(1);
        end
        4: idle(field[1]);
        6: begin
          cfg_ifo_range  = 4'(field[1]);
          cfg_soft_scale = 8'(field[2]);
        end
        7: begin
          drain = field[1];
          break;
        end
        default: $fatal(1, "unknown stimulus operation %0d", field[0]);
      endcase
    end
    idle(drain);

    for (int line = 0; line < fec_count; line++) begin
      if (!fec_used[line]) begin
        $error("missing FEC beat: channel %0d %016x", fec_channel[line], fec_data[line]);
        errors++;
        break;
      end
    end
    for (int line = 0; line < ifo_count; line++) begin
      if (!ifo_used[line]) begin
        $error("missing offset result for channel %0d", ifo_expect_channel[line]);
        errors++;
      end
    end
    for (int line = 0; line < tcor_count; line++) begin
      if (!tcor_used[line]) begin
        $error("missing timing correction for channel %0d", tcor_expect_channel[line]);
        errors++;
        break;
      end
    end
    if (sign_checked != sign_count) begin
      $error("%0d of %0d symbols with sent bits were checked", sign_checked, sign_count);
      errors++;
    end
    if (sign_count > 0) begin
      $display("signs: %0d symbols checked, %0d of %0d signs wrong", sign_checked, sign_wrong, 192 * sign_checked);
    end
    if (beats_seen > 0 && adjoint_tones == 0) begin
      $error("no tone reached the adjoint check");
      errors++;
    end
    $display("estimator %s: %0d FEC beats, %0d offsets, %0d timing corrections, %0d errors",
             case_dir, beats_seen, ifo_count, tcor_count, errors);
    $display("adjoint: %0d tones checked, %0d parts within 2 of a rounding step", adjoint_tones, adjoint_steps);
    if (ifo_margins > 0) begin
      $display("offset margin: %0d LTF2 passes, least %0d cycles (channel %0d)", ifo_margins, ifo_margin,
               ifo_margin_channel);
    end
    if (weights_margins > 0) begin
      $display("weights margin: %0d first data symbols, least %0d cycles (channel %0d)", weights_margins,
               weights_margin, weights_margin_channel);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $fatal(1, "watchdog expired");
  end

endmodule
