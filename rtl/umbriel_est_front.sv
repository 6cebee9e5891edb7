// First pass of the estimator: LTF storage, channel estimate, covariance and antenna combining.
module umbriel_est_front
  import umbriel_pkg::*;
  import umbriel_tones_pkg::*;
  import umbriel_est_tables_pkg::*;
#(
  parameter int CHANNELS = 12,
  localparam int BANKS = (CHANNELS + 3) / 4   // channel estimate banks of four channels
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // FFT bins
  input  logic                          bin_valid,
  input  logic [CH_BITS-1:0]            bin_channel,
  input  logic [EPOCH_BITS-1:0]         bin_epoch,
  input  logic                          bin_antenna,
  input  logic [1:0]                    bin_kind,
  input  logic [SYMBOL_BITS-1:0]        bin_symbol,
  input  logic [6:0]                    bin_index,
  input  logic signed [15:0]            bin_re,
  input  logic signed [15:0]            bin_im,
  input  logic                          bin_last,

  input  logic                          abort_valid,
  input  logic [CH_BITS-1:0]            abort_channel,
  input  logic [EPOCH_BITS-1:0]         abort_epoch,

  // per-channel state
  input  logic [CHANNELS-1:0][4:0]      channel_ifo,
  input  logic [CHANNELS-1:0][3:0]      channel_norm,
  input  logic [CHANNELS-1:0][3:0]      channel_exponent,
  input  logic [CHANNELS-1:0]           channel_ltf1,
  input  logic [CHANNELS-1:0]           channel_weights,
  input  logic [CHANNELS-1:0][2:0]      channel_epoch,

  // FFT buffer 1 slots
  input  logic                          slot_free_valid,
  input  logic [1:0]                    slot_free_id,
  output logic                          slot_take,

  // frame results
  output logic                          frame_start,
  output logic [CH_BITS-1:0]            frame_channel,
  output logic [EPOCH_BITS-1:0]         frame_epoch,
  output logic [1:0]                    frame_kind,
  output logic                          ltf2_start,
  output logic                          busy,
  output logic [CH_BITS-1:0]            busy_channel,
  output logic [EPOCH_BITS-1:0]         busy_epoch,
  output logic                          done_valid,
  output logic                          done_good,
  output logic [1:0]                    done_kind,
  output logic [CH_BITS-1:0]            done_channel,
  output logic [EPOCH_BITS-1:0]         done_epoch,
  output logic [SYMBOL_BITS-1:0]        done_symbol,
  output logic [1:0]                    done_slot,
  output logic                          done_has_slot,
  output logic [3:0]                    done_exponent,

  // memories
  output logic                          fb_req,
  output logic                          fb_we,
  output logic [8:0]                    fb_addr,
  output logic [31:0]                   fb_wdata,
  input  logic [31:0]                   fb_rdata,
  output logic [BANKS-1:0]              ce_req,
  output logic                          ce_we,
  output logic [8:0]                    ce_addr,
  output logic [63:0]                   ce_wdata,
  input  logic [BANKS-1:0][63:0]        ce_rdata,
  output logic                          cov_req,
  output logic                          cov_we,
  output logic [7:0]                    cov_addr,
  output logic [63:0]                   cov_wdata,
  input  logic [63:0]                   cov_rdata,

  // shared multipliers
  output logic                          engine_quiet,
  output logic                          mult_use,
  output logic [3:0][15:0]              mult_a,
  output logic [3:0][15:0]              mult_b,
  input  logic [3:0][31:0]              product
);

  localparam int DRAIN = 12;

  // INPUT REGISTER
  logic                     in_valid;
  logic [CH_BITS-1:0]       in_channel;
  logic [EPOCH_BITS-1:0]    in_epoch;
  logic                     in_antenna;
  logic [1:0]               in_kind;
  logic [SYMBOL_BITS-1:0]   in_symbol;
  logic [6:0]               in_index;
  logic signed [15:0]       in_re;
  logic signed [15:0]       in_im;
  logic                     in_last;
  logic                     in_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_channel <= bin_channel;
    in_epoch   <= bin_epoch;
    in_antenna <= bin_antenna;
    in_kind    <= bin_kind;
    in_symbol  <= bin_symbol;
    in_index   <= bin_index;
    in_re      <= bin_re;
    in_im      <= bin_im;
    in_last    <= bin_last;
    in_first   <= bin_index == 7'd0;
  end

  // FRAME TRACKING
  logic                     job_valid;
  logic                     job_drop;
  logic                     job_has_slot;
  logic [1:0]               job_slot;
  logic [CH_BITS-1:0]       job_channel;
  logic [EPOCH_BITS-1:0]    job_epoch;
  logic [1:0]               job_kind;
  logic [SYMBOL_BITS-1:0]   job_symbol;
  logic                     ant0_done;
  logic                     ant1_busy;
  logic                     draining;
  logic [3:0]               drain_count;
  logic [6:0]               ant0_count;
  logic [15:0]              peak;
  logic [15:0]              group_touched;

  logic antenna0;
  logic antenna1;
  logic first0;
  logic first1;
  logic abort_job;
  logic abort_new;
  logic header_match;
  logic state_ok;
  logic accept1;
  logic go0;
  logic go1;
  logic finish;

  assign antenna0  = in_valid & ~in_antenna;
  assign antenna1  = in_valid & in_antenna;
  // An antenna 0 pass starts at bin 0, not after the last bin of the pass
  // before, because an abort can cut a frame short in the FFT and its last
  // bin then never comes.
  assign first0    = antenna0 & in_first;
  assign first1    = antenna1 & ~ant1_busy;
  assign abort_job = abort_valid & job_valid & (abort_channel == job_channel) & (abort_epoch == job_epoch);
  assign abort_new = abort_valid & (abort_channel == in_channel) & (abort_epoch == in_epoch);

  assign header_match = job_valid & ant0_done & (in_channel == job_channel) & (in_epoch == job_epoch)
                      & (in_kind == job_kind) & (in_symbol == job_symbol);

  always_comb begin
    case (job_kind)
      KIND_LTF1: state_ok = 1'b1;
      KIND_LTF2: state_ok = channel_ltf1[job_channel] & (channel_epoch[job_channel] == job_epoch);
      default:   state_ok = channel_weights[job_channel] & (channel_epoch[job_channel] == job_epoch);
    endcase
  end

  assign accept1 = header_match & ~job_drop & ~abort_job & state_ok;
  assign go0     = antenna0 & (first0 ? (slot_free_valid & ~abort_new) : (job_valid & ~job_drop & ~abort_job));
  assign go1     = antenna1 & (first1 ? accept1 : (job_valid & ~job_drop & ~abort_job));
  assign finish  = draining & (drain_count == 4'd0);

  assign slot_take    = first0 & slot_free_valid & ~abort_new;
  assign frame_start   = first0;
  assign frame_channel = in_channel;
  assign frame_epoch   = in_epoch;
  assign frame_kind    = in_kind;
  assign ltf2_start    = first1 & accept1 & (job_kind == KIND_LTF2);
  assign busy          = job_valid;
  assign busy_channel  = job_channel;
  assign busy_epoch    = job_epoch;

  // Job results leave when the drain ends, or early when a new frame starts
  // before the drain is over, which the input rules do not allow.
  logic [15:0] peak_next;
  logic [4:0]  peak_length;

  always_comb begin
    peak_length = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (peak[bit_index]) begin
        peak_length = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= finish | (first0 & job_valid);
    end
  end

 always_ff @(posedge clk) begin
    done_good     <= finish & ~job_drop & ~abort_job;
    done_kind     <= job_kind;
    done_channel  <= job_channel;
    done_epoch    <= job_epoch;
    done_symbol   <= job_symbol;
    done_slot     <= job_slot;
    done_has_slot <= job_has_slot;
    if (job_kind == KIND_LTF1) begin
      done_exponent <= (peak_length > 5'd15) ? 4'd15 : peak_length[3:0];
    end else begin
      done_exponent <= (peak_length >= 5'd14) ? 4'd0 : 4'(5'd14 - peak_length);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid   <= 1'b0;
      job_drop    <= 1'b0;
      ant0_done   <= 1'b0;
      ant1_busy   <= 1'b0;
      draining    <= 1'b0;
      drain_count <= 4'd0;
      ant0_count  <= 7'd0;
    end else begin
      if (abort_job) begin
        job_drop <= 1'b1;
      end
      if (finish) begin
        job_valid <= 1'b0;
        draining  <= 1'b0;
      end else if (draining) begin
        drain_count <= drain_count - 4'd1;
      end

      if (antenna0) begin
        ant0_count <= first0 ? 7'd1 : ant0_count + 7'd1;
        if (first0) begin
          job_valid <= 1'b1;
          job_drop  <= ~slot_free_valid | abort_new;
          ant0_done <= 1'b0;
          ant1_busy <= 1'b0;
          draining  <= 1'b0;
        end
        ant0_done <= in_last;
      end

      if (antenna1) begin
        if (first1) begin
          if (!accept1) begin
            job_drop <= 1'b1;
          end
        end
        ant1_busy <= ~in_last;
        if (in_last) begin
          draining    <= job_valid;
          drain_count <= 4'(DRAIN - 1);
          ant0_done   <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first0) begin
      job_channel  <= in_channel;
      job_epoch    <= in_epoch;
      job_kind     <= in_kind;
      job_symbol   <= in_symbol;
      job_slot     <= slot_free_id;
      job_has_slot <= slot_free_valid;
    end
  end

  // PEAK TRACKING
  // LTF1 keeps the bit length of the largest component of both antennas, for
  // the offset search. LTF2 keeps that of the channel estimate, for
  // normalizing. Only the length is used, so the magnitudes are ORed rather
  // than compared.
  logic signed [15:0] ltf2_h [0:3];
  logic               ltf2_h_valid;

  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    if (value == -16'sd32768) begin
      return 16'd32767;
    end
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  function automatic logic [15:0] magnitude_full(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  always_comb begin
    peak_next = peak;
    if (in_valid & (job_kind == KIND_LTF1) & (go0 | go1)) begin
      peak_next = peak_next | magnitude(in_re) | magnitude(in_im);
    end
    if (ltf2_h_valid) begin
      for (int part = 0; part < 4; part++) begin
        peak_next = peak_next | magnitude_full(ltf2_h[part]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
    end else if (first0) begin
      peak <= '0;
      if (in_kind == KIND_LTF1 && slot_free_valid && !abort_new) begin
        peak <= magnitude(in_re) | magnitude(in_im);
      end
    end else begin
      peak <= peak_next;
    end
  end

  // LTF2 SLOPE
  // A sampling offset turns LTF2 against LTF1 by a phase that grows with the
  // bin. The slope is taken from antenna 0 during the full-rate pass, as the
  // angle of P(b) conj(P(b+64)) summed over the bins b below 64, where
  // P = Y2 conj(Y1) and b and b+64 leave the FFT one after the other. Only
  // positions 0 to 95 are used, so that the angle is ready before the first
  // antenna 1 bin.
  logic [CH_BITS-1:0] front_channel;
  logic               slope_kind;
  logic               slope_read;
  logic [3:0]         slope_exponent;

  assign front_channel  = first0 ? in_channel : job_channel;
  assign slope_kind     = first0 ? (in_kind == KIND_LTF2) : (job_kind == KIND_LTF2);
  assign slope_read     = go0 & slope_kind & (in_index[1:0] != 2'b11);
  assign slope_exponent = channel_exponent[front_channel];

  // Bins are scaled by 2^(8 - exponent), up as well as down, so that LTF1's
  // peak takes 9 bits. P is rounded at a fixed bit, so a shift down only
  // would leave every P at zero below about 16 LSB a bin.
  function automatic logic signed [8:0] quantize(input logic signed [15:0] value, input logic [3:0] exponent);
    logic signed [23:0] shifted;
    shifted = $signed({value, 8'd0}) >>> exponent;
    if (shifted > 24'sd255) return 9'sd255;
    if (shifted < -24'sd256) return -9'sd256;
    return shifted[8:0];
  endfunction

  logic [6:1]         slope_valid;
  logic [6:1]         slope_odd;
  logic [8:1]         slope_last;
  logic [3:0]         slope_exponent_late [1:2];
  logic [1:0]         slope_bank [1:2];
  logic signed [8:0]  new_re [1:3];
  logic signed [8:0]  new_im [1:3];
  logic signed [8:0]  old_re;
  logic signed [8:0]  old_im;
  logic [3:0][63:0]   bank_rdata;       // banks a smaller block leaves out read as zero

  assign bank_rdata = 256'(ce_rdata);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid <= '0;
    end else begin
      slope_valid <= {slope_valid[5:1], slope_read};
    end
  end

  always_ff @(posedge clk) begin
    slope_odd              <= {slope_odd[5:1], in_index[6]};
    slope_last             <= {slope_last[7:1], in_index == 7'd125};
    slope_exponent_late[1] <= slope_exponent;
    slope_exponent_late[2] <= slope_exponent_late[1];
    slope_bank[1]          <= front_channel[3:2];
    slope_bank[2]          <= slope_bank[1];
    new_re[1]              <= quantize(in_re, slope_exponent);
    new_im[1]              <= quantize(in_im, slope_exponent);
    new_re[2]              <= new_re[1];
    new_im[2]              <= new_im[1];
    new_re[3]              <= new_re[2];
    new_im[3]              <= new_im[2];
    old_re                 <= quantize(bank_rdata[slope_bank[2]][15:0], slope_exponent_late[2]);
    old_im                 <= quantize(bank_rdata[slope_bank[2]][31:16], slope_exponent_late[2]);
  end

  // P = Y2 conj(Y1) is a rotation of Y2 by Y1, so the LTF2 rotator, which
  // is idle in this pass, takes it in stage 3. Its sums carry the rounding
  // constant 1024, which is taken out before P is rounded to 11 bits. The
  // rotator keeps its sums from bit 7 up, so 896 is 7 there.
  logic signed [21:0] rotation_re;      // bits 28:7 of the rotator's sums
  logic signed [21:0] rotation_im;
  logic signed [10:0] cross_re;
  logic signed [10:0] cross_im;
  logic signed [10:0] held_re;
  logic signed [10:0] held_im;

  always_ff @(posedge clk) begin
    cross_re <= 11'((rotation_re - 22'sd7) >>> 1);
    cross_im <= 11'((rotation_im - 22'sd7) >>> 1);
    if (slope_valid[6] && !slope_odd[6]) begin
      held_re <= cross_re;
      held_im <= cross_im;
    end
  end

  // P(b) conj(P(b+64)) takes two cycles, because pairs come every other
  // cycle: the real part in stage 6 of the odd bin and the imaginary part in
  // the cycle after, before held_re and held_im take the next even bin.
  logic               pair_first;
  logic signed [10:0] kept_re;
  logic signed [10:0] kept_im;
  logic signed [10:0] pair_a [0:1];
  logic signed [10:0] pair_b [0:1];
  logic signed [21:0] pair_term [0:1];
  logic [8:7]         pair_late;
  logic signed [27:0] slope_sum_re;
  logic signed [27:0] slope_sum_im;
  logic               slope_done;

  assign pair_first = slope_valid[6] & slope_odd[6];
  assign pair_a[0]  = pair_first ? held_re : held_im;
  assign pair_b[0]  = pair_first ? cross_re : kept_re;
  assign pair_a[1]  = pair_first ? held_im : held_re;
  assign pair_b[1]  = pair_first ? cross_im : kept_im;

  always_ff @(posedge clk) begin
    if (pair_first) begin
      kept_re <= cross_re;
      kept_im <= cross_im;
    end
    pair_term[0] <= pair_a[0] * pair_b[0];
    pair_term[1] <= pair_a[1] * pair_b[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_late  <= '0;
      slope_done <= 1'b0;
    end else begin
      pair_late  <= {pair_late[7], pair_first};
      slope_done <= pair_late[8] & slope_last[8];
    end
  end

  always_ff @(posedge clk) begin
    if (first0) begin
      slope_sum_re <= '0;
      slope_sum_im <= '0;
    end else begin
      if (pair_late[7]) begin
        slope_sum_re <= slope_sum_re + 28'(pair_term[0]) + 28'(pair_term[1]);
      end
      if (pair_late[8]) begin
        slope_sum_im <= slope_sum_im + 28'(pair_term[0]) - 28'(pair_term[1]);
      end
    end
  end

  // ANGLE OF THE SUM
  logic [27:0]        sum_magnitude;
  logic [4:0]         sum_length;
  logic [4:0]         sum_shift;
  logic signed [15:0] angle_x;
  logic signed [15:0] angle_y;
  logic               angle_start;
  logic               angle_done;
  logic [15:0]        angle;
  logic               slope_ready;
  logic signed [15:0] slope_angle;

  always_comb begin
    sum_magnitude = (slope_sum_re[27] ? 28'(-slope_sum_re) : 28'(slope_sum_re))
                  | (slope_sum_im[27] ? 28'(-slope_sum_im) : 28'(slope_sum_im));
    sum_length = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (sum_magnitude[bit_index]) begin
        sum_length = 5'(bit_index + 1);
      end
    end
    sum_shift = (sum_length > 5'd14) ? (sum_length - 5'd14) : 5'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_start <= 1'b0;
      slope_ready <= 1'b0;
    end else begin
      angle_start <= slope_done;
      if (first0) begin
        slope_ready <= 1'b0;
      end else if (angle_done) begin
        slope_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    angle_x <= 16'(slope_sum_re >>> sum_shift);
    angle_y <= 16'(slope_sum_im >>> sum_shift);
    if (angle_done) begin
      slope_angle <= angle;
    end
  end

  umbriel_est_cordic u_slope_angle (
    .clk  (clk),
    .rst_n(rst_n),
    .start(angle_start),
    .x    (angle_x),
    .y    (angle_y),
    .done (angle_done),
    .angle(angle)
  );

  // ANTENNA 1 PIPELINE
  // LTF2 reads the buffer in stage 0, so that antenna 0 can be rotated in
  // stages 2 to 4; other frames read it in stage 2. The bank is read in
  // stage 2 and the covariance in stage 6, so that the data arrives just
  // before its use and is not carried down the pipeline. Writes leave in odd
  // stages (5 and 11) so that they fall between the reads of bins that arrive
  // every other cycle.
  typedef struct packed {
    logic [1:0]             kind;
    logic [CH_BITS-1:0]     channel;
    logic [1:0]             slot;
    logic [6:0]             index;
    logic [3:0]             group;
    logic signed [1:0]      sign;
    logic                   first;
    logic [3:0]             norm;
  } stage_t;

  stage_t head;
  stage_t stage [1:11];
  logic [11:1] stage_valid;
  logic signed [15:0] y1_re [1:5];
  logic signed [15:0] y1_im [1:5];

  logic [6:0]  tone;
  logic [6:0]  ce_index;
  logic [4:0]  ifo;
  logic signed [1:0] tone_sign;

  logic [4:0] job_ifo;
  logic [3:0] job_norm;

  always_ff @(posedge clk) begin
    if (first1) begin
      job_ifo  <= channel_ifo[job_channel];
      job_norm <= channel_norm[job_channel];
    end
  end

  assign ifo       = first1 ? channel_ifo[job_channel] : job_ifo;
  assign tone      = in_index - {{2{ifo[4]}}, ifo};
  assign ce_index  = stage[2].index + {{2{job_ifo[4]}}, job_ifo};
  assign tone_sign = LTF_SIGN[tone];

  always_comb begin
    head.kind    = job_kind;
    head.channel = job_channel;
    head.slot    = job_slot;
    head.index   = in_index;
    head.group   = in_index[6:3];
    head.sign    = tone_sign;
    head.first   = first1 | ~group_touched[in_index[6:3]];
    head.norm    = first1 ? channel_norm[job_channel] : job_norm;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 11; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= go1;
      for (int s = 2; s <= 11; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[1].kind    <= head.kind;
    stage[1].channel <= head.channel;
    stage[1].slot    <= head.slot;
    stage[1].index   <= head.index;
    stage[1].group   <= head.group;
    stage[1].sign    <= head.sign;
    stage[1].first   <= head.first;
    stage[1].norm    <= head.norm;
    for (int s = 2; s <= 11; s++) begin
      stage[s].kind    <= stage[s-1].kind;
      stage[s].channel <= stage[s-1].channel;
      stage[s].group   <= stage[s-1].group;
      stage[s].sign    <= stage[s-1].sign;
      stage[s].slot    <= stage[s-1].slot;
      stage[s].index   <= stage[s-1].index;
      if (s <= 8) begin
        stage[s].first <= stage[s-1].first;
      end
      if (s <= 5) begin
        stage[s].norm <= stage[s-1].norm;
      end
    end
    y1_re[1] <= in_re;
    y1_im[1] <= in_im;
    for (int s = 2; s <= 5; s++) begin
      y1_re[s] <= y1_re[s-1];
      y1_im[s] <= y1_im[s-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_touched <= '0;
    end else if (go1) begin
      if (first1) begin
        group_touched <= (tone_sign != 2'sd0) ? (16'(1) << in_index[6:3]) : 16'd0;
      end else if (tone_sign != 2'sd0) begin
        group_touched <= group_touched | (16'(1) << in_index[6:3]);
      end
    end
  end

  // READ DATA
  logic signed [15:0] y0_re;
  logic signed [15:0] y0_im;
  logic [63:0]        ce_data;

  assign y0_re   = fb_rdata[15:0];
  assign y0_im   = fb_rdata[31:16];
  assign ce_data = bank_rdata[stage[4].channel[3:2]];

  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) return 16'sd32767;
    if (value < -32'sd32768) return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] apply_sign(input logic signed [15:0] value, input logic signed [1:0] sign);
    if (sign == 2'sd0) return 16'sd0;
    if (sign[1]) return (value == -16'sd32768) ? 16'sd32767 : -value;
    return value;
  endfunction

  function automatic logic signed [15:0] normalize(input logic signed [15:0] value, input logic [3:0] amount);
    logic signed [31:0] wide;
    wide = 32'(value) <<< amount;
    return saturate16(wide);
  endfunction

  // LTF2 ROTATION
  // LTF2 is turned back by the phase slope measured against LTF1 before the
  // average and the residual. The sine index of a bin is found from the
  // incoming bin number, so that the sine and cosine are registered by stage 1.
  logic signed [22:0] rotation_product;
  logic [7:0]         rotation_index;
  logic signed [11:0] rotation_cos [1:2];
  logic signed [11:0] rotation_sin [1:2];

  assign rotation_product = slope_angle * $signed(bin_index);

  always_ff @(posedge clk) begin
    rotation_index <= 8'((rotation_product + 23'sd8192) >>> 14);
  end

  function automatic logic signed [11:0] quarter(input logic [6:0] index);
    return SINE_QUARTER[index];
  endfunction

  always_ff @(posedge clk) begin
    case (rotation_index[7:6])
      2'd0: begin
        rotation_sin[1] <= quarter({1'b0, rotation_index[5:0]});
        rotation_cos[1] <= quarter(7'd64 - {1'b0, rotation_index[5:0]});
      end
      2'd1: begin
        rotation_sin[1] <= quarter(7'd64 - {1'b0, rotation_index[5:0]});
        rotation_cos[1] <= -quarter({1'b0, rotation_index[5:0]});
      end
      2'd2: begin
        rotation_sin[1] <= -quarter({1'b0, rotation_index[5:0]});
        rotation_cos[1] <= -quarter(7'd64 - {1'b0, rotation_index[5:0]});
      end
      default: begin
        rotation_sin[1] <= -quarter(7'd64 - {1'b0, rotation_index[5:0]});
        rotation_cos[1] <= quarter({1'b0, rotation_index[5:0]});
      end
    endcase
    rotation_cos[2] <= rotation_cos[1];
    rotation_sin[2] <= rotation_sin[1];
  end

  // Bins come every other cycle, so one rotator takes antenna 1 in stage 1
  // and antenna 0 in stage 2. In the antenna 0 pass it serves the slope. Its four products are split as in
  // umbriel_est_mult, and the second stage adds all eight halves and the
  // rounding at once, so the rotated value leaves a register.
  logic signed [15:0] rotate_re;
  logic signed [15:0] rotate_im;
  logic signed [11:0] rotate_cos;
  logic signed [11:0] rotate_sin;
  logic signed [6:0]  cos_low;
  logic signed [6:0]  sin_low;
  logic signed [22:0] rotate_low [0:3];
  logic signed [21:0] rotate_high [0:3];
  logic signed [28:0] rotation_sum_re;
  logic signed [28:0] rotation_sum_im;
  logic signed [15:0] rotated0_re;
  logic signed [15:0] rotated0_im;
  logic signed [15:0] rotated1_re;
  logic signed [15:0] rotated1_im;

  always_comb begin
    if (slope_valid[3]) begin
      rotate_re  = 16'(new_re[3]);
      rotate_im  = 16'(new_im[3]);
      rotate_cos = 12'(old_re);
      rotate_sin = 12'(old_im);
    end else if (stage_valid[1]) begin
      rotate_re  = y1_re[1];
      rotate_im  = y1_im[1];
      rotate_cos = rotation_cos[1];
      rotate_sin = rotation_sin[1];
    end else begin
      rotate_re  = y0_re;
      rotate_im  = y0_im;
      rotate_cos = rotation_cos[2];
      rotate_sin = rotation_sin[2];
    end
  end
  assign cos_low    = {1'b0, rotate_cos[5:0]};
  assign sin_low    = {1'b0, rotate_sin[5:0]};

  always_ff @(posedge clk) begin
    rotate_low[0]  <= rotate_re * cos_low;
    rotate_high[0] <= rotate_re * $signed(rotate_cos[11:6]);
    rotate_low[1]  <= rotate_im * sin_low;
    rotate_high[1] <= rotate_im * $signed(rotate_sin[11:6]);
    rotate_low[2]  <= rotate_im * cos_low;
    rotate_high[2] <= rotate_im * $signed(rotate_cos[11:6]);
    rotate_low[3]  <= rotate_re * sin_low;
    rotate_high[3] <= rotate_re * $signed(rotate_sin[11:6]);
  end

  assign rotation_sum_re = 29'(rotate_low[0]) + (29'(rotate_high[0]) <<< 6) + 29'(rotate_low[1])
                         + (29'(rotate_high[1]) <<< 6) + 29'sd1024;
  assign rotation_sum_im = 29'(rotate_low[2]) + (29'(rotate_high[2]) <<< 6) - 29'(rotate_low[3])
                         - (29'(rotate_high[3]) <<< 6) + 29'sd1024;

  // No user reads below bit 7, so those bits are not registered.
  always_ff @(posedge clk) begin
    rotation_re <= rotation_sum_re[28:7];
    rotation_im <= rotation_sum_im[28:7];
  end

  function automatic logic signed [15:0] unit_scale(input logic signed [21:0] value);
    logic signed [17:0] scaled;
    scaled = 18'(value >>> 4);
    if (scaled > 18'sd32767) return 16'sd32767;
    if (scaled < -18'sd32768) return -16'sd32768;
    return scaled[15:0];
  endfunction

  assign rotated0_re = unit_scale(rotation_re);
  assign rotated0_im = unit_scale(rotation_im);

  // STAGE 4: BANK DATA
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      rotated1_re <= unit_scale(rotation_re);
      rotated1_im <= unit_scale(rotation_im);
    end
  end

  logic signed [15:0] a_re [0:1];
  logic signed [15:0] a_im [0:1];

  assign a_re[0] = ce_data[15:0];
  assign a_im[0] = ce_data[31:16];
  assign a_re[1] = ce_data[47:32];
  assign a_im[1] = ce_data[63:48];

  function automatic logic signed [15:0] half_signed(input logic signed [15:0] a, input logic signed [15:0] b,
                                                     input logic subtract);
    logic signed [16:0] total;
    total = subtract ? (17'(a) - 17'(b)) : (17'(a) + 17'(b));
    return total[16:1];
  endfunction

  // One normalizer serves antenna 0 in stage 4 and antenna 1 in stage 5,
  // which no other bin of the pass occupies.
  logic signed [15:0] unscaled_re;
  logic signed [15:0] unscaled_im;
  logic [3:0]         scale_norm;
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;

  assign unscaled_re = stage_valid[5] ? y1_re[5] : y0_re;
  assign unscaled_im = stage_valid[5] ? y1_im[5] : y0_im;
  assign scale_norm  = stage_valid[5] ? stage[5].norm : stage[4].norm;
  assign scaled_re   = normalize(unscaled_re, scale_norm);
  assign scaled_im   = normalize(unscaled_im, scale_norm);

  // STAGE 5 OPERANDS
  logic [63:0]        ltf_word;
  logic signed [15:0] e_re [0:1];
  logic signed [15:0] e_im [0:1];
  logic signed [15:0] w_re [0:1];
  logic signed [15:0] w_im [0:1];
  logic signed [15:0] yn_re [0:1];
  logic signed [15:0] yn_im [0:1];

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      if (stage[4].kind == KIND_LTF1) begin
        ltf_word <= {y1_im[4], y1_re[4], y0_im, y0_re};
      end else begin
        ltf_word <= {apply_sign(half_signed(a_im[1], rotated1_im, 1'b0), stage[4].sign),
                     apply_sign(half_signed(a_re[1], rotated1_re, 1'b0), stage[4].sign),
                     apply_sign(half_signed(a_im[0], rotated0_im, 1'b0), stage[4].sign),
                     apply_sign(half_signed(a_re[0], rotated0_re, 1'b0), stage[4].sign)};
      end
      e_re[0]  <= half_signed(a_re[0], rotated0_re, 1'b1);
      e_im[0]  <= half_signed(a_im[0], rotated0_im, 1'b1);
      e_re[1]  <= half_signed(a_re[1], rotated1_re, 1'b1);
      e_im[1]  <= half_signed(a_im[1], rotated1_im, 1'b1);
      w_re[0]  <= a_re[0];
      w_im[0]  <= a_im[0];
      w_re[1]  <= a_re[1];
      w_im[1]  <= a_im[1];
      yn_re[0] <= scaled_re;
      yn_im[0] <= scaled_im;
    end
    if (stage_valid[5]) begin
      yn_re[1] <= scaled_re;
      yn_im[1] <= scaled_im;
    end
  end

  always_comb begin
    ltf2_h_valid = stage_valid[5] & (stage[5].kind == KIND_LTF2) & (stage[5].sign != 2'sd0);
    ltf2_h[0]    = ltf_word[15:0];
    ltf2_h[1]    = ltf_word[31:16];
    ltf2_h[2]    = ltf_word[47:32];
    ltf2_h[3]    = ltf_word[63:48];
  end

  // MULTIPLIERS
  // Stage 5 issues the first four products of a bin and stage 6 the other
  // four: |E0|^2 and |E1|^2 then E0 conj(E1) for LTF2, conj(w0) y0 then
  // conj(w1) y1 for data. LTF1 needs no products.
  logic is_ltf2_a;
  logic is_ltf2_b;

  assign is_ltf2_a = stage[5].kind == KIND_LTF2;
  assign is_ltf2_b = stage[6].kind == KIND_LTF2;
  assign mult_use  = (stage_valid[5] & (stage[5].kind != KIND_LTF1))
                   | (stage_valid[6] & (stage[6].kind != KIND_LTF1));

  // The first antenna 1 product of a frame comes at least 32 cycles after
  // this falls, which covers a whole tone of the weights. A dropped frame
  // issues no products, which also releases a frame whose antenna 1 pass
  // was flushed by an abort. An LTF1 frame leaves the multipliers to the
  // offset search for its whole pass, so that the searches of LTF1 frames
  // arriving back to back keep pace with them.
  logic products_in_flight;

  assign products_in_flight = stage_valid[1] | stage_valid[2] | stage_valid[3] | stage_valid[4]
                            | stage_valid[5] | stage_valid[6];
  assign engine_quiet       = ~job_valid | (job_drop & ~products_in_flight) | (job_kind == KIND_LTF1)
                            | (~ant0_done & ~ant1_busy & ~draining & (ant0_count < 7'd96));

  always_comb begin
    if (stage_valid[5]) begin
      if (is_ltf2_a) begin
        mult_a = {e_im[1], e_re[1], e_im[0], e_re[0]};
        mult_b = {e_im[1], e_re[1], e_im[0], e_re[0]};
      end else begin
        mult_a = {w_im[0], w_re[0], w_im[0], w_re[0]};
        mult_b = {yn_re[0], yn_im[0], yn_im[0], yn_re[0]};
      end
    end else if (is_ltf2_b) begin
      mult_a = {e_re[0], e_im[0], e_im[0], e_re[0]};
      mult_b = {e_im[1], e_re[1], e_im[1], e_re[1]};
    end else begin
      mult_a = {w_im[1], w_re[1], w_im[1], w_re[1]};
      mult_b = {yn_re[1], yn_im[1], yn_im[1], yn_re[1]};
    end
  end

  // PRODUCT SUMS
  logic signed [31:0] term [0:3];
  logic signed [32:0] sum_a [0:1];
  logic signed [32:0] sum_b [0:1];
  logic signed [33:0] total_re;
  logic signed [33:0] total_im;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      term[m] = signed'(product[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      sum_a[0] <= 33'(term[0]) + 33'(term[1]);
      sum_a[1] <= (stage[7].kind == KIND_LTF2) ? (33'(term[2]) + 33'(term[3]))
                                               : (33'(term[2]) - 33'(term[3]));
    end
    if (stage_valid[8]) begin
      sum_b[0] <= 33'(term[0]) + 33'(term[1]);
      sum_b[1] <= 33'(term[2]) - 33'(term[3]);
    end
  end

  // COMBINED SYMBOL
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;

  function automatic logic signed [15:0] combine_round(input logic signed [33:0] value);
    logic signed [33:0] scaled;
    scaled = value >>> 13;
    if (scaled > 34'sd32767) return 16'sd32767;
    if (scaled < -34'sd32768) return -16'sd32768;
    return scaled[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      total_re <= 34'(sum_a[0]) + 34'(sum_b[0]);
      total_im <= 34'(sum_a[1]) + 34'(sum_b[1]);
    end
    if (stage_valid[10]) begin
      z_re <= combine_round(total_re);
      z_im <= combine_round(total_im);
    end
  end

  // COVARIANCE UPDATE
  // The word keeps a shared exponent that only grows, so the mantissas are
  // shifted up by the stored exponent, summed, and renormalized. Two lanes
  // do the shift and add, for r11 and r22 in stage 8 straight from the read
  // data and for r12 in stage 9, and the word is written in stage 11.
  logic [63:0]        cov_old;
  logic [4:0]         old_exponent;
  logic signed [14:0] old_r12_re;
  logic signed [14:0] old_r12_im;
  logic [4:0]         kept_exponent;
  logic signed [14:0] kept_r12_re;
  logic signed [14:0] kept_r12_im;

  assign cov_old      = stage[8].first ? 64'd0 : cov_rdata;
  assign old_exponent = cov_old[62:58];
  assign old_r12_re   = cov_old[29:15];
  assign old_r12_im   = cov_old[14:0];

  logic               lane_late;
  logic [4:0]         lane_shift;
  logic signed [14:0] lane_old [0:1];
  logic signed [32:0] lane_sum [0:1];
  logic signed [39:0] lane_acc [0:1];

  assign lane_late   = stage_valid[9];
  assign lane_shift  = lane_late ? kept_exponent : old_exponent;
  assign lane_old[0] = lane_late ? kept_r12_re : 15'(cov_old[57:44]);
  assign lane_old[1] = lane_late ? kept_r12_im : 15'(cov_old[43:30]);
  assign lane_sum[0] = lane_late ? sum_b[0] : sum_a[0];
  assign lane_sum[1] = lane_late ? sum_b[1] : sum_a[1];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_acc[lane] = (40'(lane_old[lane]) <<< lane_shift) + 40'(lane_sum[lane]);
    end
  end

  logic signed [39:0] acc [0:3];
  logic [39:0]        acc_max;
  logic [4:0]         new_exponent;
  logic [5:0]         max_length;
  logic [63:0]        cov_word;

  function automatic logic signed [14:0] saturate15(input logic signed [39:0] value);
    if (value > 40'sd16383) return 15'sd16383;
    if (value < -40'sd16384) return -15'sd16384;
    return value[14:0];
  endfunction

  assign acc_max = (acc[0] > acc[1]) ? acc[0] : acc[1];

  always_comb begin
    max_length = 6'd0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (acc_max[bit_index]) begin
        max_length = 6'(bit_index + 1);
      end
    end
  end

  // Each value is read in the stage after it is written and before the next
  // bin, two cycles behind, writes it again.
  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      acc[0]        <= lane_acc[0];
      acc[1]        <= lane_acc[1];
      kept_exponent <= old_exponent;
      kept_r12_re   <= old_r12_re;
      kept_r12_im   <= old_r12_im;
    end
    if (stage_valid[9]) begin
      acc[2]       <= lane_acc[0];
      acc[3]       <= lane_acc[1];
      new_exponent <= kept_exponent;
      if (max_length > 6'd14 && (max_length - 6'd14) > {1'b0, kept_exponent}) begin
        new_exponent <= 5'(max_length - 6'd14);
      end
    end
    if (stage_valid[10]) begin
      cov_word <= {1'b0, new_exponent, 14'(acc[0] >>> new_exponent), 14'(acc[1] >>> new_exponent),
                   saturate15(acc[2] >>> new_exponent), saturate15(acc[3] >>> new_exponent)};
    end
  end

  // MEMORY REQUESTS
  logic fb_write_data;
  logic ce_write;
  logic cov_read;
  logic cov_write;

  assign fb_write_data = stage_valid[11] & (stage[11].kind == KIND_DATA);
  assign ce_write      = stage_valid[5] & (stage[5].kind != KIND_DATA);
  assign cov_read      = stage_valid[6] & (stage[6].kind == KIND_LTF2) & (stage[6].sign != 2'sd0);
  assign cov_write     = stage_valid[11] & (stage[11].kind == KIND_LTF2) & (stage[11].sign != 2'sd0);

  always_comb begin
    fb_req   = 1'b0;
    fb_we    = 1'b0;
    fb_addr  = '0;
    fb_wdata = '0;
    if (go0) begin
      fb_req   = 1'b1;
      fb_we    = 1'b1;
      fb_addr  = {first0 ? slot_free_id : job_slot, in_index};
      fb_wdata = {in_im, in_re};
    end else if (go1 && job_kind == KIND_LTF2) begin
      fb_req   = 1'b1;
      fb_addr  = {job_slot, in_index};
    end else if (stage_valid[2] && stage[2].kind != KIND_LTF2) begin
      fb_req   = 1'b1;
      fb_addr  = {stage[2].slot, stage[2].index};
    end else if (fb_write_data) begin
      fb_req   = 1'b1;
      fb_we    = 1'b1;
      fb_addr  = {stage[11].slot, stage[11].index};
      fb_wdata = {z_im, z_re};
    end
  end

  // LTF1 only writes the bank, so an offset search of the same bank can
  // read in every other cycle of an LTF1 pass.
  always_comb begin
    ce_req   = '0;
    ce_we    = 1'b0;
    ce_addr  = '0;
    ce_wdata = ltf_word;
    if (stage_valid[2] && stage[2].kind != KIND_LTF1) begin
      ce_req[stage[2].channel[3:2]] = 1'b1;
      ce_addr      = {stage[2].channel[1:0], (stage[2].kind == KIND_DATA) ? ce_index : stage[2].index};
    end else if (slope_read) begin
      ce_req[front_channel[3:2]] = 1'b1;
      ce_addr      = {front_channel[1:0], in_index};
    end else if (ce_write) begin
      ce_req[stage[5].channel[3:2]] = 1'b1;
      ce_we        = 1'b1;
      ce_addr      = {stage[5].channel[1:0], stage[5].index};
    end
  end

  always_comb begin
    cov_req   = 1'b0;
    cov_we    = 1'b0;
    cov_addr  = '0;
    cov_wdata = cov_word;
    if (cov_read) begin
      cov_req  = 1'b1;
      cov_addr = {stage[6].channel, stage[6].group};
    end else if (cov_write) begin
      cov_req  = 1'b1;
      cov_we   = 1'b1;
      cov_addr = {stage[11].channel, stage[11].group};
    end
  end

  // The rotation of the first antenna 1 bin is looked up in the cycle before
  // it, so the angle must be ready a cycle ahead of an accepted LTF2 pass.
  logic slope_ready_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_ready_late <= 1'b0;
    end else begin
      slope_ready_late <= slope_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(first1 && accept1 && job_kind == KIND_LTF2) || slope_ready_late)
        else $error("LTF2 slope not ready at the first antenna 1 bin");
      assert (!(slope_read && (stage_valid[2] || ce_write)))
        else $error("slope read meets a bank access of antenna 1");
      assert (!(slope_valid[3] && (stage_valid[1] || stage_valid[2])))
        else $error("slope product meets an LTF2 rotation");
    end
  end

endmodule
