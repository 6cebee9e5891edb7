// Finds the sign flip of the last STF symbol in the lag-16 products.
module umbriel_sync_timing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               term_valid,
  input  logic               term_antenna,
  input  logic signed [27:0] term_re,
  input  logic signed [27:0] term_im,
  output logic               found,
  output logic [7:0]         found_index
);

  // The averages decay by 1/8 per sample. The plateau direction is kept as
  // the larger part of Q and its sign, so it is within 45 degrees of Q.

  localparam int DROP  = 6;
  localparam int SHIFT = 3;
  localparam int ARM   = 32;
  localparam int LAG   = 16;

  function automatic logic signed [26:0] magnitude(logic signed [26:0] x, logic signed [26:0] y);
    logic signed [26:0] x_abs;
    logic signed [26:0] y_abs;
    x_abs = x < 0 ? -x : x;
    y_abs = y < 0 ? -y : y;
    return x_abs > y_abs ? x_abs + (y_abs >>> 1) : y_abs + (x_abs >>> 1);
  endfunction

  // ANTENNA SUM
  logic signed [27:0] first_re;
  logic signed [27:0] first_im;
  logic signed [28:0] c_re_full;
  logic signed [28:0] c_im_full;
  logic signed [26:0] c_re;
  logic signed [26:0] c_im;
  logic               sample_done;

  always_ff @(posedge clk) begin
    if (term_valid && !term_antenna) begin
      first_re <= term_re;
      first_im <= term_im;
    end
  end

  assign c_re_full   = 29'(first_re) + 29'(term_re);
  assign c_im_full   = 29'(first_im) + 29'(term_im);
  assign c_re        = 27'(c_re_full >>> DROP);
  assign c_im        = 27'(c_im_full >>> DROP);
  assign sample_done = term_valid & term_antenna;

  // DECISION
  logic               armed;
  logic               use_imag;
  logic               negative;
  logic [7:0]         index;
  logic signed [26:0] q_re;
  logic signed [26:0] q_im;
  logic signed [26:0] r;
  logic signed [26:0] term;
  logic signed [26:0] q_re_next;
  logic signed [26:0] q_im_next;
  logic signed [26:0] r_next;
  logic signed [26:0] plateau;
  logic               fire;
  logic               arm;

  always_comb begin
    term = use_imag ? c_im : c_re;
    if (negative) begin
      term = -term;
    end
    fire = armed && (term <<< 3) < -r;

    q_re_next = q_re + c_re - (q_re >>> SHIFT);
    q_im_next = q_im + c_im - (q_im >>> SHIFT);
    r_next    = r + magnitude(c_re, c_im) - (r >>> SHIFT);

    plateau = use_imag ? q_im_next : q_re_next;
    if (negative) begin
      plateau = -plateau;
    end
    arm = index >= 8'(ARM) && (plateau >= 0 || !armed)
        && (magnitude(q_re_next, q_im_next) <<< 1) >= r_next && r_next > 0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found       <= 1'b0;
      found_index <= '0;
      armed       <= 1'b0;
      use_imag    <= 1'b0;
      negative    <= 1'b0;
      index       <= 8'(LAG);
      q_re        <= '0;
      q_im        <= '0;
      r           <= '0;
    end else if (clear) begin
      found       <= 1'b0;
      found_index <= '0;
      armed       <= 1'b0;
      use_imag    <= 1'b0;
      negative    <= 1'b0;
      index       <= 8'(LAG);
      q_re        <= '0;
      q_im        <= '0;
      r           <= '0;
    end else if (sample_done && !found) begin
      index <= index + 8'd1;
      if (fire) begin
        found       <= 1'b1;
        found_index <= index;
      end else begin
        q_re <= q_re_next;
        q_im <= q_im_next;
        r    <= r_next;
        if (arm) begin
          armed    <= 1'b1;
          use_imag <= (q_im_next < 0 ? -q_im_next : q_im_next) > (q_re_next < 0 ? -q_re_next : q_re_next);
          negative <= (((q_im_next < 0 ? -q_im_next : q_im_next) > (q_re_next < 0 ? -q_re_next : q_re_next))
                       ? q_im_next : q_re_next) < 0;
        end
      end
    end
  end

endmodule
