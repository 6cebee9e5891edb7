// Radix-2 delay-feedback butterfly stage of the FFT pipeline.
module umbriel_fft_butterfly #(
  parameter int DELAY  = 64,
  parameter bit HALVE  = 1'b1,
  parameter bit ROTATE = 1'b0,  // BF2II: -j on the lower input of odd half-blocks
  parameter int OFFSET = 0      // token latency from the pipeline input
) (
  input  logic               clk,  // advances once per token
  input  logic               rst_n,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int SELECT_BIT = $clog2(DELAY);
  localparam int COUNT_BITS = ROTATE ? SELECT_BIT + 2 : SELECT_BIT + 1;
  localparam logic [COUNT_BITS-1:0] START = COUNT_BITS'((128 - OFFSET % 128) % 128);

  function automatic logic signed [15:0] limit(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  // Halving rounds half to even. Half up would bias every value by a
  // quarter LSB, which adds up to several LSB at DC and the tones beside it.
  function automatic logic signed [15:0] scale(logic signed [17:0] value);
    logic signed [17:0] rounded;
    rounded = (value + $signed({17'd0, value[1]})) >>> 1;
    return HALVE ? limit(rounded) : limit(value);
  endfunction

  // POSITION
  logic [COUNT_BITS-1:0] position;
  logic                  combine;
  logic                  turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign combine = position[SELECT_BIT];

  generate
    if (ROTATE) begin : g_turn
      assign turn = combine & position[SELECT_BIT+1];
    end else begin : g_no_turn
      assign turn = 1'b0;
    end
  endgenerate

  // DELAY LINE
  logic signed [15:0] line_re [DELAY];
  logic signed [15:0] line_im [DELAY];
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic signed [15:0] feed_re;
  logic signed [15:0] feed_im;

  assign held_re = line_re[DELAY-1];
  assign held_im = line_im[DELAY-1];

  always_ff @(posedge clk) begin
    line_re[0] <= feed_re;
    line_im[0] <= feed_im;
    for (int index = 1; index < DELAY; index++) begin
      line_re[index] <= line_re[index-1];
      line_im[index] <= line_im[index-1];
    end
  end

  // BUTTERFLY
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic signed [17:0] plus_re;
  logic signed [17:0] minus_re;
  logic signed [17:0] plus_im;
  logic signed [17:0] minus_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  assign operand_re = turn ? 18'(in_im) : 18'(in_re);
  assign operand_im = turn ? 18'(in_re) : 18'(in_im);
  assign plus_re    = 18'(held_re) + operand_re;
  assign minus_re   = 18'(held_re) - operand_re;
  assign plus_im    = 18'(held_im) + operand_im;
  assign minus_im   = 18'(held_im) - operand_im;

  // Multiplying the lower input by -j swaps its parts and moves the sign to
  // the imaginary part, so sum and difference trade places there.
  assign sum_re        = scale(plus_re);
  assign difference_re = scale(minus_re);
  assign sum_im        = scale(turn ? minus_im : plus_im);
  assign difference_im = scale(turn ? plus_im : minus_im);

  assign feed_re = combine ? difference_re : in_re;
  assign feed_im = combine ? difference_im : in_im;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re : held_re;
    out_im <= combine ? sum_im : held_im;
  end

endmodule
