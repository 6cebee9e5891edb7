// Iterative vectoring CORDIC giving the NCO step from the angle of P.
module umbriel_sync_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] p_re,
  input  logic signed [15:0] p_im,
  output logic               done,
  output logic [15:0]        step
);

  import umbriel_sync_tables_pkg::*;

  // P is turned into the right half-plane first. The step is a sixteenth of
  // the angle, rounded, because P spans 16 instants.
  logic               busy;
  logic [3:0]         iteration;
  logic signed [18:0] x;
  logic signed [18:0] y;
  logic [15:0]        z;
  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;
  logic               last;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign last      = busy && iteration == 4'(CORDIC_ITERATIONS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      iteration <= '0;
    end else begin
      done <= last;
      if (start) begin
        busy      <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        busy      <= !last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (p_re < 0) begin
        x <= -19'(p_re);
        y <= -19'(p_im);
        z <= 16'h8000;
      end else begin
        x <= 19'(p_re);
        y <= 19'(p_im);
        z <= '0;
      end
    end else if (busy) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + ARCTANGENT[iteration];
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - ARCTANGENT[iteration];
      end
    end
  end

  // The angle is final after the last iteration's update
  logic signed [16:0] angle;

  assign angle = 17'(signed'(z));

  always_comb begin
    step = 16'((angle + 17'sd8) >>> 4);
  end

endmodule
