// Sliding sums, normalized detection metrics and strength of the lane's two channels.
module umbriel_lane_metrics
  import umbriel_pkg::*;
  import umbriel_lane_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           instant_start,
  input  logic                           instant_clear,
  input  logic [7:0]                     instant,
  input  logic [5:0]                     fill,
  input  logic [7:0]                     threshold_autocorr,
  input  logic [10:0]                    threshold_filter,

  input  logic                           ret_valid,
  input  logic                           ret_channel,
  input  logic [5:0]                     ret_slot,
  input  logic [63:0]                    word_new,
  input  logic [63:0]                    word_old,
  input  logic [63:0]                    word_mid,

  input  logic                           segment_valid,
  input  logic                           segment_channel,
  input  logic [1:0]                     segment_index,
  input  logic signed [SEGMENT_BITS-1:0] segment_re [2],
  input  logic signed [SEGMENT_BITS-1:0] segment_im [2],

  output logic                           judge_valid,
  output logic                           judge_channel,
  output logic                           judge_judged,
  output logic                           judge_qualified,
  output logic                           judge_periodic,
  output logic                           judge_strong,
  output logic                           judge_quiet,
  output logic                           judge_stepped,
  output logic                           judge_steady,
  output logic                           judge_paired,
  output logic [7:0]                     judge_start,
  output logic [STRENGTH_BITS-1:0]       judge_strength,
  output logic [STRENGTH_BITS-1:0]       judge_strength_high,
  output logic [STRENGTH_BITS-1:0]       judge_strength_window,
  output logic [15:0]                    judge_p_re,
  output logic [15:0]                    judge_p_im
);

  // OPERATION LIST
  // Twenty products per channel share one multiplier, in this order:
  //   0-3   |x(n)|^2 and |x(n-32)|^2 per antenna (energy R)
  //   4-7   x(n)x*(n-16) and x(n-16)x*(n-32) per antenna (autocorrelation P)
  //   8-10  R'^2, |P'|^2, filter threshold * R'
  //   11-12 segment 0, 13 autocorrelation threshold * R'^2, 14-19 segments 1-3
  localparam logic [4:0] OP_LAST = 5'd19;

  logic       list_active;
  logic       list_channel;
  logic [4:0] op;
  logic       op_ready;
  logic       issue;
  logic [1:0] ready_old;
  logic [1:0] ready_mid;
  logic       norm_ready;
  logic       square_ready;
  logic       segment_pair_end;

  // SEGMENT QUEUE
  localparam int QUEUE_BITS = SEGMENT_BITS - SEGMENT_SHIFT;

  // Two entries, because the second channel's first segment can arrive before
  // its sliding sums are normalized.
  logic [1:0]                     queue_count;
  logic                           queue_channel [2];
  logic [1:0]                     queue_index [2];
  logic signed [QUEUE_BITS-1:0]   queue_re [2][2];   // segment >>> SEGMENT_SHIFT
  logic signed [QUEUE_BITS-1:0]   queue_im [2][2];
  logic signed [QUEUE_BITS-1:0]   entry_re [2];
  logic signed [QUEUE_BITS-1:0]   entry_im [2];
  logic                           queue_pop;
  logic                           queue_tail;

  assign queue_pop  = issue && segment_pair_end;
  assign queue_tail = 1'(queue_count - 2'(queue_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(segment_valid) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_channel[0] <= queue_channel[1];
      queue_index[0]   <= queue_index[1];
      queue_re[0]      <= queue_re[1];
      queue_im[0]      <= queue_im[1];
    end
    if (segment_valid) begin
      queue_channel[queue_tail] <= segment_channel;
      queue_index[queue_tail]   <= segment_index;
      queue_re[queue_tail]      <= entry_re;
      queue_im[queue_tail]      <= entry_im;
    end
  end

  // The fixed part of the segment shift is taken on entry, which leaves the
  // result unchanged because arithmetic shifts add up.
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_entry
    assign entry_re[antenna] = QUEUE_BITS'(segment_re[antenna] >>> SEGMENT_SHIFT);
    assign entry_im[antenna] = QUEUE_BITS'(segment_im[antenna] >>> SEGMENT_SHIFT);
  end

  function automatic logic segment_ok(logic [1:0] index);
    return queue_count != 2'd0 && queue_channel[0] == list_channel && queue_index[0] == index;
  endfunction

  always_comb begin
    case (op)
      5'd0, 5'd1, 5'd2, 5'd3:    op_ready = ready_old[list_channel];
      5'd4, 5'd5, 5'd6, 5'd7:    op_ready = ready_mid[list_channel];
      5'd8, 5'd9, 5'd10:         op_ready = norm_ready;
      5'd11, 5'd12:              op_ready = segment_ok(2'd0);
      5'd13:                     op_ready = square_ready;
      5'd14, 5'd15:              op_ready = segment_ok(2'd1);
      5'd16, 5'd17:              op_ready = segment_ok(2'd2);
      5'd18, 5'd19:              op_ready = segment_ok(2'd3);
      default:                   op_ready = 1'b0;
    endcase
  end

  assign issue            = list_active && op_ready;
  assign segment_pair_end = op == 5'd12 || op == 5'd15 || op == 5'd17 || op == 5'd19;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_active  <= 1'b0;
      list_channel <= 1'b0;
      op           <= '0;
      ready_old    <= '0;
      ready_mid    <= '0;
    end else begin
      if (instant_start) begin
        list_active  <= 1'b1;
        list_channel <= 1'b0;
        op           <= '0;
        ready_old    <= '0;
        ready_mid    <= '0;
      end else if (issue) begin
        if (op != OP_LAST) begin
          op <= op + 5'd1;
        end else if (!list_channel) begin
          list_channel <= 1'b1;
          op           <= '0;
        end else begin
          list_active <= 1'b0;
        end
      end
      if (ret_valid && ret_slot == 6'd1) begin
        ready_old[ret_channel] <= 1'b1;
      end
      if (ret_valid && ret_slot == 6'd2) begin
        ready_mid[ret_channel] <= 1'b1;
      end
    end
  end

  // OPERANDS
  logic signed [OPERAND_BITS-1:0] x_re;
  logic signed [OPERAND_BITS-1:0] x_im;
  logic signed [OPERAND_BITS-1:0] y_re;
  logic signed [OPERAND_BITS-1:0] y_im;
  logic signed [OPERAND_BITS-1:0] norm_r;        // R >> sR
  logic signed [OPERAND_BITS-1:0] norm_p_re;     // P >>> sR, saturated
  logic signed [OPERAND_BITS-1:0] norm_p_im;
  logic [3:0]                     segment_shift;
  logic [NORM_BITS-1:0]           square_top;    // R'^2 >> 11
  logic                           antenna;
  logic signed [OPERAND_BITS-1:0] segment_x_re;
  logic signed [OPERAND_BITS-1:0] segment_x_im;

  function automatic logic signed [11:0] sample_i(logic [63:0] word, logic select);
    return select ? word[44 +: 12] : word[12 +: 12];
  endfunction

  function automatic logic signed [11:0] sample_q(logic [63:0] word, logic select);
    return select ? word[32 +: 12] : word[0 +: 12];
  endfunction

  function automatic logic signed [OPERAND_BITS-1:0] saturate(logic signed [SUM_BITS-1:0] value);
    if (value > SUM_BITS'(2047)) begin
      return 12'sd2047;
    end
    if (value < -SUM_BITS'(2048)) begin
      return -12'sd2048;
    end
    return value[OPERAND_BITS-1:0];
  endfunction

  assign antenna      = op == 5'd12 || op == 5'd15 || op == 5'd17 || op == 5'd19;
  assign segment_x_re = saturate(SUM_BITS'(queue_re[0][antenna] >>> segment_shift));
  assign segment_x_im = saturate(SUM_BITS'(queue_im[0][antenna] >>> segment_shift));

  always_comb begin
    x_re = '0;
    x_im = '0;
    y_re = '0;
    y_im = '0;
    case (op)
      5'd0, 5'd1: begin
        x_re = sample_i(word_new, op[0]);
        x_im = sample_q(word_new, op[0]);
        y_re = x_re;
        y_im = x_im;
      end
      5'd2, 5'd3: begin
        x_re = sample_i(word_old, op[0]);
        x_im = sample_q(word_old, op[0]);
        y_re = x_re;
        y_im = x_im;
      end
      5'd4, 5'd5: begin
        x_re = sample_i(word_new, op[0]);
        x_im = sample_q(word_new, op[0]);
        y_re = sample_i(word_mid, op[0]);
        y_im = sample_q(word_mid, op[0]);
      end
      5'd6, 5'd7: begin
        x_re = sample_i(word_mid, op[0]);
        x_im = sample_q(word_mid, op[0]);
        y_re = sample_i(word_old, op[0]);
        y_im = sample_q(word_old, op[0]);
      end
      5'd8: begin
        x_re = norm_r;
        y_re = norm_r;
      end
      5'd9: begin
        x_re = norm_p_re;
        x_im = norm_p_im;
        y_re = norm_p_re;
        y_im = norm_p_im;
      end
      5'd10: begin
        x_re = OPERAND_BITS'(threshold_filter);
        y_re = norm_r;
      end
      5'd13: begin
        x_re = OPERAND_BITS'(threshold_autocorr);
        y_re = OPERAND_BITS'(square_top);
      end
      default: begin
        x_re = segment_x_re;
        x_im = segment_x_im;
        y_re = segment_x_re;
        y_im = segment_x_im;
      end
    endcase
  end

  // SHARED MULTIPLIER
  localparam int LATENCY = 2;

  logic signed [PRODUCT_BITS-1:0] result_re;
  logic signed [PRODUCT_BITS-1:0] result_im;
  logic [LATENCY:0]               pipe_valid;
  logic [LATENCY:0]               pipe_channel;
  logic [4:0]                     pipe_op [LATENCY+1];

  umbriel_lane_complex_multiplier #(
    .X_BITS(OPERAND_BITS),
    .Y_BITS(OPERAND_BITS),
    .CONJ  (1'b1)
  ) u_multiplier (
    .clk (clk),
    .x_re(x_re),
    .x_im(x_im),
    .y_re(y_re),
    .y_im(y_im),
    .p_re(result_re),
    .p_im(result_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_channel <= {pipe_channel[LATENCY-1:0], list_channel};
    pipe_op[0]   <= op;
    for (int stage = 1; stage <= LATENCY; stage++) begin
      pipe_op[stage] <= pipe_op[stage-1];
    end
  end

  logic       result_valid;
  logic       result_channel;
  logic [4:0] result_op;

  assign result_valid   = pipe_valid[LATENCY];
  assign result_channel = pipe_channel[LATENCY];
  assign result_op      = pipe_op[LATENCY];

  // SLIDING SUMS
  // A leaving product is subtracted only once it has been added since the sums
  // were last cleared, because the ring keeps words from before a reset.
  logic signed [SUM_BITS-1:0] sum_p_re [2];
  logic signed [SUM_BITS-1:0] sum_p_im [2];
  logic [SUM_BITS-1:0]        sum_r [2];
  logic [5:0]                 added [2];     // products in the sums, saturating at 32
  logic                       leaving;
  logic                       subtract;
  logic                       negate;
  logic [SUM_BITS-1:0]        term_re;
  logic [SUM_BITS-1:0]        term_im;
  logic                       update_p;

  // Each product goes straight into its channel's sum. A leaving one is
  // added inverted with a carry in.
  assign leaving  = result_op[1];
  assign subtract = result_op < 5'd4 ? added[result_channel] >= 6'(WINDOW_COUNT)
                                     : added[result_channel] >= 6'(LAG);
  assign negate   = leaving && subtract;
  assign term_re  = leaving && !subtract ? '0 : SUM_BITS'(result_re) ^ {SUM_BITS{negate}};
  assign term_im  = leaving && !subtract ? '0 : SUM_BITS'(result_im) ^ {SUM_BITS{negate}};

  logic update_channel;
  logic judged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_p       <= 1'b0;
      update_channel <= 1'b0;
      sum_p_re       <= '{default: '0};
      sum_p_im       <= '{default: '0};
      sum_r          <= '{default: '0};
      added          <= '{default: '0};
      judged         <= 1'b0;
    end else begin
      update_p       <= result_valid && result_op == 5'd7;
      update_channel <= result_channel;
      if (instant_start && instant_clear) begin
        sum_p_re <= '{default: '0};
        sum_p_im <= '{default: '0};
        sum_r    <= '{default: '0};
        added    <= '{default: '0};
      end
      if (result_valid && result_op < 5'd4) begin
        sum_r[result_channel] <= sum_r[result_channel] + term_re + SUM_BITS'(negate);
      end
      if (result_valid && result_op >= 5'd4 && result_op < 5'd8) begin
        sum_p_re[result_channel] <= sum_p_re[result_channel] + term_re + SUM_BITS'(negate);
        sum_p_im[result_channel] <= sum_p_im[result_channel] + term_im + SUM_BITS'(negate);
      end
      if (update_p) begin
        if (added[update_channel] != 6'(WINDOW_COUNT)) begin
          added[update_channel] <= added[update_channel] + 6'd1;
        end
        judged <= fill >= 6'(FILL_JUDGE) && added[update_channel] == 6'(WINDOW_COUNT);
      end
    end
  end

  // NORMALIZATION
  // R is shifted right by the smallest even sR that leaves it below 2^11, so
  // that a segment sum can be shifted by exactly sR/2 more.
  function automatic logic [4:0] even_shift(logic [SUM_BITS-1:0] value);
    logic [4:0] shift;
    shift = '0;
    for (int step = 2; step <= 20; step += 2) begin
      if (value >= (SUM_BITS'(1) << (9 + step))) begin
        shift = 5'(step);
      end
    end
    return shift;
  endfunction

  function automatic logic signed [15:0] saturate16(logic signed [SUM_BITS-1:0] value);
    if (value > SUM_BITS'(32767)) begin
      return 16'sd32767;
    end
    if (value < -SUM_BITS'(32768)) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic       norm_step;
  logic       norm_channel;
  logic [4:0] shift_r;
  logic [4:0] shift_flag;
  logic [2:0] shift_rest;
  logic signed [SUM_BITS-1:0] flag_sum_re;
  logic signed [SUM_BITS-1:0] flag_sum_im;

  // P is shifted once for the flag. The operand takes the rest of sR from
  // there, which gives the same result as shifting by sR at once.
  assign shift_flag  = shift_r > 5'd5 ? shift_r - 5'd5 : 5'd0;
  assign shift_rest  = shift_r > 5'd5 ? 3'd5 : 3'(shift_r);
  assign flag_sum_re = sum_p_re[norm_channel] >>> shift_flag;
  assign flag_sum_im = sum_p_im[norm_channel] >>> shift_flag;

  // Gain indices of instants n and n-32, per antenna. The smaller one scales
  // the strength and the larger one the hold reference.
  logic [3:0] gain_low [2];
  logic [3:0] gain_high [2];
  logic [3:0] gain_new [2];
  logic [3:0] gain_old [2];

  for (genvar index = 0; index < 2; index++) begin : g_gain
    assign gain_new[index] = word_new[32*index+24 +: 4];
    assign gain_old[index] = word_old[32*index+24 +: 4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_step    <= 1'b0;
      norm_ready   <= 1'b0;
      square_ready <= 1'b0;
    end else begin
      norm_step <= update_p;
      if (norm_step) begin
        norm_ready <= 1'b1;
      end else if (issue && op == OP_LAST) begin
        norm_ready <= 1'b0;
      end
      if (result_valid && result_op == 5'd8) begin
        square_ready <= 1'b1;
      end else if (issue && op == OP_LAST) begin
        square_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_p) begin
      norm_channel <= update_channel;
    end
    if (update_p) begin
      shift_r <= even_shift(sum_r[update_channel]);
    end
    if (norm_step) begin
      norm_r        <= OPERAND_BITS'(sum_r[norm_channel] >> shift_r);
      norm_p_re     <= saturate(flag_sum_re >>> shift_rest);
      norm_p_im     <= saturate(flag_sum_im >>> shift_rest);
      judge_p_re    <= saturate16(flag_sum_re);
      judge_p_im    <= saturate16(flag_sum_im);
      segment_shift <= shift_r[4:1];
    end
    if (issue && op == 5'd0) begin
      for (int index = 0; index < 2; index++) begin
        gain_low[index]  <= gain_new[index] < gain_old[index] ? gain_new[index] : gain_old[index];
        gain_high[index] <= gain_new[index] < gain_old[index] ? gain_old[index] : gain_new[index];
      end
    end
  end

  // METRIC PRODUCTS
  logic [2*NORM_BITS-1:0]   square;            // R'^2
  logic [23:0]              power;             // |P'|^2
  logic [21:0]              target_filter;     // filter threshold * R'
  logic [19:0]              target_autocorr;   // autocorrelation threshold * (R'^2 >> 11)
  logic [19:0]              target_strong;     // HOLD_STRONG * (R'^2 >> 11)
  logic [ENERGY_BITS-1:0]   energy_antenna [2]; // squared normalized segments per antenna, two instants
  logic [ENERGY_BITS:0]     energy;            // both antennas
  logic                     compose;
  logic                     compose_late;
  logic                     compose_channel;
  logic [LOG_BITS-1:0]      log_energy [2];
  logic [LOG_BITS-1:0]      log_value;
  logic [LOG_BITS-1:0]      log_window;
  logic [STRENGTH_BITS-1:0] strength;
  logic [STRENGTH_BITS-1:0] strength_high;
  logic [STRENGTH_BITS-1:0] strength_window;

  assign square_top = square[NORM_BITS +: NORM_BITS];

  // PREVIOUS INSTANT
  // A start between two samples leaves about half the filter power at each
  // of the two nearest alignments, so each antenna's power starts from that
  // of the previous instant. It is brought to this instant's sR, and dropped
  // when sR fell or rose by more than one step. It is also dropped for a
  // window across a gain step, which reads low. With the previous alignment
  // added, such a window could pass both tests and flag the packet low enough
  // for its own later instants to capture it.
  localparam int LAST_BITS = ENERGY_BITS - 1;    // one antenna at one instant

  logic [LAST_BITS-1:0]   energy_last [2][2];  // per channel and antenna, one instant back
  logic [3:0]             shift_last [2];      // sR/2 of that instant
  logic [ENERGY_BITS-1:0] earlier [2];         // at this instant's sR
  logic                   earlier_channel;
  logic                   steady;              // no gain step on either antenna

  function automatic logic [ENERGY_BITS-1:0] rescale(logic [LAST_BITS-1:0] value, logic [3:0] last,
                                                     logic [3:0] now);
    if (now == last) begin
      return ENERGY_BITS'(value);
    end
    if (now == last + 4'd1) begin
      return ENERGY_BITS'(value >> 2);
    end
    return '0;
  endfunction

  assign earlier_channel = compose ? compose_channel : result_channel;

  for (genvar index = 0; index < 2; index++) begin : g_earlier
    assign earlier[index] = steady ? rescale(energy_last[earlier_channel][index], shift_last[earlier_channel],
                                             segment_shift)
                                   : '0;
  end

  // The earlier part is loaded in the slot before the first segment, and the
  // instant's own power is what remains once it is taken back out. A clear at
  // the start of an instant wins over the store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_last <= '{default: '{default: '0}};
      shift_last  <= '{default: '0};
    end else begin
      if (compose) begin
        for (int index = 0; index < 2; index++) begin
          energy_last[compose_channel][index] <= LAST_BITS'(energy_antenna[index] - earlier[index]);
        end
        shift_last[compose_channel] <= segment_shift;
      end
      if (instant_start && instant_clear) begin
        energy_last <= '{default: '{default: '0}};
        shift_last  <= '{default: '0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (result_op)
        5'd8:  square          <= (2*NORM_BITS)'(result_re);
        5'd9:  power             <= 24'(result_re);
        5'd10: begin
          target_filter     <= 22'(result_re);
          energy_antenna[0] <= earlier[0];
          energy_antenna[1] <= earlier[1];
        end
        5'd13: begin
          target_autocorr <= 20'(result_re);
          target_strong   <= 20'(square_top) * 20'(HOLD_STRONG);
        end
        5'd11, 5'd14, 5'd16, 5'd18:
               energy_antenna[0] <= energy_antenna[0] + ENERGY_BITS'(result_re);
        5'd12, 5'd15, 5'd17, 5'd19:
               energy_antenna[1] <= energy_antenna[1] + ENERGY_BITS'(result_re);
        default: ;
      endcase
    end
  end

  assign energy = (ENERGY_BITS + 1)'(energy_antenna[0]) + (ENERGY_BITS + 1)'(energy_antenna[1]);

  // STRENGTH
  // One log2 serves both antennas: antenna 0's power is final while
  // antenna 1's last segment is added, and antenna 1's a cycle later.
  // The exponents are taken at normalization, before the next channel's
  // words replace the gain indices.
  logic [5:0] exponent_low [2];                // sR + 2 g, smaller index
  logic [5:0] exponent_high [2];               // sR + 2 g, larger index
  logic [5:0] exponent_window;                 // sR + 2 g, largest index of the window

  always_ff @(posedge clk) begin
    if (norm_step) begin
      for (int index = 0; index < 2; index++) begin
        exponent_low[index]  <= 6'(shift_r) + 6'({gain_low[index], 1'b0});
        exponent_high[index] <= 6'(shift_r) + 6'({gain_high[index], 1'b0});
      end
      exponent_window <= 6'(shift_r) + 6'({gain_high[0] > gain_high[1] ? gain_high[0] : gain_high[1], 1'b0});
      steady          <= gain_low[0] == gain_high[0] && gain_low[1] == gain_high[1];
    end
  end

  umbriel_lane_log2 #(.IN_BITS(LOG_IN_BITS), .OUT_BITS(LOG_BITS)) u_log2 (
    .value(compose ? energy_antenna[1] : energy_antenna[0]),
    .log  (log_value)
  );

  umbriel_lane_log2 #(.IN_BITS(NORM_BITS), .OUT_BITS(LOG_BITS)) u_log2_window (
    .value(NORM_BITS'(norm_r)),
    .log  (log_window)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compose      <= 1'b0;
      compose_late <= 1'b0;
    end else begin
      compose      <= result_valid && result_op == OP_LAST;
      compose_late <= compose;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_op == OP_LAST) begin
      compose_channel <= result_channel;
      log_energy[0]   <= log_value;
    end
    if (compose) begin
      log_energy[1] <= log_value;
    end
  end

  logic [STRENGTH_BITS-1:0] antenna_low [2];
  logic [STRENGTH_BITS-1:0] antenna_high [2];

  for (genvar index = 0; index < 2; index++) begin : g_strength
    assign antenna_low[index]  = STRENGTH_BITS'(log_energy[index]) + {2'b00, exponent_low[index], 8'h00};
    assign antenna_high[index] = STRENGTH_BITS'(log_energy[index]) + {2'b00, exponent_high[index], 8'h00};
  end

  always_ff @(posedge clk) begin
    if (compose_late) begin
      strength        <= antenna_low[0] > antenna_low[1] ? antenna_low[0] : antenna_low[1];
      strength_high   <= antenna_high[0] > antenna_high[1] ? antenna_high[0] : antenna_high[1];
      strength_window <= STRENGTH_BITS'(log_window) + {2'b00, exponent_window, 8'h00}
                       + STRENGTH_BITS'(WINDOW_OFFSET);
    end
  end

  // JUDGEMENT
  // These outputs are not registered here. The decision takes them with
  // judge_valid, long before the other channel's metrics replace them.
  assign judge_start    = instant - 8'(FLAG_AGE);
  assign judge_strength        = strength;
  assign judge_strength_high   = strength_high;
  assign judge_strength_window = strength_window;

  logic        pass_autocorr;
  logic        pass_strong;
  logic        pass_floor;
  logic        pass_quiet;
  logic        pass_filter;
  logic        pass_high;
  logic        pass_over;
  logic        pass_alone;
  logic [23:0] target_high;                    // 9/8 of the filter threshold times R'
  logic [23:0] target_over;                    // twice the filter threshold times R'

  assign pass_autocorr = power > {3'b000, target_autocorr, 1'b0};
  assign pass_strong   = power > {3'b000, target_strong, 1'b0};
  assign pass_floor    = power > 24'({square_top, FLOOR_SHIFT'(0)});
  assign pass_quiet    = power > 24'({square_top, QUIET_SHIFT'(0)});
  assign target_over   = {1'b0, target_filter, 1'b0};

  // The 9/8 bar is added once the filter threshold product is in, which keeps
  // the adder out of the compare at the end of the list.
  always_ff @(posedge clk) begin
    if (result_valid && result_op == 5'd11) begin
      target_high <= 24'(target_filter) + 24'(target_filter >> 3);
    end
  end

  if (FILTER_EXPONENT >= 0) begin : g_filter_up
    assign pass_filter = (48'(energy) << FILTER_EXPONENT) > 48'(target_filter);
    assign pass_high   = (48'(energy) << FILTER_EXPONENT) > 48'(target_high);
    assign pass_over   = (48'(energy) << FILTER_EXPONENT) > 48'(target_over);
  end else begin : g_filter_down
    assign pass_filter = 48'(energy) > (48'(target_filter) << (-FILTER_EXPONENT));
    assign pass_high   = 48'(energy) > (48'(target_high) << (-FILTER_EXPONENT));
    assign pass_over   = 48'(energy) > (48'(target_over) << (-FILTER_EXPONENT));
  end

  // A window across a gain step reads low and qualifies only through the
  // lag-16 test, or the packet's later instants would capture its flag. The
  // upper bar keeps out a window whose newer half alone is an STF, which
  // reads about 2 on the filter metric. Over the tail of a previous packet
  // that window reads about 1 instead, and its P holds no product of the STF
  // with itself. So the filter path alone also needs the filter to have
  // passed 15 to 17 judged instants before, as it does on the newer half of
  // every true match's window. A start between two samples passes on two
  // neighbouring instants of each period, so every pass in reach counts, not
  // only the latest.
  logic [PAIR_LAST-1:0] pass_history [2];      // filter passes of the last judged instants, newest in bit 0
  logic                 paired;

  assign paired     = |pass_history[compose_channel][PAIR_LAST-1:PAIR_FIRST-1];
  assign pass_alone = pass_high && !pass_over && pass_floor && steady && paired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_history <= '{default: '0};
    end else if (compose_late) begin
      pass_history[compose_channel] <= !judged ? '0
                                               : {pass_history[compose_channel][PAIR_LAST-2:0], pass_filter};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid     <= 1'b0;
      judge_channel   <= 1'b0;
      judge_judged    <= 1'b0;
      judge_qualified <= 1'b0;
      judge_periodic  <= 1'b0;
      judge_strong    <= 1'b0;
      judge_quiet     <= 1'b0;
      judge_stepped   <= 1'b0;
      judge_steady    <= 1'b0;
      judge_paired    <= 1'b0;
    end else begin
      judge_valid <= compose_late;
      if (compose_late) begin
        judge_channel   <= compose_channel;
        judge_judged    <= judged;
        judge_qualified <= judged && pass_filter && (pass_autocorr || pass_alone);
        judge_periodic  <= judged && pass_autocorr;
        judge_strong    <= judged && pass_strong;
        judge_quiet     <= judged && (!pass_quiet || !pass_floor && steady);
        judge_stepped   <= judged && pass_quiet && !steady;
        judge_steady    <= steady;
        judge_paired    <= paired;
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic pass_autocorr_q;
  logic pass_filter_q;
  logic pass_strong_q;
  logic pass_alone_q;

  always_ff @(posedge clk) begin
    if (compose_late) begin
      pass_autocorr_q <= pass_autocorr;
      pass_filter_q   <= pass_filter;
      pass_strong_q   <= pass_strong;
      pass_alone_q    <= pass_alone;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) segment_valid |-> queue_count != 2'd2 || queue_pop)
    else $error("matched-filter segment queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n)
                   ret_valid && ret_slot <= 6'd2 |-> !list_active || list_channel == ret_channel || op >= 5'd8)
    else $error("ring word overwritten before the sliding-sum products were issued");
  assert property (@(posedge clk) disable iff (!rst_n)
                   compose |-> segment_shift == shift_r[4:1] && norm_channel == compose_channel)
    else $error("next channel normalized before the filter power was stored");
  assert property (@(posedge clk) disable iff (!rst_n) instant_start |-> !list_active)
    else $error("instant started before the previous operation list finished");
`endif

endmodule
