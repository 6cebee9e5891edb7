// Shift-and-add multiplier for the few products of the pilot fit.
module umbriel_est_serial_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [33:0] a,
  input  logic signed [17:0] b,
  output logic               done,
  output logic signed [51:0] product
);

  logic               busy;
  logic [4:0]         step;
  logic signed [51:0] addend;
  logic [17:0]        bits;

  // The top bit of b weighs -2^17, so the last step subtracts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'd17) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product <= '0;
      addend  <= 52'(a);
      bits    <= b;
    end else if (busy) begin
      if (bits[0]) begin
        product <= (step == 5'd17) ? (product - addend) : (product + addend);
      end
      addend <= addend <<< 1;
      bits   <= bits >> 1;
    end
  end

endmodule
