// Integer frequency offset search by differential correlation across adjacent LTF tones.
module umbriel_est_ifo
  import umbriel_pkg::*;
  import umbriel_tones_pkg::*;
#(
  parameter int CHANNELS = 12,
  localparam int BANKS = (CHANNELS + 3) / 4   // channel estimate banks of four channels
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [CHANNELS-1:0]           pending,
  input  logic [CHANNELS-1:0][3:0]      channel_exponent,
  input  logic [CHANNELS-1:0][2:0]      channel_epoch,
  input  logic [3:0]                    ifo_range,
  output logic                          take,
  output logic [CH_BITS-1:0]            take_channel,

  input  logic                          abort_valid,
  input  logic [CH_BITS-1:0]            abort_channel,
  input  logic [EPOCH_BITS-1:0]         abort_epoch,

  output logic                          result_valid,
  output logic [CH_BITS-1:0]            result_channel,
  output logic [EPOCH_BITS-1:0]         result_epoch,
  output logic signed [4:0]             result_tones,

  output logic [BANKS-1:0]              ce_req,
  output logic [8:0]                    ce_addr,
  input  logic                          ce_grant,
  input  logic [BANKS-1:0][63:0]        ce_rdata,

  // shared multipliers
  input  logic                          engine_free,
  output logic                          engine_claim,
  output logic                          mult_use,
  output logic [3:0][15:0]              mult_a,
  output logic [3:0][15:0]              mult_b,
  input  logic [3:0][31:0]              product
);

  // JOB SELECTION
  typedef enum logic [2:0] {IDLE, PASS, DRAIN, MEASURE, DECIDE} state_t;

  state_t                 state;
  logic [CH_BITS-1:0]     channel;
  logic [EPOCH_BITS-1:0]  epoch;
  logic [3:0]             range;
  logic signed [4:0]      offset;
  logic [3:0]             shift_bits;
  logic [7:0]             issue;
  logic                   found;
  logic [CH_BITS-1:0]     next_channel;

  always_comb begin
    found        = 1'b0;
    next_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        found        = 1'b1;
        next_channel = CH_BITS'(c);
      end
    end
  end

  assign take         = (state == IDLE) & found;
  assign take_channel = next_channel;

  logic abort_hit;
  assign abort_hit = abort_valid & (state != IDLE) & (abort_channel == channel) & (abort_epoch == epoch);

  // READS
  // Each pass reads bin 127 first and then bins 0 to 127, so that every bin
  // has its lower neighbour in the previous read. A read goes out at most
  // every other cycle, because each bin takes the shared multipliers for
  // two, and only while they are free.
  logic        issuing;
  logic [6:0]  read_bin;
  logic [1:0]  read_valid;
  logic [6:0]  read_bin_1;
  logic [6:0]  read_bin_2;
  logic        read_prime_1;
  logic        read_prime_2;

  assign issuing  = (state == PASS) & (issue <= 8'd128) & ~read_valid[0] & engine_free;
  assign read_bin = (issue == 8'd0) ? 7'd127 : 7'(issue - 8'd1);

  always_comb begin
    ce_req = '0;
    ce_req[channel[3:2]] = issuing;
  end
  assign ce_addr = {channel[1:0], read_bin};

  // An abort empties the pipeline in the cycle that the claim falls, so no
  // product of the aborted pass meets another user or the next pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else if (abort_hit) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], issuing & ce_grant};
    end
  end

  always_ff @(posedge clk) begin
    read_bin_1   <= read_bin;
    read_prime_1 <= issue == 8'd0;
    read_bin_2   <= read_bin_1;
    read_prime_2 <= read_prime_1;
  end

  // QUANTIZE
  logic [63:0]        sample;
  logic [3:0][63:0]   bank_rdata;       // banks a smaller block leaves out read as zero
  logic signed [8:0]  current [0:3];
  logic signed [8:0]  previous [0:3];
  logic               product_valid;
  logic [6:0]         product_bin;

  assign bank_rdata = 256'(ce_rdata);
  assign sample     = bank_rdata[channel[3:2]];

  function automatic logic signed [8:0] quantize(input logic signed [15:0] value, input logic [3:0] amount);
    logic signed [15:0] shifted;
    shifted = value >>> amount;
    return shifted[8:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_valid[1] & ~read_prime_2 & ~abort_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[1]) begin
      for (int part = 0; part < 4; part++) begin
        current[part]  <= quantize(sample[16*part +: 16], shift_bits);
        previous[part] <= current[part];
      end
    end
    product_bin <= read_bin_2;
  end

  // DIFFERENTIAL PRODUCTS
  // D(k) = Y0(k) conj(Y0(k-1)) + Y1(k) conj(Y1(k-1)). Four products of
  // antenna 0 go first and those of antenna 1 in the next cycle.
  logic [3:0]         sum_valid;
  logic               second_antenna;
  logic [1:0]         pick;
  logic signed [17:0] term [0:3];

  assign second_antenna = sum_valid[0];
  assign pick           = second_antenna ? 2'd2 : 2'd0;
  assign mult_use       = product_valid | second_antenna;

  always_comb begin
    mult_a[0] = 16'(current[pick]);
    mult_b[0] = 16'(previous[pick]);
    mult_a[1] = 16'(current[pick + 2'd1]);
    mult_b[1] = 16'(previous[pick + 2'd1]);
    mult_a[2] = 16'(current[pick + 2'd1]);
    mult_b[2] = 16'(previous[pick]);
    mult_a[3] = 16'(current[pick]);
    mult_b[3] = 16'(previous[pick + 2'd1]);
    for (int m = 0; m < 4; m++) begin
      term[m] = product[m][17:0];
    end
  end

  logic [6:0]         sum_bin [0:2];
  logic signed [18:0] first_re;
  logic signed [18:0] first_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  function automatic logic signed [15:0] scale_down(input logic signed [19:0] value);
    logic signed [19:0] shifted;
    shifted = value >>> 3;
    if (shifted > 20'sd32767) return 16'sd32767;
    if (shifted < -20'sd32768) return -16'sd32768;
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= '0;
    end else if (abort_hit) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[2:0], product_valid};
    end
  end

  always_ff @(posedge clk) begin
    sum_bin[0] <= product_bin;
    for (int s = 1; s < 3; s++) begin
      sum_bin[s] <= sum_bin[s-1];
    end
    if (sum_valid[1]) begin
      first_re <= 19'(term[0]) + 19'(term[1]);
      first_im <= 19'(term[2]) - 19'(term[3]);
    end
    if (sum_valid[2]) begin
      difference_re <= scale_down(20'(first_re) + 20'(term[0]) + 20'(term[1]));
      difference_im <= scale_down(20'(first_im) + 20'(term[2]) - 20'(term[3]));
    end
  end

  // CORRELATION
  // A pass accumulates OFFSETS offsets, the pass offset and those after it,
  // with the same differential products. Each decision shifts the next
  // offset's sums down, so the last leaves them all clear for the next pass.
  // A block of more than four channels keeps eight offsets a pass, so that
  // every LTF1 of twelve channels arriving together is searched in time.
  localparam int OFFSETS = (CHANNELS > 4) ? 8 : 4;
  localparam int OFFSET_BITS = $clog2(OFFSETS);

  logic signed [23:0]     corr_re [0:OFFSETS-1];
  logic signed [23:0]     corr_im [0:OFFSETS-1];
  logic [6:0]             pattern_bin;
  logic signed [1:0]      pattern_sign [0:OFFSETS];
  logic signed [1:0]      pattern [0:OFFSETS-1];
  logic [OFFSET_BITS-1:0] pass_offset;
  logic [24:0]            metric;
  logic [24:0]            metric_sum;
  logic [24:0]            best_metric;
  logic                   best_found;
  logic signed [4:0]      best_offset;

  // The signs are looked up a stage ahead, which the fixed offset of a
  // pass allows. Neighbouring offsets share their lookups.
  assign pattern_bin = sum_bin[2] - 7'(offset);

  always_comb begin
    for (int slot = 0; slot <= OFFSETS; slot++) begin
      pattern_sign[slot] = LTF_SIGN[pattern_bin - 7'(slot)];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OFFSETS; slot++) begin
      pattern[slot] <= pattern_sign[slot] * pattern_sign[slot + 1];
    end
  end

  function automatic logic [24:0] absolute(input logic signed [23:0] value);
    return value[23] ? 25'(-25'(value)) : 25'(value);
  endfunction

  function automatic logic signed [23:0] correlate(input logic signed [23:0] value, input logic signed [1:0] sign,
                                                   input logic signed [15:0] difference);
    if (sign == 2'sd1) return value + 24'(difference);
    if (sign == -2'sd1) return value - 24'(difference);
    return value;
  endfunction

  assign metric_sum = absolute(corr_re[0]) + absolute(corr_im[0]);

  always_ff @(posedge clk) begin
    if (state == MEASURE) begin
      metric <= metric_sum;
    end
  end

  // PASS CONTROL
  // The weights stay off the multipliers for the whole pass.
  logic in_flight;
  assign in_flight    = |read_valid | product_valid | |sum_valid;
  assign engine_claim = (state == PASS) | (state == DRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      result_valid <= 1'b0;
      issue        <= '0;
      best_found   <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (found) begin
            state      <= PASS;
            issue      <= '0;
            best_found <= 1'b0;
          end
        end
        PASS: begin
          if (issuing & ce_grant) begin
            issue <= issue + 8'd1;
          end
          if (issue == 8'd129) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!in_flight) begin
            state <= MEASURE;
          end
        end
        MEASURE: begin
          state <= DECIDE;
        end
        default: begin
          if (!best_found || metric > best_metric) begin
            best_found <= 1'b1;
          end
          if (offset == $signed({1'b0, range})) begin
            state        <= IDLE;
            result_valid <= 1'b1;
          end else if (pass_offset != OFFSET_BITS'(OFFSETS - 1)) begin
            state <= MEASURE;
          end else begin
            state <= PASS;
            issue <= '0;
          end
        end
      endcase
      if (abort_hit) begin
        state        <= IDLE;
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      channel       <= next_channel;
      epoch         <= channel_epoch[next_channel];
      range         <= ifo_range;
      offset        <= -$signed({1'b0, ifo_range});
      shift_bits    <= (channel_exponent[next_channel] > 4'd8) ? channel_exponent[next_channel] - 4'd8 : 4'd0;
      pass_offset   <= '0;
      for (int slot = 0; slot < OFFSETS; slot++) begin
        corr_re[slot] <= '0;
        corr_im[slot] <= '0;
      end
    end else if (state == DECIDE) begin
      if (!best_found || metric > best_metric) begin
        best_metric <= metric;
        best_offset <= offset;
      end
      offset      <= offset + 5'sd1;
      pass_offset <= pass_offset + 1'b1;
      for (int slot = 0; slot < OFFSETS - 1; slot++) begin
        corr_re[slot] <= corr_re[slot + 1];
        corr_im[slot] <= corr_im[slot + 1];
      end
      corr_re[OFFSETS - 1] <= '0;
      corr_im[OFFSETS - 1] <= '0;
    end else if (sum_valid[3]) begin
      for (int slot = 0; slot < OFFSETS; slot++) begin
        corr_re[slot] <= correlate(corr_re[slot], pattern[slot], difference_re);
        corr_im[slot] <= correlate(corr_im[slot], pattern[slot], difference_im);
      end
    end
  end

  assign result_channel = channel;
  assign result_epoch   = epoch;
  assign result_tones   = best_offset;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && in_flight))
        else $error("offset search starts a pass with products in flight");
    end
  end

endmodule
