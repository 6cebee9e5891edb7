// Behavioral stand-ins for the kit cells that the RTL instantiates, for simulation only.
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_inv_2 (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // Enable latch is open while the clock is low
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
