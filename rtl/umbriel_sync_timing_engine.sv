// Burst engine of the synchronizer that takes timing bursts only.
module umbriel_sync_timing_engine
  import umbriel_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [4:0]             window_advance,

  // CLAIM OF A TIMING BURST AT THE HEAD OF A PORT
  output logic                   idle,
  input  logic                   claim,
  input  logic [CH_BITS-1:0]     claim_channel,
  input  logic [EPOCH_BITS-1:0]  claim_epoch,
  input  logic [7:0]             claim_instant,

  // SAMPLES OF THE CLAIMED PORT
  output logic                   bound,          // the port is this engine's
  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic [CH_BITS-1:0]     smp_channel,
  input  logic [EPOCH_BITS-1:0]  smp_epoch,
  input  logic [7:0]             smp_instant,
  input  logic [47:0]            smp_data,       // antenna 1 I and Q, antenna 0 I and Q

  // STREAM OF THE BURST
  output logic                   busy,           // inside a burst of burst_channel
  output logic [CH_BITS-1:0]     burst_channel,
  output logic [EPOCH_BITS-1:0]  burst_epoch,
  input  logic                   stream_live,

  // STREAM-STATE PORT, SHARED
  output logic                   port_request,
  output logic                   port_access,    // the memory is read or written
  output logic                   port_write,
  input  logic                   port_grant,
  output logic [63:0]            port_wdata,
  input  logic                   port_rvalid,    // this engine's read data
  input  logic [63:0]            port_rdata,

  // CORDIC, SHARED
  output logic                   cordic_request,
  output logic [15:0]            cordic_re,
  output logic [15:0]            cordic_im,
  input  logic                   cordic_grant,
  input  logic                   cordic_done,    // this engine's result
  input  logic [15:0]            cordic_step,

  // WRITE-BACK
  output logic                   done,
  output logic                   failed,         // no boundary: the stream ends
  output logic [7:0]             next_start
);

  localparam logic [1:0] KIND_TIMING = 2'd3;
  localparam int TIMING_COUNT = 208;
  localparam int TIMING_BIAS  = 1;
  localparam int FLIP_TO_LTF1 = 128;
  localparam int PLAIN_TAPS   = 16;   // first samples of a burst have no lag-16 partner

  typedef enum logic [3:0] {
    IDLE, READ, LOAD, RUN, DRAIN, NARROW, ANGLE, FINISH, PRODUCT, PHASE, WRITE_BACK
  } engine_t;

  engine_t            engine;
  logic [7:0]         burst_first;
  logic [15:0]        burst_phase;
  logic [15:0]        burst_step;
  logic [8:0]         burst_drift;
  logic [10:0]        burst_symbol;
  logic [7:0]         burst_count;
  logic               burst_alive;
  logic signed [7:0]  next_gap;
  logic [15:0]        phase_product;
  logic [15:0]        next_phase;
  logic signed [28:0] narrow_re;
  logic signed [28:0] narrow_im;
  logic               narrow_fits;

  logic               sample_for_burst;
  logic               accept;
  logic               pass_busy;
  logic [1:0]         pass_stage;
  logic [3:0]         in_flight;
  logic               timing_busy;
  logic               timing_no_boundary;
  logic [7:0]         timing_index;
  logic signed [28:0] timing_re;
  logic signed [28:0] timing_im;
  logic [15:0]        octant_phase;

  assign idle  = engine == IDLE;
  assign bound = engine == READ || engine == LOAD || engine == RUN;
  assign busy  = engine != IDLE;

  // SAMPLE INTAKE
  assign sample_for_burst = smp_channel == burst_channel && smp_epoch == burst_epoch
                          && smp_instant == burst_first + burst_count;
  assign accept = engine == RUN && smp_valid && sample_for_burst && !pass_busy
                && burst_count != 8'(TIMING_COUNT) && burst_alive;

  assign smp_ready = engine == RUN
                   && (accept || (burst_alive && burst_count != 8'(TIMING_COUNT) && !sample_for_burst));

  // STATE PORT
  assign port_request = engine == READ || (engine == WRITE_BACK && burst_alive && stream_live);
  assign port_access  = engine == READ || !failed;
  assign port_write   = engine == WRITE_BACK;
  assign port_wdata   = {next_phase, burst_step, next_start, KIND_LTF1, burst_drift, burst_symbol, 2'b00};
  assign done         = engine == WRITE_BACK && burst_alive && stream_live && port_grant;

  // CORDIC
  assign narrow_fits    = narrow_re == 29'(signed'(narrow_re[15:0])) && narrow_im == 29'(signed'(narrow_im[15:0]));
  assign cordic_request = engine == NARROW && narrow_fits;
  assign cordic_re      = narrow_re[15:0];
  assign cordic_im      = narrow_im[15:0];

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine        <= IDLE;
      burst_channel <= '0;
      burst_epoch   <= '0;
      burst_first   <= '0;
      burst_phase   <= '0;
      burst_step    <= '0;
      burst_drift   <= '0;
      burst_symbol  <= '0;
      burst_count   <= '0;
      burst_alive   <= 1'b0;
      failed        <= 1'b0;
      narrow_re     <= '0;
      narrow_im     <= '0;
      next_start    <= '0;
      next_gap      <= '0;
      phase_product <= '0;
      next_phase    <= '0;
    end else begin
      case (engine)
        IDLE: begin
          if (claim) begin
            burst_channel <= claim_channel;
            burst_epoch   <= claim_epoch;
            burst_first   <= claim_instant;
            engine        <= READ;
          end
        end

        READ: begin
          if (!stream_live) begin
            engine <= IDLE;
          end else if (port_grant) begin
            engine <= LOAD;
          end
        end

        LOAD: begin
          if (port_rvalid) begin
            burst_phase  <= port_rdata[63:48];
            burst_step   <= port_rdata[47:32];
            burst_drift  <= port_rdata[21:13];
            burst_symbol <= port_rdata[12:2];
            burst_count  <= '0;
            burst_alive  <= 1'b1;
            failed       <= 1'b0;
            engine       <= RUN;
          end
        end

        RUN: begin
          if (accept) begin
            burst_count <= burst_count + 8'd1;
            burst_phase <= burst_phase + burst_step;
          end
          if (!stream_live) begin
            burst_alive <= 1'b0;
            engine      <= DRAIN;
          end else if (burst_count == 8'(TIMING_COUNT)) begin
            engine <= DRAIN;
          end
        end

        DRAIN: begin
          if (!stream_live) begin
            burst_alive <= 1'b0;
          end
          if (!pass_busy && in_flight == 0 && !timing_busy) begin
            narrow_re <= timing_re;
            narrow_im <= timing_im;
            if (!(burst_alive && stream_live)) begin
              engine <= IDLE;
            end else if (timing_no_boundary) begin
              failed     <= 1'b1;
              next_start <= burst_first;
              engine     <= WRITE_BACK;
            end else begin
              engine <= NARROW;
            end
          end
        end

        NARROW: begin
          if (!narrow_fits) begin
            narrow_re <= narrow_re >>> 1;
            narrow_im <= narrow_im >>> 1;
          end else if (cordic_grant) begin
            engine <= ANGLE;
          end
        end

        ANGLE: begin
          if (cordic_done) begin
            burst_step <= cordic_step;
            engine     <= FINISH;
          end
        end

        FINISH: begin
          logic [7:0] target;

          target = burst_first + timing_index - 8'(TIMING_BIAS) + 8'(FLIP_TO_LTF1) - 8'(window_advance);
          next_start <= target;
          next_gap   <= signed'(target - (burst_first + 8'(TIMING_COUNT)));
          engine     <= PRODUCT;
        end

        PRODUCT: begin
          phase_product <= burst_step * 16'(next_gap);
          engine        <= PHASE;
        end

        PHASE: begin
          next_phase <= burst_phase + phase_product;
          engine     <= WRITE_BACK;
        end

        WRITE_BACK: begin
          if (!(burst_alive && stream_live) || port_grant) begin
            engine <= IDLE;
          end
        end

        default: engine <= IDLE;
      endcase
    end
  end

  // SAMPLE HOLD
  // An accepted sample is held for its two passes through the multiplier,
  // antenna 0 in the next cycle and antenna 1 in the one after.
  logic [47:0]        held_data;
  logic signed [12:0] held_coef_re [2];
  logic signed [12:0] held_coef_im [2];
  logic [47:0]        line [16];
  logic [47:0]        line_old;
  logic               line_clk;

  assign line_old  = line[15];
  assign pass_busy = pass_stage == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_stage <= '0;
    end else if (accept) begin
      pass_stage <= burst_count >= 8'(PLAIN_TAPS) ? 2'd1 : 2'd0;
    end else if (pass_stage == 2'd1) begin
      pass_stage <= 2'd2;
    end else begin
      pass_stage <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_data       <= smp_data;
      held_coef_re[0] <= 13'(signed'(line_old[23:12]));
      held_coef_im[0] <= -13'(signed'(line_old[11:0]));
      held_coef_re[1] <= 13'(signed'(line_old[47:36]));
      held_coef_im[1] <= -13'(signed'(line_old[35:24]));
    end
  end

  // Lag-16 delay line, clocked only by accepted samples
  umbriel_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .clk_gated  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= smp_data;
    for (int index = 1; index < 16; index++) begin
      line[index] <= line[index-1];
    end
  end

  // LAG-16 MULTIPLIER
  logic               pass_valid;
  logic               pass_antenna;
  logic signed [11:0] pass_re;
  logic signed [11:0] pass_im;
  logic               result_valid;
  logic               result_antenna;
  logic signed [27:0] result_re;
  logic signed [27:0] result_im;

  assign pass_valid   = pass_stage != 2'd0;
  assign pass_antenna = pass_stage == 2'd2;
  assign pass_re      = pass_antenna ? held_data[47:36] : held_data[23:12];
  assign pass_im      = pass_antenna ? held_data[35:24] : held_data[11:0];

  umbriel_sync_rotator #(.TAG_BITS(1)) u_rotator (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (pass_valid),
    .in_round (1'b0),
    .in_tag   (pass_antenna),
    .in_re    (pass_re),
    .in_im    (pass_im),
    .coef_re  (held_coef_re[pass_antenna]),
    .coef_im  (held_coef_im[pass_antenna]),
    .out_valid(result_valid),
    .out_tag  (result_antenna),
    .out_re   (result_re),
    .out_im   (result_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(pass_valid) - 4'(result_valid);
    end
  end

  // TIMING SEARCH
  assign octant_phase = burst_step + 16'd256;

  umbriel_sync_timing u_timing (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (engine == LOAD && port_rvalid),
    .octant      (octant_phase[11:9]),
    .term_valid  (result_valid),
    .term_antenna(result_antenna),
    .term_re     (result_re),
    .term_im     (result_im),
    .busy        (timing_busy),
    .no_boundary (timing_no_boundary),
    .found_index (timing_index),
    .found_re    (timing_re),
    .found_im    (timing_im)
  );

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (engine == RUN && smp_valid && burst_alive && burst_count != 8'(TIMING_COUNT)) begin
        assert (sample_for_burst)
          else $error("sample of another stream or instant inside a timing burst");
      end
      if (engine == LOAD && port_rvalid) begin
        assert (port_rdata[23:22] == KIND_TIMING)
          else $error("timing engine loaded a stream that waits for a window");
      end
    end
  end
`endif

endmodule
