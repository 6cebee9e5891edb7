// Shared complex multiplier of the synchronizer, five cycles deep.
module umbriel_sync_rotator #(
  parameter int TAG_BITS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic                       in_round,  // derotation: round and drop 11 bits
  input  logic [TAG_BITS-1:0]        in_tag,
  input  logic signed [11:0]         in_re,
  input  logic signed [11:0]         in_im,
  input  logic signed [12:0]         coef_re,
  input  logic signed [12:0]         coef_im,
  output logic                       out_valid,
  output logic [TAG_BITS-1:0]        out_tag,
  output logic signed [27:0]         out_re,
  output logic signed [27:0]         out_im
);

  import umbriel_sync_tables_pkg::SINE_FRACTION;

  localparam int PRODUCT_BITS = 27;

  // STAGE 1: OPERANDS
  logic                valid [5];
  logic                round [5];
  logic [TAG_BITS-1:0] tag [5];
  logic signed [11:0]  first_re;
  logic signed [11:0]  first_im;
  logic signed [12:0]  first_c;
  logic signed [12:0]  first_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int stage = 1; stage < 5; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    round[0] <= in_round;
    tag[0]   <= in_tag;
    for (int stage = 1; stage < 5; stage++) begin
      round[stage] <= round[stage-1];
      tag[stage]   <= tag[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_re <= in_re;
      first_im <= in_im;
      first_c  <= coef_re;
      first_d  <= coef_im;
    end
  end

  // STAGE 2: SUMS
  logic signed [12:0] second_re;
  logic signed [12:0] second_im;
  logic signed [12:0] second_sum;
  logic signed [13:0] second_c;
  logic signed [13:0] second_d_minus_c;
  logic signed [13:0] second_c_plus_d;

  always_ff @(posedge clk) begin
    second_re        <= 13'(first_re);
    second_im        <= 13'(first_im);
    second_sum       <= 13'(first_re) + 13'(first_im);
    second_c         <= 14'(first_c);
    second_d_minus_c <= 14'(first_d) - 14'(first_c);
    second_c_plus_d  <= 14'(first_c) + 14'(first_d);
  end

  // STAGE 3: PARTIAL PRODUCTS
  // k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)
  logic [PRODUCT_BITS-1:0] k1_sum;
  logic [PRODUCT_BITS-1:0] k1_carry;
  logic [PRODUCT_BITS-1:0] k2_sum;
  logic [PRODUCT_BITS-1:0] k2_carry;
  logic [PRODUCT_BITS-1:0] k3_sum;
  logic [PRODUCT_BITS-1:0] k3_carry;

  umbriel_fft_multiplier #(.A_BITS(13), .B_BITS(14), .ADDEND(0)) u_k1 (
    .a(second_sum), .b(second_c), .sum(k1_sum), .carry(k1_carry));

  umbriel_fft_multiplier #(.A_BITS(13), .B_BITS(14), .ADDEND(0)) u_k2 (
    .a(second_re), .b(second_d_minus_c), .sum(k2_sum), .carry(k2_carry));

  umbriel_fft_multiplier #(.A_BITS(13), .B_BITS(14), .ADDEND(0)) u_k3 (
    .a(second_im), .b(second_c_plus_d), .sum(k3_sum), .carry(k3_carry));

  logic [PRODUCT_BITS-1:0] third_k1_sum;
  logic [PRODUCT_BITS-1:0] third_k1_carry;
  logic [PRODUCT_BITS-1:0] third_k2_sum;
  logic [PRODUCT_BITS-1:0] third_k2_carry;
  logic [PRODUCT_BITS-1:0] third_k3_sum;
  logic [PRODUCT_BITS-1:0] third_k3_carry;

  always_ff @(posedge clk) begin
    third_k1_sum   <= k1_sum;
    third_k1_carry <= k1_carry;
    third_k2_sum   <= k2_sum;
    third_k2_carry <= k2_carry;
    third_k3_sum   <= k3_sum;
    third_k3_carry <= k3_carry;
  end

  // STAGE 4: PRODUCTS
  logic signed [PRODUCT_BITS-1:0] fourth_k1;
  logic signed [PRODUCT_BITS-1:0] fourth_k2;
  logic signed [PRODUCT_BITS-1:0] fourth_k3;

  always_ff @(posedge clk) begin
    fourth_k1 <= third_k1_sum + third_k1_carry;
    fourth_k2 <= third_k2_sum + third_k2_carry;
    fourth_k3 <= third_k3_sum + third_k3_carry;
  end

  // STAGE 5: SUMS AND ROUNDING
  logic signed [27:0] real_total;
  logic signed [27:0] imag_total;
  logic signed [27:0] rounding;

  assign rounding   = round[3] ? 28'sd1 <<< (SINE_FRACTION - 1) : 28'sd0;
  assign real_total = 28'(fourth_k1) - 28'(fourth_k3) + rounding;
  assign imag_total = 28'(fourth_k1) + 28'(fourth_k2) + rounding;

  always_ff @(posedge clk) begin
    out_re <= round[3] ? real_total >>> SINE_FRACTION : real_total;
    out_im <= round[3] ? imag_total >>> SINE_FRACTION : imag_total;
  end

  assign out_valid = valid[4];
  assign out_tag   = tag[4];

endmodule
