// Radix-2^2 single-path delay-feedback pipeline for 128 points.
module umbriel_fft_pipeline (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Every register of the pipeline moves once per token. The output after
  // token t holds output position t - 145.

  // TOKEN CLOCK
  logic token_clk;

  umbriel_clock_gate u_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .clk_gated  (token_clk)
  );

  // STAGES
  logic signed [15:0] re [10];
  logic signed [15:0] im [10];

  umbriel_fft_butterfly #(.DELAY(64), .HALVE(1'b1), .ROTATE(1'b0), .OFFSET(0)) u_stage1 (
    .clk(token_clk), .rst_n(rst_n), .in_re(in_re), .in_im(in_im), .out_re(re[0]), .out_im(im[0]));

  umbriel_fft_butterfly #(.DELAY(32), .HALVE(1'b0), .ROTATE(1'b1), .OFFSET(65)) u_stage2 (
    .clk(token_clk), .rst_n(rst_n), .in_re(re[0]), .in_im(im[0]), .out_re(re[1]), .out_im(im[1]));

  umbriel_fft_rotator #(.POINTS(128), .OFFSET(98)) u_twiddle1 (
    .clk(token_clk), .rst_n(rst_n), .in_re(re[1]), .in_im(im[1]), .out_re(re[2]), .out_im(im[2]));

  umbriel_fft_butterfly #(.DELAY(16), .HALVE(1'b1), .ROTATE(1'b0), .OFFSET(102)) u_stage3 (
    .clk(token_clk), .rst_n(rst_n), .in_re(re[2]), .in_im(im[2]), .out_re(re[3]), .out_im(im[3]));

  umbriel_fft_butterfly #(.DELAY(8), .HALVE(1'b0), .ROTATE(1'b1), .OFFSET(119)) u_stage4 (
    .clk(token_clk), .rst_n(rst_n), .in_re(re[3]), .in_im(im[3]), .out_re(re[4]), .out_im(im[4]));

  umbriel_fft_rotator #(.POINTS(32), .OFFSET(128)) u_twiddle2 (
    .clk(token_clk), .rst_n(rst_n), .in_re(re[4]), .in_im(im[4]), .out_re(re[5]), .out_im(im[5]));

  umbriel_fft_butterfly #(.DELAY(4), .HALVE(1'b1), .ROTATE(1'b0), .OFFSET(132)) u_stage5 (
    .clk(token_clk), .rst_n(rst_n), .in_re(re[5]), .in_im(im[5]), .out_re(re[6]), .out_im(im[6]));

  umbriel_fft_butterfly #(.DELAY(2), .HALVE(1'b0), .ROTATE(1'b1), .OFFSET(137)) u_stage6 (
    .clk(token_clk), .rst_n(rst_n), .in_re(re[6]), .in_im(im[6]), .out_re(re[7]), .out_im(im[7]));

  umbriel_fft_rotator #(.POINTS(8), .OFFSET(140)) u_twiddle3 (
    .clk(token_clk), .rst_n(rst_n), .in_re(re[7]), .in_im(im[7]), .out_re(re[8]), .out_im(im[8]));

  umbriel_fft_butterfly #(.DELAY(1), .HALVE(1'b1), .ROTATE(1'b0), .OFFSET(144)) u_stage7 (
    .clk(token_clk), .rst_n(rst_n), .in_re(re[8]), .in_im(im[8]), .out_re(re[9]), .out_im(im[9]));

  assign out_re = re[9];
  assign out_im = im[9];

endmodule
