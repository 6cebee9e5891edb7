// Twiddle rotation between FFT stage pairs, four token stages deep.
module umbriel_fft_rotator #(
  parameter int POINTS = 128,
  parameter int OFFSET = 0      // token latency from the pipeline input
) (
  input  logic               clk,  // advances once per token
  input  logic               rst_n,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  import umbriel_fft_twiddle_pkg::*;

  localparam int INDEX_BITS = $clog2(POINTS);

  // The table is read in the stage that uses it, so the count runs behind
  // the input by that stage's depth.
  localparam int LOOKUP_STAGE = POINTS == 8 ? 2 : 1;
  localparam logic [INDEX_BITS-1:0] START =
      INDEX_BITS'((2 * 128 - (OFFSET + LOOKUP_STAGE) % 128) % 128);
  localparam int PRODUCT_BITS = 17 + COEFFICIENT_BITS;
  localparam int ROUNDING = 1 << (TWIDDLE_FRACTION - 1);

  // POSITION
  logic [INDEX_BITS-1:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else begin
      position <= position + 1'b1;
    end
  end

  // EIGHTH-TURN ROTATOR
  // The 8-point twiddles are 1, -j and (1 -+ j) 2896 / 4096, so the three
  // general products reduce to two constant ones. 2896 / 4096 equals
  // 181 / 256, which leaves the rounded result bit for bit as the general form.
  if (POINTS == 8) begin : g_eighth
    localparam int PRODUCT_BITS = 25;

    typedef enum logic [1:0] {
      PASS,
      MINUS_J,
      EIGHTH,
      THREE_EIGHTHS
    } turn_t;

    function automatic turn_t turn_of(logic signed [COEFFICIENT_BITS-1:0] real_part);
      case (real_part)
        COEFFICIENT_BITS'(4096):  return PASS;
        COEFFICIENT_BITS'(0):     return MINUS_J;
        COEFFICIENT_BITS'(2896):  return EIGHTH;
        default:                  return THREE_EIGHTHS;
      endcase
    endfunction

    function automatic logic signed [PRODUCT_BITS-1:0] times181(logic signed [16:0] value);
      return (PRODUCT_BITS'(value) <<< 7) + (PRODUCT_BITS'(value) <<< 5) + (PRODUCT_BITS'(value) <<< 4)
           + (PRODUCT_BITS'(value) <<< 2) + PRODUCT_BITS'(value);
    endfunction

    function automatic logic signed [15:0] limit(logic signed [PRODUCT_BITS-1:0] value);
      logic signed [PRODUCT_BITS-1:0] shifted;
      shifted = (value + PRODUCT_BITS'(128)) >>> 8;
      if (shifted > PRODUCT_BITS'(32767)) begin
        return 16'sh7fff;
      end else if (shifted < -PRODUCT_BITS'(32768)) begin
        return -16'sh8000;
      end
      return shifted[15:0];
    endfunction

    // Stage 1: sum and difference
    logic signed [15:0] first_re;
    logic signed [15:0] first_im;
    logic signed [16:0] first_sum;
    logic signed [16:0] first_difference;

    always_ff @(posedge clk) begin
      first_re         <= in_re;
      first_im         <= in_im;
      first_sum        <= 17'(in_re) + 17'(in_im);
      first_difference <= 17'(in_im) - 17'(in_re);
    end

    // Stage 2: constant products
    logic signed [15:0]             second_re;
    logic signed [15:0]             second_im;
    logic signed [PRODUCT_BITS-1:0] second_sum;
    logic signed [PRODUCT_BITS-1:0] second_difference;

    always_ff @(posedge clk) begin
      second_re         <= first_re;
      second_im         <= first_im;
      second_sum        <= times181(first_sum);
      second_difference <= times181(first_difference);
    end

    // Stage 3: select and negate, in units of 1/256
    logic signed [PRODUCT_BITS-1:0] third_re;
    logic signed [PRODUCT_BITS-1:0] third_im;

    always_ff @(posedge clk) begin
      case (turn_of(TWIDDLE8_REAL[position]))
        PASS: begin
          third_re <= PRODUCT_BITS'(second_re) <<< 8;
          third_im <= PRODUCT_BITS'(second_im) <<< 8;
        end
        MINUS_J: begin
          third_re <= PRODUCT_BITS'(second_im) <<< 8;
          third_im <= -(PRODUCT_BITS'(second_re) <<< 8);
        end
        EIGHTH: begin
          third_re <= second_sum;
          third_im <= second_difference;
        end
        default: begin
          third_re <= second_difference;
          third_im <= -second_sum;
        end
      endcase
    end

    // Stage 4: round, shift and limit
    always_ff @(posedge clk) begin
      out_re <= limit(third_re);
      out_im <= limit(third_im);
    end

  end else begin : g_general

    // COEFFICIENTS
    logic signed [COEFFICIENT_BITS-1:0]  real_part;
    logic signed [COEFFICIENT_BITS-1:0]  imag_minus_real;
    logic signed [COEFFICIENT_BITS-1:0]  real_plus_imag;

    if (POINTS == 128) begin : g_table128
      assign real_part       = TWIDDLE128_REAL[position];
      assign imag_minus_real = TWIDDLE128_IMAG_MINUS_REAL[position];
      assign real_plus_imag  = TWIDDLE128_REAL_PLUS_IMAG[position];
    end else begin : g_table32
      assign real_part       = TWIDDLE32_REAL[position];
      assign imag_minus_real = TWIDDLE32_IMAG_MINUS_REAL[position];
      assign real_plus_imag  = TWIDDLE32_REAL_PLUS_IMAG[position];
    end

    // STAGE 1: OPERANDS
    logic signed [15:0]                 first_re;
    logic signed [15:0]                 first_im;
    logic signed [16:0]                 first_sum;

    always_ff @(posedge clk) begin
      first_re              <= in_re;
      first_im              <= in_im;
      first_sum             <= 17'(in_re) + 17'(in_im);
    end

    // STAGE 2: PARTIAL PRODUCTS
    // Three real products: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d). The
    // rounding constant of the final shift rides in the first product.
    logic [PRODUCT_BITS-1:0] k1_sum;
    logic [PRODUCT_BITS-1:0] k1_carry;
    logic [PRODUCT_BITS-1:0] k2_sum;
    logic [PRODUCT_BITS-1:0] k2_carry;
    logic [PRODUCT_BITS-1:0] k3_sum;
    logic [PRODUCT_BITS-1:0] k3_carry;

    umbriel_fft_multiplier #(
      .A_BITS(17),
      .B_BITS(COEFFICIENT_BITS),
      .ADDEND(ROUNDING),
      .BOOTH (1'b1)
    ) u_k1 (
      .a    (first_sum),
      .b    (real_part),
      .sum  (k1_sum),
      .carry(k1_carry)
    );

    umbriel_fft_multiplier #(
      .A_BITS(17),
      .B_BITS(COEFFICIENT_BITS),
      .ADDEND(0),
      .BOOTH (1'b1)
    ) u_k2 (
      .a    (17'(first_re)),
      .b    (imag_minus_real),
      .sum  (k2_sum),
      .carry(k2_carry)
    );

    umbriel_fft_multiplier #(
      .A_BITS(17),
      .B_BITS(COEFFICIENT_BITS),
      .ADDEND(0),
      .BOOTH (1'b1)
    ) u_k3 (
      .a    (17'(first_im)),
      .b    (real_plus_imag),
      .sum  (k3_sum),
      .carry(k3_carry)
    );

    // Every c lies in -4091..4096 and every d - c and c + d within 5792, so
    // each product with its rounding constant stays within 2^28 and is kept
    // exactly in 29 bits.
    localparam int KEPT_BITS = 29;

    logic [KEPT_BITS-1:0] second_k1_sum;
    logic [KEPT_BITS-1:0] second_k1_carry;
    logic [KEPT_BITS-1:0] second_k2_sum;
    logic [KEPT_BITS-1:0] second_k2_carry;
    logic [KEPT_BITS-1:0] second_k3_sum;
    logic [KEPT_BITS-1:0] second_k3_carry;

    always_ff @(posedge clk) begin
      second_k1_sum   <= k1_sum[KEPT_BITS-1:0];
      second_k1_carry <= k1_carry[KEPT_BITS-1:0];
      second_k2_sum   <= k2_sum[KEPT_BITS-1:0];
      second_k2_carry <= k2_carry[KEPT_BITS-1:0];
      second_k3_sum   <= k3_sum[KEPT_BITS-1:0];
      second_k3_carry <= k3_carry[KEPT_BITS-1:0];
    end

    // STAGE 3: PRODUCTS
    logic signed [KEPT_BITS-1:0] third_k1;
    logic signed [KEPT_BITS-1:0] third_k2;
    logic signed [KEPT_BITS-1:0] third_k3;

    always_ff @(posedge clk) begin
      third_k1 <= second_k1_sum + second_k1_carry;
      third_k2 <= second_k2_sum + second_k2_carry;
      third_k3 <= second_k3_sum + second_k3_carry;
    end

    // STAGE 4: SUMS, SHIFT AND LIMIT
    function automatic logic signed [15:0] limit(logic signed [KEPT_BITS:0] value);
      logic signed [KEPT_BITS:0] shifted;
      shifted = value >>> TWIDDLE_FRACTION;
      if (shifted > (KEPT_BITS+1)'(32767)) begin
        return 16'sh7fff;
      end else if (shifted < -(KEPT_BITS+1)'(32768)) begin
        return -16'sh8000;
      end
      return shifted[15:0];
    endfunction

    logic signed [KEPT_BITS:0] real_total;
    logic signed [KEPT_BITS:0] imag_total;

    assign real_total = (KEPT_BITS+1)'(third_k1) - (KEPT_BITS+1)'(third_k3);
    assign imag_total = (KEPT_BITS+1)'(third_k1) + (KEPT_BITS+1)'(third_k2);

    always_ff @(posedge clk) begin
      out_re <= limit(real_total);
      out_im <= limit(imag_total);
    end

  end

endmodule
