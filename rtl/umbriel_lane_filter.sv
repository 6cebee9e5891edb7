// Segmented 32-tap STF matched filter on both antennas of one channel at a time.
module umbriel_lane_filter
  import umbriel_lane_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           early_valid,
  input  logic [5:0]                     early_slot,
  input  logic                           ret_channel,
  input  logic [63:0]                    ret_word,

  output logic                           segment_valid,
  output logic                           segment_channel,
  output logic [1:0]                     segment_index,
  output logic signed [SEGMENT_BITS-1:0] segment_re [2],
  output logic signed [SEGMENT_BITS-1:0] segment_im [2]
);

  localparam int PRODUCT_WIDTH = SAMPLE_BITS + COEF_BITS + int'(IMAGINARY_TAPS);
  localparam int SHIFT_BITS    = $clog2(COEF_BITS + 1);

  // TAP DIGITS
  // The tap index is taken a cycle ahead of the ring word, which keeps the
  // slot arithmetic out of the product stage.
  logic       tap_valid;
  logic [4:0] tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= early_valid && early_slot >= 6'(FIRST_TAP_SLOT);
    end
  end

  always_ff @(posedge clk) begin
    tap <= 5'(early_slot - 6'(FIRST_TAP_SLOT));
  end

  logic [TAPS-1:0]       re_used [DIGIT_ROWS];
  logic [TAPS-1:0]       re_negative [DIGIT_ROWS];
  logic [SHIFT_BITS-1:0] re_shift [DIGIT_ROWS][TAPS];
  logic [TAPS-1:0]       im_used [DIGIT_ROWS];
  logic [TAPS-1:0]       im_negative [DIGIT_ROWS];
  logic [SHIFT_BITS-1:0] im_shift [DIGIT_ROWS][TAPS];
  logic [SHIFT_BITS-1:0] re_ones [TAPS];          // negative digits of the real tap
  logic [SHIFT_BITS-1:0] im_ones [TAPS];

  for (genvar index = 0; index < TAPS; index++) begin : g_tap
    localparam int COEF_RE = int'($signed(umbriel_tones_pkg::STF_COEF_RE[index]));
    localparam int COEF_IM = int'($signed(umbriel_tones_pkg::STF_COEF_IM[index]));
    localparam int ONES_RE = naf_weight(COEF_RE) - naf_weight_positive(COEF_RE);
    localparam int ONES_IM = naf_weight(COEF_IM) - naf_weight_positive(COEF_IM);

    for (genvar row = 0; row < DIGIT_ROWS; row++) begin : g_row
      localparam int POSITION_RE = naf_position(COEF_RE, row);
      localparam int POSITION_IM = naf_position(COEF_IM, row);
      assign re_used[row][index]     = POSITION_RE >= 0;
      assign re_negative[row][index] = POSITION_RE >= 0 && naf_digit(COEF_RE, POSITION_RE) < 0;
      assign re_shift[row][index]    = SHIFT_BITS'(POSITION_RE >= 0 ? POSITION_RE : 0);
      assign im_used[row][index]     = POSITION_IM >= 0;
      assign im_negative[row][index] = POSITION_IM >= 0 && naf_digit(COEF_IM, POSITION_IM) < 0;
      assign im_shift[row][index]    = SHIFT_BITS'(POSITION_IM >= 0 ? POSITION_IM : 0);
    end

    assign re_ones[index] = SHIFT_BITS'(ONES_RE);
    assign im_ones[index] = SHIFT_BITS'(ONES_IM);
  end

  // PRODUCTS
  // Each row is one digit of the tap times the sample. A negative digit
  // enters inverted, and its missing one is added with the rows.
  function automatic logic [PRODUCT_WIDTH-1:0] digit_row(logic signed [SAMPLE_BITS-1:0] sample,
                                                         logic used, logic negative,
                                                         logic [SHIFT_BITS-1:0] shift);
    logic [PRODUCT_WIDTH-1:0] shifted;
    shifted = PRODUCT_WIDTH'(sample) << shift;
    if (!used) begin
      return '0;
    end
    return negative ? ~shifted : shifted;
  endfunction

  logic signed [PRODUCT_WIDTH-1:0] product_re [2];
  logic signed [PRODUCT_WIDTH-1:0] product_im [2];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [SAMPLE_BITS-1:0] x_re;
    logic signed [SAMPLE_BITS-1:0] x_im;
    logic [PRODUCT_WIDTH-1:0]      total_re;
    logic [PRODUCT_WIDTH-1:0]      total_im;

    assign x_re = ret_word[32*antenna+12 +: 12];
    assign x_im = ret_word[32*antenna +: 12];

    always_comb begin
      total_re = PRODUCT_WIDTH'(re_ones[tap]);
      total_im = PRODUCT_WIDTH'(re_ones[tap]);
      for (int row = 0; row < DIGIT_ROWS; row++) begin
        total_re += digit_row(x_re, re_used[row][tap], re_negative[row][tap], re_shift[row][tap]);
        total_im += digit_row(x_im, re_used[row][tap], re_negative[row][tap], re_shift[row][tap]);
      end
      if (IMAGINARY_TAPS) begin
        for (int row = 0; row < DIGIT_ROWS; row++) begin
          total_re += ~digit_row(x_im, im_used[row][tap], im_negative[row][tap], im_shift[row][tap]);
          total_im += digit_row(x_re, im_used[row][tap], im_negative[row][tap], im_shift[row][tap]);
        end
        total_re += PRODUCT_WIDTH'(DIGIT_ROWS) - PRODUCT_WIDTH'(im_ones[tap]);
        total_im += PRODUCT_WIDTH'(im_ones[tap]);
      end
    end

    always_ff @(posedge clk) begin
      product_re[antenna] <= total_re;
      product_im[antenna] <= total_im;
    end
  end

  logic       pipe_valid;
  logic       pipe_channel;
  logic [4:0] pipe_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
    end else begin
      pipe_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe_channel <= ret_channel;
    pipe_tap     <= tap;
  end

  // SEGMENT SUMS
  logic signed [SEGMENT_BITS-1:0] sum_re [2];
  logic signed [SEGMENT_BITS-1:0] sum_im [2];
  logic signed [SEGMENT_BITS-1:0] next_re [2];
  logic signed [SEGMENT_BITS-1:0] next_im [2];
  logic                           segment_first;
  logic                           segment_last;

  assign segment_first = pipe_tap[2:0] == 3'd0;
  assign segment_last  = pipe_tap[2:0] == 3'd7;

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      next_re[antenna] = (segment_first ? '0 : sum_re[antenna]) + SEGMENT_BITS'(product_re[antenna]);
      next_im[antenna] = (segment_first ? '0 : sum_im[antenna]) + SEGMENT_BITS'(product_im[antenna]);
    end
  end

  // The segment leaves unregistered, and the metrics queue holds it.
  always_ff @(posedge clk) begin
    if (pipe_valid) begin
      sum_re <= next_re;
      sum_im <= next_im;
    end
  end

  assign segment_valid   = pipe_valid && segment_last;
  assign segment_channel = pipe_channel;
  assign segment_index   = pipe_tap[4:3];
  assign segment_re      = next_re;
  assign segment_im      = next_im;

endmodule
