// Iterative CORDIC that returns the angle of a complex value.
module umbriel_est_cordic
  import umbriel_est_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  output logic               done,
  output logic [15:0]        angle
);

  localparam int STEPS = 14;

  logic               busy;
  logic [3:0]         step;
  logic signed [18:0] x_acc;
  logic signed [18:0] y_acc;

  // Values in the left half-plane are turned by half a turn first, so the
  // iterations only have to cover +-90 degrees.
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
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x_acc <= x[15] ? -19'(x) : 19'(x);
      y_acc <= x[15] ? -19'(y) : 19'(y);
      angle <= x[15] ? 16'h8000 : 16'h0000;
    end else if (busy) begin
      if (!y_acc[18]) begin
        x_acc <= x_acc + (y_acc >>> step);
        y_acc <= y_acc - (x_acc >>> step);
        angle <= angle + ATAN[step];
      end else begin
        x_acc <= x_acc - (y_acc >>> step);
        y_acc <= y_acc + (x_acc >>> step);
        angle <= angle - ATAN[step];
      end
    end
  end

endmodule
