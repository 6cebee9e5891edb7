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
  localparam logic [6:0] START = 7'((128 - OFFSET % 128) % 128);
  localparam int PRODUCT_BITS = 17 + COEFFICIENT_BITS;
  localparam int ROUNDING = 1 << (TWIDDLE_FRACTION - 1);

  // POSITION
  logic [6:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else begin
      position <= position + 7'd1;
    end
  end

  // COEFFICIENTS
  logic [INDEX_BITS-1:0]               index;
  logic signed [COEFFICIENT_BITS-1:0]  real_part;
  logic signed [COEFFICIENT_BITS-1:0]  imag_minus_real;
  logic signed [COEFFICIENT_BITS-1:0]  real_plus_imag;

  assign index = position[INDEX_BITS-1:0];

  generate
    if (POINTS == 128) begin : g_table128
      assign real_part       = TWIDDLE128_REAL[index];
      assign imag_minus_real = TWIDDLE128_IMAG_MINUS_REAL[index];
      assign real_plus_imag  = TWIDDLE128_REAL_PLUS_IMAG[index];
    end else if (POINTS == 32) begin : g_table32
      assign real_part       = TWIDDLE32_REAL[index];
      assign imag_minus_real = TWIDDLE32_IMAG_MINUS_REAL[index];
      assign real_plus_imag  = TWIDDLE32_REAL_PLUS_IMAG[index];
    end else begin : g_table8
      assign real_part       = TWIDDLE8_REAL[index];
      assign imag_minus_real = TWIDDLE8_IMAG_MINUS_REAL[index];
      assign real_plus_imag  = TWIDDLE8_REAL_PLUS_IMAG[index];
    end
  endgenerate

  // STAGE 1: OPERANDS
  logic signed [15:0]                 first_re;
  logic signed [15:0]                 first_im;
  logic signed [16:0]                 first_sum;
  logic signed [COEFFICIENT_BITS-1:0] first_real;
  logic signed [COEFFICIENT_BITS-1:0] first_imag_minus_real;
  logic signed [COEFFICIENT_BITS-1:0] first_real_plus_imag;

  always_ff @(posedge clk) begin
    first_re              <= in_re;
    first_im              <= in_im;
    first_sum             <= 17'(in_re) + 17'(in_im);
    first_real            <= real_part;
    first_imag_minus_real <= imag_minus_real;
    first_real_plus_imag  <= real_plus_imag;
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
    .ADDEND(ROUNDING)
  ) u_k1 (
    .a    (first_sum),
    .b    (first_real),
    .sum  (k1_sum),
    .carry(k1_carry)
  );

  umbriel_fft_multiplier #(
    .A_BITS(17),
    .B_BITS(COEFFICIENT_BITS),
    .ADDEND(0)
  ) u_k2 (
    .a    (17'(first_re)),
    .b    (first_imag_minus_real),
    .sum  (k2_sum),
    .carry(k2_carry)
  );

  umbriel_fft_multiplier #(
    .A_BITS(17),
    .B_BITS(COEFFICIENT_BITS),
    .ADDEND(0)
  ) u_k3 (
    .a    (17'(first_im)),
    .b    (first_real_plus_imag),
    .sum  (k3_sum),
    .carry(k3_carry)
  );

  logic [PRODUCT_BITS-1:0] second_k1_sum;
  logic [PRODUCT_BITS-1:0] second_k1_carry;
  logic [PRODUCT_BITS-1:0] second_k2_sum;
  logic [PRODUCT_BITS-1:0] second_k2_carry;
  logic [PRODUCT_BITS-1:0] second_k3_sum;
  logic [PRODUCT_BITS-1:0] second_k3_carry;

  always_ff @(posedge clk) begin
    second_k1_sum   <= k1_sum;
    second_k1_carry <= k1_carry;
    second_k2_sum   <= k2_sum;
    second_k2_carry <= k2_carry;
    second_k3_sum   <= k3_sum;
    second_k3_carry <= k3_carry;
  end

  // STAGE 3: PRODUCTS
  logic signed [PRODUCT_BITS-1:0] third_k1;
  logic signed [PRODUCT_BITS-1:0] third_k2;
  logic signed [PRODUCT_BITS-1:0] third_k3;

  always_ff @(posedge clk) begin
    third_k1 <= second_k1_sum + second_k1_carry;
    third_k2 <= second_k2_sum + second_k2_carry;
    third_k3 <= second_k3_sum + second_k3_carry;
  end

  // STAGE 4: SUMS, SHIFT AND LIMIT
  function automatic logic signed [15:0] limit(logic signed [PRODUCT_BITS:0] value);
    logic signed [PRODUCT_BITS:0] shifted;
    shifted = value >>> TWIDDLE_FRACTION;
    if (shifted > (PRODUCT_BITS+1)'(32767)) begin
      return 16'sh7fff;
    end else if (shifted < -(PRODUCT_BITS+1)'(32768)) begin
      return -16'sh8000;
    end
    return shifted[15:0];
  endfunction

  logic signed [PRODUCT_BITS:0] real_total;
  logic signed [PRODUCT_BITS:0] imag_total;

  assign real_total = (PRODUCT_BITS+1)'(third_k1) - (PRODUCT_BITS+1)'(third_k3);
  assign imag_total = (PRODUCT_BITS+1)'(third_k1) + (PRODUCT_BITS+1)'(third_k2);

  always_ff @(posedge clk) begin
    out_re <= limit(real_total);
    out_im <= limit(imag_total);
  end

endmodule
