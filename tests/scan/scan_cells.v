// Models of the cells that the Liberty reader leaves out or that need a plain latch.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_dllrq_1 (
  input  D,
  input  GATE_N,
  input  RESET_B,
  output Q
);

  reg state;

  always @*
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;

  assign Q = state;

endmodule
