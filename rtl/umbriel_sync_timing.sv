// Finds the first negated STF sample by matching the lag-16 products against the flip.
module umbriel_sync_timing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic [2:0]         octant,       // nearest eighth of a turn to the plateau angle
  input  logic               term_valid,
  input  logic               term_antenna,
  input  logic signed [27:0] term_re,
  input  logic signed [27:0] term_im,
  output logic               busy,
  output logic               no_boundary,  // score or coherence too low for the flip
  output logic [7:0]         found_index,
  output logic signed [28:0] found_re,     // plateau sum up to the last product before the LTF
  output logic signed [28:0] found_im
);

  localparam int LAG          = 16;
  localparam int DROP         = 6;
  localparam int LEVEL_END    = 32;   // products 16 to 31 set the quantizer level
  localparam int LIMIT        = 7;
  localparam int LINE_DEPTH   = 80;
  localparam int FIRST_INDEX  = 111;  // newest product of the first candidate
  localparam int CANDIDATE_OFFSET = 63;
  localparam int MIN_SCORE       = 16;
  localparam int COHERENCE_SHIFT = 2;

  // Ones' complement absolute value; one LSB low for negative values
  function automatic logic [28:0] magnitude(input logic signed [29:0] value);
    return value[29] ? ~value[28:0] : value[28:0];
  endfunction

  // STAGE 1: ANTENNA SUM
  logic signed [27:0] first_re;
  logic signed [27:0] first_im;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic               sum_valid;
  logic signed [20:0] sum_dropped_re;
  logic signed [20:0] sum_dropped_im;
  logic [7:0]         index;

  always_ff @(posedge clk) begin
    if (term_valid && !term_antenna) begin
      first_re <= term_re;
      first_im <= term_im;
    end
  end

  assign sum_re = 29'(first_re) + 29'(term_re);
  assign sum_im = 29'(first_im) + 29'(term_im);

  logic               product_valid;
  logic signed [20:0] product_re;
  logic signed [20:0] product_im;
  logic [1:0]         product_half;    // first dropped bit, for rounding
  logic [7:0]         product_index;

  assign sum_valid      = term_valid & term_antenna;
  assign sum_dropped_re = 21'(sum_re >>> DROP);
  assign sum_dropped_im = 21'(sum_im >>> DROP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index         <= 8'(LAG);
      product_valid <= 1'b0;
    end else if (clear) begin
      index         <= 8'(LAG);
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
      if (sum_valid) begin
        index <= index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      product_re    <= sum_dropped_re;
      product_im    <= sum_dropped_im;
      product_half  <= {sum_im[DROP-1], sum_re[DROP-1]};
      product_index <= index;
    end
  end

  // STAGE 2: PROJECTION
  // Octants at odd multiples of 45 degrees take the sum or difference of the
  // parts, unscaled; the octant is fixed for a burst, so the scale is too.
  logic signed [21:0] projected;
  logic               value_valid;
  logic signed [21:0] value;
  logic [7:0]         value_index;
  logic signed [20:0] value_re;
  logic signed [20:0] value_im;
  logic [1:0]         value_half;

  always_comb begin
    case (octant)
      3'd0:    projected = 22'(product_re);
      3'd1:    projected = 22'(product_re) + 22'(product_im);
      3'd2:    projected = 22'(product_im);
      3'd3:    projected = 22'(product_im) - 22'(product_re);
      3'd4:    projected = -22'(product_re);
      3'd5:    projected = -22'(product_re) - 22'(product_im);
      3'd6:    projected = -22'(product_im);
      default: projected = 22'(product_re) - 22'(product_im);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= product_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      value       <= projected;
      value_index <= product_index;
      value_re    <= product_re;
      value_im    <= product_im;
      value_half  <= product_half;
    end
  end

  // STAGE 3: LEVEL AND QUANTIZER
  logic [25:0]        level;
  logic [25:0]        level_next;
  logic [4:0]         shift;
  logic [4:0]         shift_next;
  logic signed [21:0] shifted;
  logic signed [3:0]  quantized;
  logic               quantized_valid;
  logic [7:0]         quantized_index;
  logic signed [21:0] rounded_re;
  logic signed [21:0] rounded_im;
  logic               in_level;

  assign in_level   = value_index < 8'(LEVEL_END);
  assign level_next = level + 26'(value < 0 ? -value : value);
  assign shifted    = value >>> shift;

  always_comb begin
    shift_next = '0;
    for (int bit_index = 5; bit_index < 26; bit_index++) begin
      if (level_next[bit_index]) begin
        shift_next = 5'(bit_index - 4);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level           <= '0;
      shift           <= '0;
      quantized_valid <= 1'b0;
    end else if (clear) begin
      level           <= '0;
      shift           <= '0;
      quantized_valid <= 1'b0;
    end else begin
      quantized_valid <= value_valid;
      if (value_valid && in_level) begin
        level <= level_next;
        shift <= shift_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      quantized_index <= value_index;
      rounded_re      <= 22'(value_re) + 22'(value_half[0]);
      rounded_im      <= 22'(value_im) + 22'(value_half[1]);
      if (in_level) begin
        quantized <= '0;
      end else if (shifted > 22'(LIMIT)) begin
        quantized <= 4'(LIMIT);
      end else if (shifted < -22'(LIMIT)) begin
        quantized <= -4'(LIMIT);
      end else begin
        quantized <= 4'(shifted);
      end
    end
  end

  // STAGE 4: WINDOW SUMS
  // The line is never cleared. A tap only counts once the product it holds
  // belongs to this burst's quantized range, so stale entries drop out.
  logic               line_clk;
  logic signed [3:0]  line [LINE_DEPTH];
  logic signed [3:0]  leaving_after;
  logic signed [3:0]  leaving_negated;
  logic signed [3:0]  leaving_before;
  logic signed [7:0]  sum_before;
  logic signed [7:0]  sum_negated;
  logic signed [9:0]  sum_after;
  logic               sums_valid;
  logic [7:0]         sums_index;
  logic signed [29:0] coherent_re;   // plateau sum of the rounded products
  logic signed [29:0] coherent_im;
  logic [30:0]        weight;        // sum of their magnitudes

  assign leaving_after   = quantized_index >= 8'(LEVEL_END + 48) ? line[47] : 4'sd0;
  assign leaving_negated = quantized_index >= 8'(LEVEL_END + 64) ? line[63] : 4'sd0;
  assign leaving_before  = quantized_index >= 8'(LEVEL_END + 80) ? line[79] : 4'sd0;

  umbriel_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (quantized_valid),
    .test_enable(scan_en),
    .clk_gated  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= quantized;
    for (int tap = 1; tap < LINE_DEPTH; tap++) begin
      line[tap] <= line[tap-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_before  <= '0;
      sum_negated <= '0;
      sum_after   <= '0;
      sums_valid  <= 1'b0;
      coherent_re <= '0;
      coherent_im <= '0;
      weight      <= '0;
    end else if (clear) begin
      sum_before  <= '0;
      sum_negated <= '0;
      sum_after   <= '0;
      sums_valid  <= 1'b0;
      coherent_re <= '0;
      coherent_im <= '0;
      weight      <= '0;
    end else begin
      sums_valid <= quantized_valid;
      if (quantized_valid) begin
        coherent_re <= coherent_re + 30'(rounded_re);
        coherent_im <= coherent_im + 30'(rounded_im);
        weight      <= weight + 31'(magnitude(30'(rounded_re))) + 31'(magnitude(30'(rounded_im)));
        sum_after   <= sum_after + 10'(quantized) - 10'(leaving_after);
        sum_negated <= sum_negated + 8'(leaving_after) - 8'(leaving_negated);
        sum_before  <= sum_before + 8'(leaving_negated) - 8'(leaving_before);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quantized_valid) begin
      sums_index <= quantized_index;
    end
  end

  // STAGE 5: BEST CANDIDATE
  // The plateau sum is taken with the best candidate, when the newest
  // product is the last one before the LTF.
  logic signed [10:0] score;
  logic signed [10:0] best_score;
  logic               have_best;
  logic [29:0]        coherent_magnitude;
  logic               found_coherent;

  assign score = 11'(sum_before) - 11'(sum_negated) + 11'(sum_after);
  assign coherent_magnitude = 30'(magnitude(coherent_re)) + 30'(magnitude(coherent_im));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_best      <= 1'b0;
      best_score     <= '0;
      found_index    <= '0;
      found_re       <= '0;
      found_im       <= '0;
      found_coherent <= 1'b0;
    end else if (clear) begin
      have_best      <= 1'b0;
      best_score     <= '0;
      found_index    <= 8'(FIRST_INDEX - CANDIDATE_OFFSET);
      found_re       <= '0;
      found_im       <= '0;
      found_coherent <= 1'b0;
    end else if (sums_valid && sums_index >= 8'(FIRST_INDEX) && (!have_best || score > best_score)) begin
      have_best      <= 1'b1;
      best_score     <= score;
      found_index    <= sums_index - 8'(CANDIDATE_OFFSET);
      found_re       <= 29'(coherent_re);
      found_im       <= 29'(coherent_im);
      found_coherent <= 31'(coherent_magnitude) >= weight >> COHERENCE_SHIFT;
    end
  end

  // BOUNDARY CHECK
  // Noise, LTF or data alone can still give a best candidate. Only a score
  // of MIN_SCORE with products at least a quarter coherent counts as the flip.
  assign no_boundary = !have_best || best_score < 11'(MIN_SCORE) || !found_coherent;

  assign busy = product_valid | value_valid | quantized_valid | sums_valid;

endmodule
