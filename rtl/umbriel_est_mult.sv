// Two-stage signed multiplier of the estimator.
module umbriel_est_mult #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  localparam int LOW_BITS = B_BITS / 2,
  localparam int P_BITS = A_BITS + B_BITS
) (
  input  logic                       clk,
  input  logic signed [A_BITS-1:0]   a,
  input  logic signed [B_BITS-1:0]   b,
  output logic signed [P_BITS-1:0]   product
);

  // PARTIAL PRODUCTS
  // The low half of b is taken unsigned and the high half signed, so the
  // reduction of each half fits one stage and the final add the next.
  logic signed [A_BITS+LOW_BITS:0]        part_low;
  logic signed [P_BITS-LOW_BITS-1:0]      part_high;
  logic signed [B_BITS-LOW_BITS-1:0]      b_high;
  logic signed [LOW_BITS:0]               b_low;

  assign b_high = b[B_BITS-1:LOW_BITS];
  assign b_low  = {1'b0, b[LOW_BITS-1:0]};

  always_ff @(posedge clk) begin
    part_low  <= a * b_low;
    part_high <= a * b_high;
  end

  // FINAL ADD
  always_ff @(posedge clk) begin
    product <= P_BITS'(part_low) + (P_BITS'(part_high) <<< LOW_BITS);
  end

endmodule
