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
  logic signed [33:0] multiplicand;
  logic signed [34:0] high;
  logic [17:0]        low;
  logic signed [34:0] high_next;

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

  // ACCUMULATE AND SHIFT
  // The sum moves right one bit a step while the multiplier bits leave low
  // at the bottom. The top bit of b weighs -2^17, so the last step subtracts.
  always_comb begin
    high_next = high;
    if (low[0]) begin
      high_next = (step == 5'd17) ? (high - 35'(multiplicand)) : (high + 35'(multiplicand));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= a;
      high         <= '0;
      low          <= b;
    end else if (busy) begin
      high <= high_next >>> 1;
      low  <= {high_next[0], low[17:1]};
    end
  end

  assign product = 52'({high, low});

endmodule
