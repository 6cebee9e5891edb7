// Segmented 32-tap STF matched filter on both antennas of one channel at a time.
module umbriel_lane_filter
  import umbriel_lane_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           ret_valid,
  input  logic                           ret_channel,
  input  logic [5:0]                     ret_slot,
  input  logic [63:0]                    ret_word,

  output logic                           segment_valid,
  output logic                           segment_channel,
  output logic [1:0]                     segment_index,
  output logic signed [SEGMENT_BITS-1:0] segment_re [2],
  output logic signed [SEGMENT_BITS-1:0] segment_im [2]
);

  localparam int PRODUCT_WIDTH = SAMPLE_BITS + COEF_BITS + 2;
  localparam int LATENCY       = 3;

  // TAP SELECT
  logic       tap_valid;
  logic [4:0] tap;
  logic signed [COEF_BITS-1:0] coef_re;
  logic signed [COEF_BITS-1:0] coef_im;

  assign tap_valid = ret_valid && ret_slot >= 6'(FIRST_TAP_SLOT);
  assign tap       = 5'(ret_slot - 6'(FIRST_TAP_SLOT));
  assign coef_re   = umbriel_tones_pkg::STF_COEF_RE[tap];
  assign coef_im   = umbriel_tones_pkg::STF_COEF_IM[tap];

  // PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] product_re [2];
  logic signed [PRODUCT_WIDTH-1:0] product_im [2];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    umbriel_lane_complex_multiplier #(
      .X_BITS(SAMPLE_BITS),
      .Y_BITS(COEF_BITS),
      .CONJ  (1'b0)
    ) u_multiplier (
      .clk (clk),
      .x_re(ret_word[32*antenna+12 +: 12]),
      .x_im(ret_word[32*antenna +: 12]),
      .y_re(coef_re),
      .y_im(coef_im),
      .p_re(product_re[antenna]),
      .p_im(product_im[antenna])
    );
  end

  logic [LATENCY-1:0] pipe_valid;
  logic [LATENCY-1:0] pipe_channel;
  logic [4:0]         pipe_tap [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY-2:0], tap_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_channel <= {pipe_channel[LATENCY-2:0], ret_channel};
    pipe_tap[0]  <= tap;
    for (int stage = 1; stage < LATENCY; stage++) begin
      pipe_tap[stage] <= pipe_tap[stage-1];
    end
  end

  // SEGMENT SUMS
  logic signed [SEGMENT_BITS-1:0] sum_re [2];
  logic signed [SEGMENT_BITS-1:0] sum_im [2];
  logic signed [SEGMENT_BITS-1:0] next_re [2];
  logic signed [SEGMENT_BITS-1:0] next_im [2];
  logic                           segment_first;
  logic                           segment_last;

  assign segment_first = pipe_tap[LATENCY-1][2:0] == 3'd0;
  assign segment_last  = pipe_tap[LATENCY-1][2:0] == 3'd7;

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      next_re[antenna] = (segment_first ? '0 : sum_re[antenna]) + SEGMENT_BITS'(product_re[antenna]);
      next_im[antenna] = (segment_first ? '0 : sum_im[antenna]) + SEGMENT_BITS'(product_im[antenna]);
    end
  end

  // The segment leaves unregistered, and the metrics queue holds it.
  always_ff @(posedge clk) begin
    if (pipe_valid[LATENCY-1]) begin
      sum_re <= next_re;
      sum_im <= next_im;
    end
  end

  assign segment_valid   = pipe_valid[LATENCY-1] && segment_last;
  assign segment_channel = pipe_channel[LATENCY-1];
  assign segment_index   = pipe_tap[LATENCY-1][4:3];
  assign segment_re      = next_re;
  assign segment_im      = next_im;

endmodule
