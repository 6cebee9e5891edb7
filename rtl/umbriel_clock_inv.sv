// Inverted clock for flops that capture on the falling edge.
module umbriel_clock_inv (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_inv_2 u_inv (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
