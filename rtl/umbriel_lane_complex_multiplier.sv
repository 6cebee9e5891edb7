// Complex multiplier from three real multipliers, x*y or x*conj(y).
module umbriel_lane_complex_multiplier #(
  parameter int X_BITS = 12,
  parameter int Y_BITS = 12,
  parameter bit CONJ   = 1'b0,
  localparam int P_BITS = X_BITS + Y_BITS + 2
) (
  input  logic                     clk,
  input  logic signed [X_BITS-1:0] x_re,
  input  logic signed [X_BITS-1:0] x_im,
  input  logic signed [Y_BITS-1:0] y_re,
  input  logic signed [Y_BITS-1:0] y_im,
  output logic signed [P_BITS-1:0] p_re,
  output logic signed [P_BITS-1:0] p_im
);

  // x*y:       m1 = c(a+b), m2 = a(d-c), m3 = b(c+d), re = m1-m3, im = m1+m2
  // x*conj(y): m1 = c(a+b), m2 = a(c+d), m3 = b(c-d), re = m1-m3, im = m1-m2

  // PRE-ADDERS
  logic signed [X_BITS:0]   x_sum;
  logic signed [Y_BITS:0]   y_second;
  logic signed [Y_BITS:0]   y_third;
  logic signed [X_BITS-1:0] a_q;
  logic signed [X_BITS-1:0] b_q;
  logic signed [Y_BITS-1:0] c_q;

  always_ff @(posedge clk) begin
    x_sum <= (X_BITS+1)'(x_re) + (X_BITS+1)'(x_im);
    if (CONJ) begin
      y_second <= (Y_BITS+1)'(y_re) + (Y_BITS+1)'(y_im);
      y_third  <= (Y_BITS+1)'(y_re) - (Y_BITS+1)'(y_im);
    end else begin
      y_second <= (Y_BITS+1)'(y_im) - (Y_BITS+1)'(y_re);
      y_third  <= (Y_BITS+1)'(y_re) + (Y_BITS+1)'(y_im);
    end
    a_q <= x_re;
    b_q <= x_im;
    c_q <= y_re;
  end

  // HALF PRODUCTS
  logic [P_BITS-1:0] first_sum;
  logic [P_BITS-1:0] first_carry;
  logic [P_BITS-1:0] second_sum;
  logic [P_BITS-1:0] second_carry;
  logic [P_BITS-1:0] third_sum;
  logic [P_BITS-1:0] third_carry;

  umbriel_lane_multiplier #(.A_BITS(X_BITS + 1), .B_BITS(Y_BITS), .OUT_BITS(P_BITS)) u_first (
    .clk  (clk),
    .a    (x_sum),
    .b    (c_q),
    .sum  (first_sum),
    .carry(first_carry)
  );

  umbriel_lane_multiplier #(.A_BITS(X_BITS), .B_BITS(Y_BITS + 1), .OUT_BITS(P_BITS)) u_second (
    .clk  (clk),
    .a    (a_q),
    .b    (y_second),
    .sum  (second_sum),
    .carry(second_carry)
  );

  umbriel_lane_multiplier #(.A_BITS(X_BITS), .B_BITS(Y_BITS + 1), .OUT_BITS(P_BITS)) u_third (
    .clk  (clk),
    .a    (b_q),
    .b    (y_third),
    .sum  (third_sum),
    .carry(third_carry)
  );

  // FINAL ADDERS
  // Each output adds four rows, two per product. A subtracted product enters
  // inverted, and the two missing ones enter as the constant 2.
  function automatic logic [2*P_BITS-1:0] compress(logic [P_BITS-1:0] x, logic [P_BITS-1:0] y,
                                                   logic [P_BITS-1:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  function automatic logic [P_BITS-1:0] combine(logic [P_BITS-1:0] sum_a, logic [P_BITS-1:0] carry_a,
                                                logic [P_BITS-1:0] sum_b, logic [P_BITS-1:0] carry_b,
                                                logic subtract);
    logic [2*P_BITS-1:0] level_one;
    logic [2*P_BITS-1:0] level_two;
    logic [2*P_BITS-1:0] level_three;
    level_one   = compress(sum_a, carry_a, subtract ? ~sum_b : sum_b);
    level_two   = compress(level_one[P_BITS +: P_BITS], level_one[0 +: P_BITS],
                           subtract ? ~carry_b : carry_b);
    level_three = compress(level_two[P_BITS +: P_BITS], level_two[0 +: P_BITS],
                           subtract ? P_BITS'(2) : '0);
    return level_three[P_BITS +: P_BITS] + level_three[0 +: P_BITS];
  endfunction

  always_ff @(posedge clk) begin
    p_re <= combine(first_sum, first_carry, third_sum, third_carry, 1'b1);
    p_im <= combine(first_sum, first_carry, second_sum, second_carry, CONJ);
  end

endmodule
