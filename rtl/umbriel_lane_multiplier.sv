// Signed multiplier split into two registered half products.
module umbriel_lane_multiplier #(
  parameter int A_BITS   = 12,
  parameter int B_BITS   = 12,
  parameter int OUT_BITS = A_BITS + B_BITS
) (
  input  logic                     clk,
  input  logic signed [A_BITS-1:0] a,
  input  logic signed [B_BITS-1:0] b,
  output logic [OUT_BITS-1:0]      sum,
  output logic [OUT_BITS-1:0]      carry
);

  // The product modulo 2^OUT_BITS is sum + carry. Each half product takes
  // one cycle, and the final adder belongs to the next stage.

  localparam int LOW_BITS  = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;

  logic signed [A_BITS+LOW_BITS-1:0]  low_a;
  logic signed [A_BITS+LOW_BITS-1:0]  low_b;
  logic signed [A_BITS+HIGH_BITS-1:0] high_a;
  logic signed [A_BITS+HIGH_BITS-1:0] high_b;
  logic signed [A_BITS+LOW_BITS-1:0]  low;    // a times the unsigned low half of b
  logic signed [A_BITS+HIGH_BITS-1:0] high;   // a times the signed high half of b

  assign low_a  = (A_BITS+LOW_BITS)'(a);
  assign low_b  = (A_BITS+LOW_BITS)'($signed({1'b0, b[LOW_BITS-1:0]}));
  assign high_a = (A_BITS+HIGH_BITS)'(a);
  assign high_b = (A_BITS+HIGH_BITS)'($signed(b[B_BITS-1:LOW_BITS]));

  always_ff @(posedge clk) begin
    low  <= low_a * low_b;
    high <= high_a * high_b;
  end

  assign sum   = OUT_BITS'(low);
  assign carry = OUT_BITS'(high) << LOW_BITS;

endmodule
