// Second pass of the estimator: pilot phase and slope, tone correction, soft symbols and FEC packets.
module umbriel_est_output
  import umbriel_pkg::*;
  import umbriel_tones_pkg::*;
  import umbriel_est_tables_pkg::*;
#(
  parameter int CHANNELS = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // symbol queue
  input  logic                          job_valid,
  input  logic [1:0]                    job_slot,
  input  logic [CH_BITS-1:0]            job_channel,
  input  logic [EPOCH_BITS-1:0]         job_epoch,
  input  logic [SYMBOL_BITS-1:0]        job_symbol,
  input  logic                          job_drop,
  output logic                          job_take,
  output logic                          slot_release,
  output logic [1:0]                    slot_release_id,
  output logic                          active,
  output logic                          tones_active,
  output logic [CH_BITS-1:0]            active_channel,
  output logic [EPOCH_BITS-1:0]         active_epoch,

  // markers
  input  logic [CHANNELS-1:0]           end_request,
  input  logic [CHANNELS-1:0][2:0]      end_epoch,
  output logic                          end_sent,
  output logic [CH_BITS-1:0]            end_sent_channel,
  output logic [CHANNELS-1:0]           end_drop,
  input  logic                          abort_valid,
  input  logic [CH_BITS-1:0]            abort_channel,
  input  logic [EPOCH_BITS-1:0]         abort_epoch,

  // per-channel values
  input  logic [CHANNELS-1:0][7:0]      channel_sinr,
  input  logic [CHANNELS-1:0][4:0]      channel_ifo,
  input  logic                          tcor_restart,
  input  logic [CH_BITS-1:0]            tcor_restart_channel,
  input  logic [7:0]                    soft_scale,

  // memories
  output logic                          fb_req,
  output logic [8:0]                    fb_addr,
  input  logic                          fb_grant,
  input  logic [31:0]                   fb_rdata,
  output logic                          cov_req,
  output logic [7:0]                    cov_addr,
  input  logic                          cov_grant,
  input  logic [63:0]                   cov_rdata,

  // timing correction
  output logic                          tcor_valid,
  output logic [CH_BITS-1:0]            tcor_channel,
  output logic signed [15:0]            tcor_drift,

  // FEC beats
  output logic                          est_valid,
  input  logic                          est_ready,
  output logic [63:0]                   est_data,
  output logic                          est_last,

  // shared multipliers
  input  logic                          front_quiet,
  input  logic                          weights_hold,
  output logic                          engine_busy,
  output logic                          mult_use,
  output logic [3:0][17:0]              mult_a,
  output logic [3:0][16:0]              mult_b,
  input  logic [3:0][34:0]              product
);

  typedef enum logic [4:0] {
    IDLE, MARKER, SETUP, LEVELS, HEADER, PILOT_READ, PILOT_WAIT, PILOT_LOAD, PILOT_CORDIC,
    PILOT_MULT, SLOPE_MULT, PHASE_MULT, FIT_DONE, TONES, FINISH
  } state_t;

  state_t                   state;
  logic [CH_BITS-1:0]       channel;
  logic [EPOCH_BITS-1:0]    epoch;
  logic [SYMBOL_BITS-1:0]   symbol;
  logic [1:0]               slot;
  logic                     header_sent;

  // PER-CHANNEL FEC STATE
  logic [CHANNELS-1:0]                  sent_any;
  logic [CHANNELS-1:0][2:0]             sent_epoch;
  logic [CHANNELS-1:0][SYMBOL_BITS-1:0] next_index;
  logic [CHANNELS-1:0]                  abort_pending;
  logic [CHANNELS-1:0][2:0]             abort_pending_epoch;
  logic [CHANNELS-1:0]                  tcor_first;
  logic [CHANNELS-1:0][7:0]             delta_previous;

  // BEAT QUEUE
  // Four beats deep. The tone walker issues a tone only while the tones in
  // flight and the queued beats fit, so read data in flight is never lost.
  logic [63:0] queue_data [0:3];
  logic        queue_last [0:3];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic [63:0] queue_push_data;
  logic        queue_push_last;
  logic        queue_pop;

  assign queue_pop = (queue_count != 3'd0) & (~est_valid | est_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      est_valid   <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_pop) begin
        est_valid <= 1'b1;
      end else if (est_ready) begin
        est_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= queue_push_data;
      queue_last[queue_write] <= queue_push_last;
    end
    if (queue_pop) begin
      est_data <= queue_data[queue_read];
      est_last <= queue_last[queue_read];
    end
  end

  // JOB AND MARKER SELECTION
  logic                 marker_found;
  logic                 marker_is_end;
  logic [CH_BITS-1:0]   marker_channel;
  logic [63:0]          marker_beat;
  logic                 marker_push;
  logic [CHANNELS-1:0]  end_has_symbols;
  logic [CHANNELS-1:0]  end_marker;

  // An END beat carries the number of symbols its epoch sent. The END of an
  // epoch that sent none is handed back to the estimator at once and never
  // becomes a marker, which keeps the compare off the queue's write path.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      end_has_symbols[c] = sent_any[c] && sent_epoch[c] == end_epoch[c];
    end
  end

  assign end_marker  = end_request & end_has_symbols;
  assign end_drop    = end_request & ~end_has_symbols;
  assign marker_push = (state == MARKER) & marker_found & (queue_count < 3'd4);

  always_comb begin
    marker_found   = 1'b0;
    marker_is_end  = 1'b0;
    marker_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (end_marker[c]) begin
        marker_found   = 1'b1;
        marker_is_end  = 1'b1;
        marker_channel = CH_BITS'(c);
      end
    end
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (abort_pending[c]) begin
        marker_found   = 1'b1;
        marker_is_end  = 1'b0;
        marker_channel = CH_BITS'(c);
      end
    end
    if (marker_is_end) begin
      marker_beat = {FEC_END, marker_channel, end_epoch[marker_channel], next_index[marker_channel], 42'd0};
    end else begin
      marker_beat = {FEC_ABORT, marker_channel, abort_pending_epoch[marker_channel],
                     next_index[marker_channel], 42'd0};
    end
  end

  logic abort_job;
  assign abort_job = abort_valid & (state != IDLE) & (state != MARKER)
                   & (abort_channel == channel) & (abort_epoch == epoch);

  assign job_take        = (state == IDLE) & ~marker_found & job_valid;
  assign active          = (state != IDLE) & (state != MARKER);
  assign tones_active    = (state == FIT_DONE) | (state == TONES);
  assign active_channel  = channel;
  assign active_epoch    = epoch;
  assign end_sent        = (state == MARKER) & marker_found & marker_is_end & (queue_count < 3'd4);
  assign end_sent_channel = marker_channel;

  // SYMBOL SETUP
  // The pilot set is the symbol index mod 13 and the first pilot value is
  // bit 8n mod 511 of the PN sequence; both are found over a few cycles.
  logic [3:0]   setup_step;
  logic [10:0]  remainder;
  logic [3:0]   pilot_set;
  logic [8:0]   pn_base;
  logic [13:0]  pn_product;
  logic [9:0]   pn_fold;

  assign pn_product = {symbol, 3'd0};
  assign pn_fold    = 10'(pn_product[8:0]) + 10'(pn_product[13:9]);

  // GROUP SINR LEVELS
  logic [4:0]        level_issue;
  logic [4:0]        level_count;
  logic [1:0]        level_valid;
  logic [3:0]        level_group [1:2];
  logic signed [7:0] level [0:15];

  // PILOTS
  logic [2:0]         pilot;
  logic [6:0]         pilot_bin;
  logic [8:0]         pn_index;
  logic [9:0]         pn_sum;
  logic               pilot_value;
  logic signed [15:0] pilot_re;
  logic signed [15:0] pilot_im;
  logic               cordic_start;
  logic               cordic_done;
  logic [15:0]        cordic_angle;
  logic [15:0]        angle_previous;
  logic signed [19:0] unwrapped;
  logic signed [22:0] unwrapped_sum;
  logic signed [33:0] numerator;
  logic signed [31:0] slope;
  logic signed [23:0] phase;

  assign pilot_bin   = 7'(PILOT_TONE[pilot_set][pilot]);
  assign pn_sum      = 10'(pn_base) + 10'(pilot);
  assign pn_index    = (pn_sum >= 10'd511) ? 9'(pn_sum - 10'd511) : pn_sum[8:0];

  // The pilot's PN bit is registered ahead of PILOT_LOAD. The pilot counter
  // and the PN base settle at least two cycles before it (PILOT_READ and
  // PILOT_WAIT), and the lookup is too deep to share a cycle with the
  // negation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_value <= 1'b0;
    end else begin
      pilot_value <= PILOT_PN[pn_index];
    end
  end

  umbriel_est_cordic u_cordic (
    .clk  (clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .x    (pilot_re),
    .y    (pilot_im),
    .done (cordic_done),
    .angle(cordic_angle)
  );

  logic               serial_start;
  logic signed [33:0] serial_a;
  logic signed [17:0] serial_b;
  logic               serial_done;
  logic signed [51:0] serial_product;

  umbriel_est_serial_mult u_serial (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (serial_start),
    .a      (serial_a),
    .b      (serial_b),
    .done   (serial_done),
    .product(serial_product)
  );

  logic signed [15:0] angle_step;
  logic signed [19:0] unwrapped_next;

  assign angle_step     = cordic_angle - angle_previous;
  assign unwrapped_next = (pilot == 3'd0) ? 20'(signed'(cordic_angle)) : (unwrapped + 20'(angle_step));

  // TONE WALK
  logic [9:1]         tone_valid;
  logic signed [6:0]  tone;
  logic [6:0]         tone_bin;
  logic               tone_data;
  logic [23:0]        angle;
  logic [4:0]         reserved;
  logic               walk_done;
  logic               can_issue;
  logic               issue;

  // The group levels are stored by received bin, which is the tone moved by
  // the integer offset.
  logic [6:0] level_bin;

  assign tone_bin  = 7'(tone);
  assign level_bin = tone_bin + {{2{channel_ifo[channel][4]}}, channel_ifo[channel]};
  assign tone_data = ACTIVE_MASK[tone_bin] & ~PILOT_MASK[pilot_set][tone_bin];
  // A tone uses the multipliers in stages 3 and 6, so no tone issues three
  // cycles after another.
  logic engine_ok;

  assign engine_ok = front_quiet & ~weights_hold & ~tone_valid[3];
  assign can_issue = ((5'(reserved) + {queue_count, 2'd0}) < 5'd16) & engine_ok;
  assign issue     = (state == TONES) & ~walk_done & tone_data & can_issue & fb_grant;

  // MEMORY REQUESTS
  always_comb begin
    fb_req  = 1'b0;
    fb_addr = {slot, pilot_bin};
    if (state == PILOT_READ) begin
      fb_req = 1'b1;
    end else if (state == TONES && !walk_done && tone_data && can_issue) begin
      fb_req  = 1'b1;
      fb_addr = {slot, tone_bin};
    end
  end

  assign cov_req  = (state == LEVELS) & (level_issue < 5'd16);
  assign cov_addr = {channel, level_issue[3:0]};

  // CONTROL
  logic signed [51:0] slope_product;
  assign slope_product = serial_product >>> SLOPE_SHIFT[pilot_set];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      slot_release <= 1'b0;
      tcor_valid   <= 1'b0;
      cordic_start <= 1'b0;
      serial_start <= 1'b0;
      header_sent  <= 1'b0;
      level_valid  <= '0;
    end else begin
      slot_release <= 1'b0;
      tcor_valid   <= 1'b0;
      cordic_start <= 1'b0;
      serial_start <= 1'b0;
      level_valid  <= {level_valid[0], cov_req & cov_grant};
      case (state)
        IDLE: begin
          header_sent <= 1'b0;
          if (marker_found) begin
            state <= MARKER;
          end else if (job_valid) begin
            if (job_drop) begin
              slot_release <= 1'b1;
            end else begin
              state <= SETUP;
            end
          end
        end
        MARKER: begin
          if (!marker_found || queue_count < 3'd4) begin
            state <= IDLE;
          end
        end
        SETUP: begin
          if (setup_step == 4'd8) begin
            state <= LEVELS;
          end
        end
        LEVELS: begin
          if (level_count == 5'd16) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (queue_count < 3'd4) begin
            state       <= PILOT_READ;
            header_sent <= 1'b1;
          end
        end
        PILOT_READ: begin
          if (fb_grant) begin
            state <= PILOT_WAIT;
          end
        end
        PILOT_WAIT: begin
          state <= PILOT_LOAD;
        end
        PILOT_LOAD: begin
          state        <= PILOT_CORDIC;
          cordic_start <= 1'b1;
        end
        PILOT_CORDIC: begin
          if (cordic_done) begin
            state        <= PILOT_MULT;
            serial_start <= 1'b1;
          end
        end
        PILOT_MULT: begin
          if (serial_done) begin
            if (pilot == 3'd7) begin
              state        <= SLOPE_MULT;
              serial_start <= 1'b1;
            end else begin
              state <= PILOT_READ;
            end
          end
        end
        SLOPE_MULT: begin
          if (serial_done) begin
            state        <= PHASE_MULT;
            serial_start <= 1'b1;
          end
        end
        PHASE_MULT: begin
          if (serial_done) begin
            state      <= FIT_DONE;
            tcor_valid <= 1'b1;
          end
        end
        FIT_DONE: begin
          state <= TONES;
        end
        TONES: begin
          if (walk_done && reserved == 5'd0) begin
            state <= FINISH;
          end
        end
        default: begin
          state        <= IDLE;
          slot_release <= 1'b1;
        end
      endcase
      if (abort_job && !header_sent && state != FINISH) begin
        state        <= IDLE;
        slot_release <= 1'b1;
      end
    end
  end

  assign slot_release_id = slot;

  // SETUP, LEVELS AND FIT DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        channel    <= marker_found ? marker_channel : job_channel;
        epoch      <= job_epoch;
        symbol     <= job_symbol;
        slot       <= job_slot;
        setup_step <= '0;
        remainder  <= job_symbol;
      end
      SETUP: begin
        setup_step <= setup_step + 4'd1;
        if (setup_step < 4'd8) begin
          if (remainder >= (11'd13 << (3'd7 - setup_step[2:0]))) begin
            remainder <= remainder - (11'd13 << (3'd7 - setup_step[2:0]));
          end
        end else begin
          pilot_set <= remainder[3:0];
          pn_base   <= (pn_fold >= 10'd511) ? 9'(pn_fold - 10'd511) : pn_fold[8:0];
        end
        level_issue <= '0;
        level_count <= '0;
        pilot       <= '0;
      end
      LEVELS: begin
        if (cov_req && cov_grant) begin
          level_issue <= level_issue + 5'd1;
        end
        if (level_valid[1]) begin
          level[level_group[2]] <= cov_rdata[7:0];
          level_count           <= level_count + 5'd1;
        end
      end
      PILOT_LOAD: begin
        if (pilot_value) begin
          pilot_re <= fb_rdata[15:0];
          pilot_im <= fb_rdata[31:16];
        end else begin
          pilot_re <= (fb_rdata[15:0] == 16'h8000) ? 16'sd32767 : -signed'(fb_rdata[15:0]);
          pilot_im <= (fb_rdata[31:16] == 16'h8000) ? 16'sd32767 : -signed'(fb_rdata[31:16]);
        end
      end
      PILOT_CORDIC: begin
        if (cordic_done) begin
          angle_previous <= cordic_angle;
          unwrapped      <= unwrapped_next;
          unwrapped_sum  <= (pilot == 3'd0) ? 23'(unwrapped_next) : (unwrapped_sum + 23'(unwrapped_next));
          serial_a       <= 34'(unwrapped_next);
          serial_b       <= 18'(SLOPE_WEIGHT[8 * int'(pilot_set) + int'(pilot)]);
          if (pilot == 3'd0) begin
            numerator <= '0;
          end
        end
      end
      PILOT_MULT: begin
        if (serial_done) begin
          numerator <= numerator + 34'(serial_product);
          pilot     <= pilot + 3'd1;
          if (pilot == 3'd7) begin
            serial_a <= numerator + 34'(serial_product);
            serial_b <= 18'(SLOPE_INVERSE[pilot_set]);
          end
        end
      end
      SLOPE_MULT: begin
        if (serial_done) begin
          slope    <= 32'(slope_product);
          serial_a <= 34'(slope_product);
          serial_b <= 18'(SLOPE_TONE_SUM[pilot_set]);
        end
      end
      PHASE_MULT: begin
        if (serial_done) begin
          phase <= 24'(((52'(unwrapped_sum) <<< 8) - serial_product) >>> 3);
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    level_group[1] <= level_issue[3:0];
    level_group[2] <= level_group[1];
  end

  // TIMING CORRECTION
  // The window offset is slope / 2 in 1/256 instant. The change since the
  // previous symbol is sent, so that the sum held by the synchronizer is the
  // latest offset. A move of one instant by the synchronizer shows up as a
  // step of 256, which the 8-bit wrap removes.
  logic [7:0] delta;
  assign delta = slope[16:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tcor_first <= '1;
    end else begin
      if (state == PHASE_MULT && serial_done) begin
        tcor_first[channel] <= 1'b0;
      end
      if (tcor_restart) begin
        tcor_first[tcor_restart_channel] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PHASE_MULT && serial_done) begin
      delta_previous[channel] <= delta;
      tcor_channel            <= channel;
      tcor_drift              <= tcor_first[channel] ? 16'sd0 : 16'(signed'(8'(delta - delta_previous[channel])));
    end
  end

  // TONE WALKER
  always_ff @(posedge clk) begin
    if (state == FIT_DONE) begin
      tone      <= -7'sd52;
      walk_done <= 1'b0;
      angle     <= phase - 24'(slope * 52);
    end else if (state == TONES && !walk_done && (!tone_data || issue)) begin
      tone  <= tone + 7'sd1;
      angle <= angle + slope[23:0];
      if (tone == 7'sd52) begin
        walk_done <= 1'b1;
      end
    end
  end

  // TONE PIPELINE
  // Issue in stage 0, read data in stage 2, rotation products in stages 3
  // to 5, scaling products in stages 6 to 8, packing in stage 9.
  logic [7:0]         tone_phase [1:3];
  logic [3:0]         tone_group [1:2];
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [7:0]  tone_level;
  logic [15:0]        scale [4:6];
  logic [4:0]         shift_amount [4:8];  // rounding shift less 6
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic signed [7:0]  soft_re;
  logic signed [7:0]  soft_im;

  function automatic logic signed [11:0] quarter(input logic [6:0] index);
    return SINE_QUARTER[index];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= '0;
    end else begin
      tone_valid <= {tone_valid[8:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    tone_phase[1] <= 8'((angle + 24'h008000) >> 16);
    tone_phase[2] <= tone_phase[1];
    tone_group[1] <= level_bin[6:3];
    tone_group[2] <= tone_group[1];

    // stage 2: read data, table and level
    z_re       <= fb_rdata[15:0];
    z_im       <= fb_rdata[31:16];
    tone_level <= level[tone_group[2]];
    case (tone_phase[2][7:6])
      2'd0: begin
        sine   <= quarter({1'b0, tone_phase[2][5:0]});
        cosine <= quarter(7'd64 - {1'b0, tone_phase[2][5:0]});
      end
      2'd1: begin
        sine   <= quarter(7'd64 - {1'b0, tone_phase[2][5:0]});
        cosine <= -quarter({1'b0, tone_phase[2][5:0]});
      end
      2'd2: begin
        sine   <= -quarter({1'b0, tone_phase[2][5:0]});
        cosine <= -quarter(7'd64 - {1'b0, tone_phase[2][5:0]});
      end
      default: begin
        sine   <= -quarter(7'd64 - {1'b0, tone_phase[2][5:0]});
        cosine <= quarter({1'b0, tone_phase[2][5:0]});
      end
    endcase

    // stage 3: scale from the group level
    scale[4]        <= 16'(EXP2[tone_level[2:0]]) * 16'(soft_scale);
    shift_amount[4] <= 5'(6'sd15 - 6'(tone_level >>> 3));
    scale[5]        <= scale[4];
    scale[6]        <= scale[5];
    for (int s = 5; s <= 8; s++) begin
      shift_amount[s] <= shift_amount[s-1];
    end
  end

  // rotation by the negative phase, then scaling by SINR and SOFT_SCALE
  logic signed [16:0] scale_operand;
  logic signed [31:0] rotate_product [0:3];
  logic signed [34:0] scale_product [0:1];

  assign scale_operand = {1'b0, scale[6]};
  assign mult_use      = tone_valid[3] | tone_valid[6];
  assign engine_busy   = |tone_valid[6:1];

  always_comb begin
    if (tone_valid[6]) begin
      mult_a = {18'sd0, 18'sd0, x_im, x_re};
      mult_b = {17'sd0, 17'sd0, scale_operand, scale_operand};
    end else begin
      mult_a = {18'(z_re), 18'(z_im), 18'(z_im), 18'(z_re)};
      mult_b = {17'(sine), 17'(cosine), 17'(sine), 17'(cosine)};
    end
    for (int m = 0; m < 4; m++) begin
      rotate_product[m] = signed'(product[m][31:0]);
    end
    scale_product[0] = signed'(product[0]);
    scale_product[1] = signed'(product[1]);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tone_valid[3] && tone_valid[6]));
    end
  end

  always_ff @(posedge clk) begin
    x_re <= 18'((33'(rotate_product[0]) + 33'(rotate_product[1])) >>> 11);
    x_im <= 18'((33'(rotate_product[2]) - 33'(rotate_product[3])) >>> 11);
  end

  // Rounding half up by 2^(21 - level / 8) is taken as a floor shift by one
  // bit less, an increment and a last halving, which gives the same value
  // without a wide rounding adder. The full shift is at least 6, so five
  // bits go first and the pipeline carries the rest (0 to 31). Anything
  // outside -256 to 255 after the shift saturates either way.
  function automatic logic signed [7:0] soft_round(input logic signed [34:0] value, input logic [4:0] amount);
    logic signed [29:0] coarse;
    logic signed [29:0] shifted;
    logic signed [9:0]  clamped;
    logic signed [9:0]  rounded;
    coarse  = 30'(value >>> 5);
    shifted = coarse >>> amount;
    if (shifted > 30'sd255) begin
      clamped = 10'sd255;
    end else if (shifted < -30'sd256) begin
      clamped = -10'sd256;
    end else begin
      clamped = shifted[9:0];
    end
    rounded = (clamped + 10'sd1) >>> 1;
    if (rounded > 10'sd127) return 8'sd127;
    if (rounded < -10'sd127) return -8'sd127;
    return rounded[7:0];
  endfunction

  always_ff @(posedge clk) begin
    soft_re <= soft_round(scale_product[0], shift_amount[8]);
    soft_im <= soft_round(scale_product[1], shift_amount[8]);
  end

  // PACKING
  logic [1:0]  pack_count;
  logic [47:0] pack_data;
  logic [4:0]  beat_count;
  logic        tone_packed;

  assign tone_packed = tone_valid[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved   <= '0;
      pack_count <= '0;
      beat_count <= '0;
    end else begin
      reserved <= reserved + 5'(issue) - ((tone_packed && pack_count == 2'd3) ? 5'd4 : 5'd0);
      if (tone_packed) begin
        pack_count <= pack_count + 2'd1;
        if (pack_count == 2'd3) begin
          beat_count <= beat_count + 5'd1;
        end
      end
      if (state == FIT_DONE) begin
        beat_count <= '0;
      end
    end
  end

  // Tones shift in from the top, so the first of a beat ends in bits 15:0.
  // A variable part-select write is avoided because its netlist form, a
  // select with a negative base, simulates wrongly after Verilator reads it.
  always_ff @(posedge clk) begin
    if (tone_packed) begin
      pack_data <= {soft_im, soft_re, pack_data[47:16]};
    end
  end

  always_comb begin
    queue_push      = 1'b0;
    queue_push_data = '0;
    queue_push_last = 1'b0;
    if (tone_packed && pack_count == 2'd3) begin
      queue_push      = 1'b1;
      queue_push_data = {soft_im, soft_re, pack_data};
      queue_push_last = beat_count == 5'd23;
    end else if (state == HEADER && queue_count < 3'd4) begin
      queue_push      = 1'b1;
      queue_push_data = {FEC_SYMBOL, channel, epoch, symbol, channel_sinr[channel], 34'd0};
    end else if (marker_push) begin
      queue_push      = 1'b1;
      queue_push_data = marker_beat;
      queue_push_last = 1'b1;
    end
  end

  // FEC STATE UPDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_any      <= '0;
      abort_pending <= '0;
    end else begin
      if (state == HEADER && queue_count < 3'd4) begin
        sent_any[channel] <= 1'b1;
      end
      if (marker_push && !marker_is_end) begin
        abort_pending[marker_channel] <= 1'b0;
      end
      if (marker_push && marker_is_end) begin
        sent_any[marker_channel] <= 1'b0;
      end
      if (abort_valid && sent_any[abort_channel] && sent_epoch[abort_channel] == abort_epoch) begin
        abort_pending[abort_channel] <= 1'b1;
        sent_any[abort_channel]      <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && queue_count < 3'd4) begin
      sent_epoch[channel] <= epoch;
      next_index[channel] <= symbol;
    end
    if (state == FINISH) begin
      next_index[channel] <= symbol + 11'd1;
    end
    if (abort_valid && sent_any[abort_channel] && sent_epoch[abort_channel] == abort_epoch) begin
      abort_pending_epoch[abort_channel] <= abort_epoch;
    end
  end

endmodule
