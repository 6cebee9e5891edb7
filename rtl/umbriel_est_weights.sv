// MMSE-IRC weights per tone and SINR per group, from the channel estimate and covariance.
module umbriel_est_weights
  import umbriel_pkg::*;
  import umbriel_tones_pkg::*;
  import umbriel_est_tables_pkg::*;
#(
  parameter int CHANNELS = 12,
  localparam int BANKS = (CHANNELS + 3) / 4   // channel estimate banks of four channels
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [CHANNELS-1:0]           pending,
  input  logic [CHANNELS-1:0][2:0]      channel_epoch,
  input  logic [CHANNELS-1:0][4:0]      channel_ifo,
  input  logic [CHANNELS-1:0][3:0]      channel_norm,
  output logic                          take,
  output logic [CH_BITS-1:0]            take_channel,

  input  logic                          abort_valid,
  input  logic [CH_BITS-1:0]            abort_channel,
  input  logic [EPOCH_BITS-1:0]         abort_epoch,

  output logic                          result_valid,
  output logic [CH_BITS-1:0]            result_channel,
  output logic [EPOCH_BITS-1:0]         result_epoch,
  output logic signed [7:0]             result_sinr,

  output logic [BANKS-1:0]              ce_req,
  output logic                          ce_we,
  output logic [8:0]                    ce_addr,
  output logic [63:0]                   ce_wdata,
  input  logic                          ce_grant,
  input  logic [BANKS-1:0][63:0]        ce_rdata,

  output logic                          cov_req,
  output logic                          cov_we,
  output logic [7:0]                    cov_addr,
  output logic [63:0]                   cov_wdata,
  input  logic                          cov_grant,
  input  logic [63:0]                   cov_rdata,

  // shared multipliers
  input  logic                          front_quiet,
  input  logic                          others_busy,
  input  logic                          search_claim,
  output logic                          engine_hold,
  output logic                          engine_busy,
  output logic                          mult_use,
  output logic [3:0][15:0]              mult_a,
  output logic [3:0][15:0]              mult_b,
  input  logic [3:0][31:0]              product
);

  typedef enum logic [3:0] {
    IDLE, GROUP_READ, GROUP_WAIT, GROUP_LOAD, GROUP_SCALE, DET_MULT, DET_WAIT, DET_DONE, TONES,
    TONE_DRAIN, LOG_STEP, LOG_STEP_2, LEVEL_STEP, GROUP_WRITE, MEAN_STEP, FINISH
  } state_t;

  // TONE PIPELINE
  // A tone is read from the bank in stage 0 and its weights are rounded in
  // stages 14 and 15, then wait in a slot for the bank's write port. Tones
  // enter exactly 6 cycles apart or at least 11 apart: the multiplier stages
  // (3, 4, 5, 8, 12 and 13) then never meet, and no register is written by
  // one tone before the tone ahead has read it.
  localparam int STAGE_LOAD    = 2;
  localparam int STAGE_ADJ_1   = 3;
  localparam int STAGE_ADJ_2   = 4;
  localparam int STAGE_ADJ_3   = 5;
  localparam int STAGE_ADJ_4   = 6;
  localparam int STAGE_ADJ_5   = 7;
  localparam int STAGE_QUAD_1  = 8;
  localparam int STAGE_QUAD_3  = 10;
  localparam int STAGE_RECIP   = 11;
  localparam int STAGE_SCALE_1 = 12;
  localparam int STAGE_SCALE_2 = 13;
  localparam int STAGE_SCALE_3 = 14;
  localparam int STAGE_SCALE_4 = 15;
  localparam int SLOTS         = 3;       // tones from issue to bank write

  state_t                 state;
  logic [CH_BITS-1:0]     channel;
  logic [EPOCH_BITS-1:0]  epoch;
  logic [6:0]             ifo;
  logic [3:0]             norm;
  logic [3:0]             group;
  logic [2:0]             member;
  logic [3:0]             member_count;
  logic [15:1]            tone_stage;
  logic [3:0]             since_issue;

  // JOB SELECTION
  logic                   found;
  logic [CH_BITS-1:0]     next_channel;

  always_comb begin
    found        = 1'b0;
    next_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        found        = 1'b1;
        next_channel = CH_BITS'(c);
      end
    end
  end

  assign take         = (state == IDLE) & found;
  assign take_channel = next_channel;

  logic abort_hit;
  assign abort_hit = abort_valid & (state != IDLE) & (abort_channel == channel) & (abort_epoch == epoch);

  // MEMBERS OF A GROUP
  // Groups are eight adjacent bins as received, so the LTF of a packet
  // with an integer offset leaves some groups with fewer active tones, and
  // an inactive bin can sit between active ones. The walk steps from one
  // active member straight to the next.
  logic [6:0] address;
  logic       group_used;
  logic [2:0] first_member;
  logic       more_members;
  logic [2:0] next_member;
  logic [3:0] group_count;
  logic       last_group;

  assign address    = {group, member};
  assign last_group = group == 4'd15;

  always_comb begin
    group_used   = 1'b0;
    first_member = '0;
    more_members = 1'b0;
    next_member  = '0;
    group_count  = '0;
    for (int next = 7; next >= 0; next--) begin
      if (ACTIVE_MASK[7'({group, 3'(next)} - ifo)]) begin
        group_used   = 1'b1;
        group_count  = group_count + 4'd1;
        first_member = 3'(next);
        if (next > member) begin
          more_members = 1'b1;
          next_member  = 3'(next);
        end
      end
    end
  end

  // ISSUE
  // A tone reads the bank while another user may still hold the
  // multipliers, so that the hold below takes effect. Such a read is not
  // used, and the tone tries again at its next spacing.
  logic [1:0] slots_used;
  logic       spacing_ok;
  logic       read_want;
  logic       tone_ready;
  logic       issue;
  logic       group_ready;
  logic       group_start;

  assign spacing_ok  = (since_issue == 4'd6) | (since_issue >= 4'd11);
  assign read_want   = (state == TONES) & spacing_ok & (slots_used < 2'(SLOTS)) & front_quiet & ~search_claim;
  assign tone_ready  = read_want & ce_grant;
  assign issue       = tone_ready & ~others_busy;
  assign group_ready = (state == GROUP_READ) & group_used & cov_grant & front_quiet & ~search_claim;
  assign group_start = group_ready & ~others_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_stage  <= '0;
      since_issue <= 4'd15;
    end else begin
      tone_stage <= {tone_stage[14:1], issue};
      if (issue) begin
        since_issue <= 4'd1;
      end else if (since_issue != 4'd15) begin
        since_issue <= since_issue + 4'd1;
      end
      if (abort_hit) begin
        tone_stage <= '0;
      end
    end
  end

  // SHARED MULTIPLIERS
  // Another user takes the multipliers only while this engine is not busy.
  // The hold keeps the output pass from issuing a tone while this engine is
  // busy or would start now, so the output pass waits for the weights.
  assign mult_use    = (state == DET_MULT) | tone_stage[STAGE_ADJ_1] | tone_stage[STAGE_ADJ_2]
                     | tone_stage[STAGE_ADJ_3] | tone_stage[STAGE_QUAD_1] | tone_stage[STAGE_SCALE_1]
                     | tone_stage[STAGE_SCALE_2];
  assign engine_busy = (state == GROUP_WAIT) | (state == GROUP_LOAD) | (state == GROUP_SCALE) | (state == DET_MULT)
                     | (|tone_stage[STAGE_SCALE_2:1]);
  assign engine_hold = engine_busy | tone_ready | group_ready;

  // OPERANDS
  logic [4:0]          cov_exponent;
  logic signed [5:0]   level_exponent;      // exponent less the scale
  logic [14:0]         r11;
  logic [14:0]         r22;
  logic signed [15:0]  r12_re;
  logic signed [15:0]  r12_im;
  logic signed [15:0]  h [0:3];
  logic signed [15:0]  v [0:3];
  logic [7:0]          recip;
  logic signed [5:0]   amount;
  logic signed [31:0]  adj_a0;              // r22 h0 + 2^15
  logic signed [31:0]  adj_a1;              // r22 h1 + 2^15
  logic signed [31:0]  adj_a2;              // r11 h2 + 2^15
  logic signed [31:0]  adj_a3;              // r11 h3 + 2^15
  logic signed [33:0]  adj_v0;
  logic signed [33:0]  adj_v1;
  logic [33:0]         quadratic;
  logic [37:0]         total;
  logic [29:0]         determinant;
  logic signed [11:0]  sinr_level;
  logic signed [11:0]  log_total;
  logic signed [11:0]  log_determinant;
  logic signed [15:0]  sinr_sum;
  logic signed [7:0]   sinr_mean;

  logic signed [31:0] term [0:3];

  always_comb begin
    mult_a = '0;
    mult_b = '0;
    if (state == DET_MULT) begin
      mult_a = {16'sd0, r12_im, r12_re, 16'(r11)};
      mult_b = {16'sd0, r12_im, r12_re, 16'(r22)};
    end else if (tone_stage[STAGE_ADJ_1]) begin
      mult_a = {16'(r11), 16'(r11), 16'(r22), 16'(r22)};
      mult_b = {h[3], h[2], h[1], h[0]};
    end else if (tone_stage[STAGE_ADJ_2]) begin
      mult_a = {16'(r12_im), 16'(r12_re), 16'(r12_im), 16'(r12_re)};
      mult_b = {h[2], h[3], h[3], h[2]};
    end else if (tone_stage[STAGE_ADJ_3]) begin
      mult_a = {16'(r12_im), 16'(r12_re), 16'(r12_im), 16'(r12_re)};
      mult_b = {h[0], h[1], h[1], h[0]};
    end else if (tone_stage[STAGE_QUAD_1]) begin
      mult_a = {h[3], h[2], h[1], h[0]};
      mult_b = {v[3], v[2], v[1], v[0]};
    end else if (tone_stage[STAGE_SCALE_1] || tone_stage[STAGE_SCALE_2]) begin
      mult_a = {v[3], v[2], v[1], v[0]};
      mult_b = {16'(recip), 16'(recip), 16'(recip), 16'(recip)};
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      term[m] = signed'(product[m]);
    end
  end

  // ARITHMETIC
  // The rounding half is added to the adjoint bases in stage 5, so v is the
  // top bits of the adjoint sums. With the diagonal under 2^15 and each part
  // of h under 2^14, a part of adj(R) h stays under 3 x 2^29 and v fits 16
  // bits.
  function automatic logic signed [15:0] adjoint_round(input logic signed [33:0] value);
    return value[31:16];
  endfunction

  function automatic logic [5:0] length_of(input logic [37:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 38; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  // The product of v and the reciprocal fits 23 bits and the shift runs
  // from -8 to 14. The value is placed 16 bits up so that one arithmetic
  // right shift covers both directions. The weight floor below keeps the
  // result within 16 bits.
  function automatic logic signed [38:0] weight_shift(input logic signed [22:0] value, input logic signed [5:0] shift);
    return signed'({value, 16'd0}) >>> 6'(shift + 6'sd16);
  endfunction

  logic [63:0]       tone_data;
  logic [3:0][63:0]  bank_rdata;      // banks a smaller block leaves out read as zero

  assign bank_rdata = 256'(ce_rdata);
  assign tone_data  = bank_rdata[channel[3:2]];

  // WEIGHT FLOOR
  // A part of v under 2^L times a reciprocal under 2^7 stays within 16 bits
  // once shifted right by L - 8. Where unit gain asks for less, the tone is
  // shifted by that floor, which lowers its gain but keeps its sign, where a
  // saturated part would turn the weights. Negative parts are inverted, not
  // negated, which can only lower L for -2^L, still within the bound.
  logic [15:0]       v_bits;
  logic signed [5:0] unit_amount;
  logic signed [5:0] floor_amount;

  always_comb begin
    v_bits = '0;
    for (int part = 0; part < 4; part++) begin
      v_bits = v_bits | (v[part] ^ {16{v[part][15]}});
    end
  end

  assign unit_amount  = 6'(norm_length) - 6'sd17;
  assign floor_amount = 6'(length_of(38'(v_bits))) - 6'sd8;

  // LOADING AND SCALE
  // R is loaded on its diagonal before use. With a zero exponent the
  // mantissas are exact sums of residual products, and the load is the
  // residual's own rounding, about a quarter LSB a tone. Otherwise each
  // update has floored every entry by up to one mantissa LSB, and a load of
  // 5/2 LSB a tone keeps R positive definite. The loaded R is then scaled up
  // until its larger diagonal has 15 bits, so that v keeps its precision
  // however small the residual was.
  logic [3:0] load_count;
  logic [4:0] load;
  logic [3:0] cov_scale;

  // The group's tone count is taken in GROUP_WAIT, to keep the mask walk
  // off the path from the read data.
  always_ff @(posedge clk) begin
    if (state == GROUP_WAIT) begin
      load_count <= group_count;
    end
  end

  always_comb begin
    if (cov_rdata[62:58] == 5'd0) begin
      load = 5'((load_count + 4'd3) >> 2);
    end else begin
      load = 5'((6'(load_count) * 6'd5 + 6'd1) >> 1);
    end
  end

  assign cov_scale = 4'(6'd15 - length_of(38'(r11 | r22)));

  // NORMALIZER
  // One leading-one search serves the reciprocal stage and both logarithms.
  // The logarithms come only after the group's last tone has left stage 11.
  // Their selects are registered a cycle ahead of LOG_STEP and LOG_STEP_2,
  // to keep the state decode off the path into the reciprocal table.
  logic [37:0]  norm_in;
  logic [5:0]   norm_length;
  logic [37:0]  norm_aligned;
  logic signed [11:0] norm_log;
  logic         drained;
  logic         log_total_step;
  logic         log_determinant_step;

  assign drained = tone_stage[STAGE_QUAD_3:1] == '0;

  always_ff @(posedge clk) begin
    log_total_step       <= (state == TONE_DRAIN) & drained;
    log_determinant_step <= log_total_step;
  end

  always_comb begin
    if (log_total_step) begin
      norm_in = total;
    end else if (log_determinant_step) begin
      norm_in = {8'd0, determinant};
    end else begin
      norm_in = {4'd0, quadratic};
    end
  end

  assign norm_length  = length_of(norm_in);
  assign norm_aligned = (norm_length >= 6'd7) ? (norm_in >> (norm_length - 6'd7))
                                              : (norm_in << (6'd7 - norm_length));
  assign norm_log     = 12'(8 * (int'(norm_length) - 1)) + 12'(LOG_FRACTION[norm_aligned[5:2]]);

  // One adder gives the determinant r11 r22 - |r12|^2 in DET_DONE and the
  // quadratic form in stage 10. DET_DONE always follows DET_WAIT, so its
  // select is registered. No tone is in stage 10 while a group starts. The
  // loaded R is positive definite, so only a tone whose h rounds to nearly
  // zero can give a form under 1. Such a tone gets zero weights, because a
  // clamped form would give it a gain of any size and sign.
  logic               det_step;
  logic signed [33:0] form_sum;
  logic               form_small;

  always_ff @(posedge clk) begin
    det_step <= state == DET_WAIT;
  end

  assign form_sum   = 34'(term[0]) + (34'(term[1]) ^ {34{det_step}}) + (34'(term[2]) ^ {34{det_step}})
                    + (det_step ? 34'sd2 : 34'(term[3]));
  assign form_small = form_sum < 34'sd1;

  function automatic logic signed [7:0] saturate8(input logic signed [23:0] value);
    if (value > 24'sd127) return 8'sd127;
    if (value < -24'sd128) return -8'sd128;
    return value[7:0];
  endfunction

  logic signed [7:0] sinr_saturated;
  assign sinr_saturated = saturate8(24'(sinr_level));

  // Two rounders take the four products over two cycles. The operands stay
  // on the multipliers for a second cycle, so the last two products are
  // still there in stage 15.
  logic [1:0]         rounded_part;
  logic signed [15:0] rounded [0:1];

  assign rounded_part = tone_stage[STAGE_SCALE_4] ? 2'd2 : 2'd0;
  assign rounded[0]   = 16'(weight_shift(23'(term[rounded_part]), amount));
  assign rounded[1]   = 16'(weight_shift(23'(term[rounded_part + 1]), amount));

  // ADJOINT SUMS
  // Two adders serve the four parts of v, the first two in stage 6 and the
  // other two in stage 7.
  logic signed [33:0] adj_sum [0:1];
  logic signed [31:0] adj_base [0:1];
  logic               adj_late;

  // Stage 7 always follows stage 6, so its select is taken from a register
  // to keep the stage decode off the adder path.
  always_ff @(posedge clk) begin
    adj_late <= tone_stage[STAGE_ADJ_4];
  end

  assign adj_base[0] = adj_late ? adj_a2 : adj_a0;
  assign adj_base[1] = adj_late ? adj_a3 : adj_a1;

  // The last term is added or subtracted by inverting it and carrying in.
  // The carry is a one-bit concatenation, because a size cast widens its
  // operand before the inversion and would carry in all ones. The bases
  // already hold the rounding half of v.
  assign adj_sum[0] = 34'(adj_base[0]) - 34'(term[0]) + (34'(term[1]) ^ {34{adj_late}}) + {33'd0, adj_late};
  assign adj_sum[1] = 34'(adj_base[1]) - 34'(term[2]) + (34'(term[3]) ^ {34{~adj_late}}) + {33'd0, ~adj_late};

  // WRITE SLOTS
  // A tone takes a slot when it issues and frees it when its weights are
  // written. The front can hold the bank for a whole frame, so the written
  // weights wait here and no tone issues without a free slot.
  logic [1:0]  slot_alloc;
  logic [1:0]  slot_fill;
  logic [1:0]  slot_drain;
  logic [1:0]  slots_ready;
  logic [6:0]  slot_address [0:SLOTS-1];
  logic [63:0] slot_data [0:SLOTS-1];
  logic        write_want;
  logic        write_done;

  function automatic logic [1:0] slot_next(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  assign write_want = (slots_ready != 2'd0) & ~read_want;
  assign write_done = write_want & ce_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_alloc  <= '0;
      slot_fill   <= '0;
      slot_drain  <= '0;
      slots_used  <= '0;
      slots_ready <= '0;
    end else begin
      if (issue) begin
        slot_alloc <= slot_next(slot_alloc);
      end
      if (tone_stage[STAGE_SCALE_4]) begin
        slot_fill <= slot_next(slot_fill);
      end
      if (write_done) begin
        slot_drain <= slot_next(slot_drain);
      end
      slots_used  <= slots_used + 2'(issue) - 2'(write_done);
      slots_ready <= slots_ready + 2'(tone_stage[STAGE_SCALE_4]) - 2'(write_done);
      if (abort_hit) begin
        slot_alloc  <= '0;
        slot_fill   <= '0;
        slot_drain  <= '0;
        slots_used  <= '0;
        slots_ready <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_address[slot_alloc] <= address;
    end
    if (tone_stage[STAGE_SCALE_3]) begin
      slot_data[slot_fill][31:0] <= {rounded[1], rounded[0]};
    end
    if (tone_stage[STAGE_SCALE_4]) begin
      slot_data[slot_fill][63:32] <= {rounded[1], rounded[0]};
    end
  end

  // CONTROL
  logic pipeline_empty;
  assign pipeline_empty = (tone_stage == '0) & (slots_used == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (found) begin
            state <= GROUP_READ;
          end
        end
        GROUP_READ: begin
          if (!group_used) begin
            state <= last_group ? MEAN_STEP : GROUP_READ;
          end else if (group_start) begin
            state <= GROUP_WAIT;
          end
        end
        GROUP_WAIT: begin
          state <= GROUP_LOAD;
        end
        GROUP_LOAD: begin
          state <= GROUP_SCALE;
        end
        GROUP_SCALE: begin
          state <= DET_MULT;
        end
        DET_MULT: begin
          state <= DET_WAIT;
        end
        DET_WAIT: begin
          state <= DET_DONE;
        end
        DET_DONE: begin
          state <= TONES;
        end
        TONES: begin
          if (issue && !more_members) begin
            state <= TONE_DRAIN;
          end
        end
        // The last tone adds to the total in stage 11, which ends as the
        // logarithm starts.
        TONE_DRAIN: begin
          if (drained) begin
            state <= LOG_STEP;
          end
        end
        LOG_STEP: begin
          state <= LOG_STEP_2;
        end
        LOG_STEP_2: begin
          state <= LEVEL_STEP;
        end
        LEVEL_STEP: begin
          state <= GROUP_WRITE;
        end
        GROUP_WRITE: begin
          if (cov_grant) begin
            state <= last_group ? MEAN_STEP : GROUP_READ;
          end
        end
        MEAN_STEP: begin
          state <= FINISH;
        end
        default: begin
          if (pipeline_empty) begin
            state        <= IDLE;
            result_valid <= 1'b1;
          end
        end
      endcase
      if (abort_hit) begin
        state <= IDLE;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        channel  <= next_channel;
        epoch    <= channel_epoch[next_channel];
        ifo      <= {{2{channel_ifo[next_channel][4]}}, channel_ifo[next_channel]};
        norm     <= channel_norm[next_channel];
        group    <= 4'd0;
        sinr_sum <= '0;
      end
      GROUP_READ: begin
        member       <= first_member;
        member_count <= 4'd0;
        if (!group_used) begin
          group <= group + 4'd1;
        end
      end
      DET_DONE: begin
        determinant <= form_small ? 30'd1 : 30'(form_sum);
      end
      TONES: begin
        if (issue) begin
          member       <= next_member;
          member_count <= member_count + 4'd1;
        end
      end
      LOG_STEP: begin
        log_total <= norm_log;
      end
      LOG_STEP_2: begin
        log_determinant <= norm_log;
      end
      LEVEL_STEP: begin
        sinr_level <= log_total - log_determinant
                    + 12'(8 * (15 - 2 * int'(norm) - int'(level_exponent))) + 12'(COUNT_BIAS[member_count]);
      end
      GROUP_WRITE: begin
        if (cov_grant) begin
          group    <= group + 4'd1;
          sinr_sum <= sinr_sum + 16'(sinr_saturated) * 16'(signed'({1'b0, member_count}));
        end
      end
      MEAN_STEP: begin
        sinr_mean <= saturate8(24'(32'(sinr_sum) * SINR_ACTIVE_RECIP >>> 16));
      end
      default: begin
      end
    endcase

    if (state == GROUP_LOAD) begin
      cov_exponent <= cov_rdata[62:58];
      r11          <= 15'(cov_rdata[57:44]) + 15'(load);
      r22          <= 15'(cov_rdata[43:30]) + 15'(load);
      r12_re       <= 16'(signed'(cov_rdata[29:15]));
      r12_im       <= 16'(signed'(cov_rdata[14:0]));
    end
    if (state == GROUP_SCALE) begin
      level_exponent <= signed'({1'b0, cov_exponent}) - signed'({2'b0, cov_scale});
      r11            <= r11 << cov_scale;
      r22            <= r22 << cov_scale;
      r12_re         <= r12_re <<< cov_scale;
      r12_im         <= r12_im <<< cov_scale;
    end
    if (state == GROUP_READ) begin
      total <= '0;
    end else if (tone_stage[STAGE_RECIP]) begin
      total <= total + 38'(quadratic);
    end

    if (tone_stage[STAGE_LOAD]) begin
      for (int part = 0; part < 4; part++) begin
        h[part] <= 16'(signed'(tone_data[16*part +: 16]) <<< norm);
      end
    end
    if (tone_stage[STAGE_ADJ_3]) begin
      adj_a0 <= term[0] + 32'sd32768;
      adj_a1 <= term[1] + 32'sd32768;
      adj_a2 <= term[2] + 32'sd32768;
      adj_a3 <= term[3] + 32'sd32768;
    end
    if (tone_stage[STAGE_ADJ_4]) begin
      adj_v0 <= adj_sum[0];
      adj_v1 <= adj_sum[1];
    end
    if (tone_stage[STAGE_ADJ_5]) begin
      v[0] <= adjoint_round(adj_v0);
      v[1] <= adjoint_round(adj_v1);
      v[2] <= adjoint_round(adj_sum[0]);
      v[3] <= adjoint_round(adj_sum[1]);
    end
    if (tone_stage[STAGE_QUAD_3]) begin
      quadratic <= form_small ? 34'd0 : 34'(form_sum);
    end
    if (tone_stage[STAGE_RECIP]) begin
      recip  <= (norm_length == 6'd0) ? 8'd0 : RECIP[norm_aligned[5:0]];
      amount <= (floor_amount > unit_amount) ? floor_amount : unit_amount;
    end
  end

  // MEMORY REQUESTS
  // A tone's read goes ahead of a waiting write, whose slot keeps it.
  always_comb begin
    ce_req   = '0;
    ce_we    = ~read_want;
    ce_addr  = read_want ? {channel[1:0], address} : {channel[1:0], slot_address[slot_drain]};
    ce_wdata = slot_data[slot_drain];
    if (read_want || write_want) begin
      ce_req[channel[3:2]] = 1'b1;
    end
  end

  assign cov_req   = (state == GROUP_READ && group_used) || state == GROUP_WRITE;
  assign cov_we    = state == GROUP_WRITE;
  assign cov_addr  = {channel, group};
  assign cov_wdata = {56'd0, sinr_saturated};

  assign result_channel = channel;
  assign result_epoch   = epoch;
  assign result_sinr    = sinr_mean;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && (tone_stage[5:1] != '0 || tone_stage[10:7] != '0)))
        else $error("weights tone issued into an occupied multiplier stage");
      assert (!(tone_stage[STAGE_ADJ_5] && (adj_v0[33:31] != {3{adj_v0[31]}} || adj_v1[33:31] != {3{adj_v1[31]}}
                || adj_sum[0][33:31] != {3{adj_sum[0][31]}} || adj_sum[1][33:31] != {3{adj_sum[1][31]}})))
        else $error("weights adjoint outside 16 bits");
      assert (!(state == GROUP_SCALE && ((32'(r12_re) <<< cov_scale) > 32'sd32767 || (32'(r12_re) <<< cov_scale) < -32'sd32768
                || (32'(r12_im) <<< cov_scale) > 32'sd32767 || (32'(r12_im) <<< cov_scale) < -32'sd32768)))
        else $error("weights scaled covariance outside 16 bits");
      assert (!((tone_stage[STAGE_SCALE_3] || tone_stage[STAGE_SCALE_4])
                && (weight_shift(23'(term[rounded_part]), amount) != 39'(rounded[0])
                    || weight_shift(23'(term[rounded_part + 1]), amount) != 39'(rounded[1]))))
        else $error("weights outside 16 bits");
    end
  end

endmodule
