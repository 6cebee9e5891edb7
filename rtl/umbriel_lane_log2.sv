// Piecewise-linear log2 with an 8-bit fraction.
module umbriel_lane_log2 #(
  parameter int IN_BITS  = 23,
  parameter int OUT_BITS = 13
) (
  input  logic [IN_BITS-1:0]  value,
  output logic [OUT_BITS-1:0] log
);

  // log2(2^e * (1 + f)) is taken as e + f. Zero reads as zero.

  logic [$clog2(IN_BITS)-1:0] exponent;
  logic [IN_BITS-1:0]         aligned;

  always_comb begin
    exponent = '0;
    for (int bit_index = 0; bit_index < IN_BITS; bit_index++) begin
      if (value[bit_index]) begin
        exponent = bit_index[$clog2(IN_BITS)-1:0];
      end
    end
  end

  assign aligned = value << ($clog2(IN_BITS)'(IN_BITS - 1) - exponent);
  assign log     = {(OUT_BITS - 8)'(exponent), aligned[IN_BITS-2 -: 8]};

endmodule
