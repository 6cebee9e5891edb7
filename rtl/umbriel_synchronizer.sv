// Per-stream timing, frequency correction and frame cutting for the FFT.
module umbriel_synchronizer
  import umbriel_pkg::*;
#(
  parameter int CHANNELS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Configuration
  input  logic [4:0]             window_advance,

  // Stream starts from the restart controller
  input  logic                   stream_start_valid,
  output logic                   stream_start_ready,
  input  logic [CH_BITS-1:0]     stream_start_channel,
  input  logic [EPOCH_BITS-1:0]  stream_start_epoch,
  input  logic [7:0]             stream_start_instant,
  input  logic [15:0]            stream_start_p_re,
  input  logic [15:0]            stream_start_p_im,
  input  logic [CHANNELS-1:0]    stream_open,

  // Abort, registered copy
  input  logic                   abort_valid,
  input  logic [CH_BITS-1:0]     abort_channel,
  input  logic [EPOCH_BITS-1:0]  abort_epoch,

  // Samples from the fetch
  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic [CH_BITS-1:0]     smp_channel,
  input  logic [EPOCH_BITS-1:0]  smp_epoch,
  input  logic [7:0]             smp_instant,
  input  logic [63:0]            smp_data,

  // Burst requests to the fetch
  output logic                   seek_valid,
  output logic [CH_BITS-1:0]     seek_channel,
  output logic [EPOCH_BITS-1:0]  seek_epoch,
  output logic [7:0]             seek_instant,
  output logic [7:0]             seek_count,

  // Corrections from the estimator
  input  logic                   ifo_valid,
  input  logic [CH_BITS-1:0]     ifo_channel,
  input  logic signed [7:0]      ifo_tones,
  input  logic                   tcor_valid,
  input  logic [CH_BITS-1:0]     tcor_channel,
  input  logic signed [11:0]     tcor_drift,

  // Frames to the FFT
  output logic                   frm_valid,
  input  logic                   frm_ready,
  output logic [CH_BITS-1:0]     frm_channel,
  output logic [EPOCH_BITS-1:0]  frm_epoch,
  output logic                   frm_antenna,
  output logic [1:0]             frm_kind,
  output logic [SYMBOL_BITS-1:0] frm_symbol,
  output logic [15:0]            frm_re,
  output logic [15:0]            frm_im,
  output logic                   frm_last,

  // Data symbols issued
  output logic                   sym_issued_valid,
  output logic [CH_BITS-1:0]     sym_issued_channel,
  output logic [EPOCH_BITS-1:0]  sym_issued_epoch
);

  import umbriel_sync_tables_pkg::QUARTER_SINE;

  localparam logic [1:0] KIND_TIMING = 2'd3;
  localparam int TIMING_LEAD   = 456;  // STF flip minus 120, from the STF start
  localparam int TIMING_COUNT  = 208;
  localparam int TIMING_BIAS   = 1;    // flip one instant before the best candidate
  localparam int FLIP_TO_LTF1  = 128;
  localparam int WINDOW        = 128;
  localparam int SYMBOL        = 160;
  localparam int TONE_STEP     = 512;
  localparam int FIFO_DEPTH    = 8;

  function automatic logic signed [11:0] clamp12(logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [12:0] sine_of(logic [7:0] phase);
    logic [6:0]  offset;
    logic [11:0] magnitude;
    offset    = phase[6] ? 7'd64 - 7'(phase[5:0]) : 7'(phase[5:0]);
    magnitude = QUARTER_SINE[offset];
    return phase[7] ? -13'(magnitude) : 13'(magnitude);
  endfunction

  function automatic logic signed [7:0] clamp8(logic signed [8:0] value);
    if (value > 9'sd127) begin
      return 8'sd127;
    end else if (value < -9'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  // SAMPLE INPUT
  logic                  sample_valid;
  logic                  sample_ready;
  logic [CH_BITS-1:0]    sample_channel;
  logic [EPOCH_BITS-1:0] sample_epoch;
  logic [7:0]            sample_instant;
  logic [63:0]           sample_data;
  logic                  sample_unused;

  umbriel_skid_buffer #(.WIDTH(CH_BITS + EPOCH_BITS + 8 + 64)) u_sample_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (smp_valid),
    .in_ready (smp_ready),
    .in_data  ({smp_channel, smp_epoch, smp_instant, smp_data}),
    .in_last  (1'b0),
    .out_valid(sample_valid),
    .out_ready(sample_ready),
    .out_data ({sample_channel, sample_epoch, sample_instant, sample_data}),
    .out_last (sample_unused)
  );

  // START INPUT
  logic                  start_arrives;
  logic                  start_valid;
  logic                  start_ready;
  logic [CH_BITS-1:0]    start_channel;
  logic [EPOCH_BITS-1:0] start_epoch;
  logic [7:0]            start_instant;
  logic [15:0]           start_p_re;
  logic [15:0]           start_p_im;
  logic                  start_unused;

  logic                  start_hold;
  logic                  start_room;

  assign stream_start_ready = start_room & ~start_hold;
  assign start_arrives      = stream_start_valid & stream_start_ready;

  umbriel_skid_buffer #(.WIDTH(CH_BITS + EPOCH_BITS + 8 + 32)) u_start_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (stream_start_valid & ~start_hold),
    .in_ready (start_room),
    .in_data  ({stream_start_channel, stream_start_epoch, stream_start_instant,
                stream_start_p_re, stream_start_p_im}),
    .in_last  (1'b0),
    .out_valid(start_valid),
    .out_ready(start_ready),
    .out_data ({start_channel, start_epoch, start_instant, start_p_re, start_p_im}),
    .out_last (start_unused)
  );

  // STREAM FLOPS
  // A stream's state word counts as reset while its valid bit is clear.
  logic                  stream_valid   [CHANNELS];
  logic [EPOCH_BITS-1:0] stream_epoch   [CHANNELS];
  logic [7:0]            stream_expect  [CHANNELS];
  logic signed [7:0]     ifo_pending    [CHANNELS];
  logic                  ifo_seen       [CHANNELS];
  logic signed [11:0]    drift_pending  [CHANNELS];

  // ENGINE
  typedef enum logic [3:0] {
    IDLE, CORDIC, INIT_WRITE, LOAD, SETUP, RUN, DRAIN, NARROW, ANGLE, FINISH, PRODUCT, PHASE, WRITE_BACK
  } engine_t;

  engine_t               engine;
  logic [CH_BITS-1:0]    burst_channel;
  logic [EPOCH_BITS-1:0] burst_epoch;
  logic [7:0]            burst_first;
  logic [1:0]            burst_kind;
  logic [SYMBOL_BITS-1:0] burst_symbol;
  logic [15:0]           burst_phase;
  logic [15:0]           burst_step;
  logic signed [11:0]    burst_drift;
  logic [7:0]            burst_count;
  logic [7:0]            burst_total;
  logic                  burst_alive;
  logic                  burst_failed;   // timing burst without a boundary
  logic                  init_killed;
  logic [7:0]            next_start;
  logic [1:0]            next_kind;
  logic signed [8:0]     next_drift;
  logic signed [7:0]     next_gap;
  logic [15:0]           phase_product;
  logic [15:0]           next_phase;

  logic                  stream_live;
  logic                  sample_matches;
  logic                  sample_for_burst;
  logic                  accept;
  logic                  pass_busy;
  logic [1:0]            pass_stage;
  logic [3:0]            in_flight;
  logic [3:0]            fifo_count;
  logic                  credit;
  logic                  cordic_done;
  logic [15:0]           cordic_step;
  logic                  timing_busy;
  logic                  timing_no_boundary;
  logic [7:0]            timing_index;
  logic signed [28:0]    timing_re;
  logic signed [28:0]    timing_im;
  logic [15:0]           octant_phase;
  logic signed [28:0]    narrow_re;
  logic signed [28:0]    narrow_im;
  logic                  narrow_fits;

  assign stream_live = stream_valid[burst_channel] && stream_epoch[burst_channel] == burst_epoch;

  // A start waits while the engine is inside a burst of its channel, so that
  // a window of an ended epoch is completed before the next epoch clears the
  // channel's stream state. An abort still cuts its own epoch's burst at once.
  assign start_hold = engine != IDLE && engine != CORDIC && engine != INIT_WRITE
                    && burst_channel == stream_start_channel;

  // The restart controller closes a stream only after counting the symbol
  // that ends it, when the seek for the next window has already gone out, so
  // a closed stream starts no further burst and its samples are dropped.
  assign sample_matches = stream_valid[sample_channel] && stream_open[sample_channel]
                        && stream_epoch[sample_channel] == sample_epoch
                        && stream_expect[sample_channel] == sample_instant;

  assign sample_for_burst = sample_channel == burst_channel && sample_epoch == burst_epoch
                          && sample_instant == burst_first + burst_count;

  assign credit = burst_kind == KIND_TIMING
                || 5'(fifo_count) + 5'(in_flight) + 5'(pass_stage != 2'd0) + 5'd2 <= 5'(FIFO_DEPTH);
  assign accept = engine == RUN && sample_valid && sample_for_burst && !pass_busy && credit
                && burst_count != burst_total && burst_alive;

  always_comb begin
    sample_ready = 1'b0;
    case (engine)
      IDLE: sample_ready = !start_valid && !sample_matches;
      RUN: sample_ready = accept || (burst_alive && burst_count != burst_total && !sample_for_burst);
      default: sample_ready = 1'b0;
    endcase
  end

  // STATE MEMORY
  // Word: phase[63:48], step[47:32], next instant[31:24], kind[23:22],
  // drift[21:13], data symbol[12:2].
  logic        state_request;
  logic        state_write;
  logic [5:0]  state_address;
  logic [63:0] state_wdata;
  logic [63:0] state_rdata;
  logic        state_rvalid;

  assign state_request = (engine == IDLE && !start_valid && sample_valid && sample_matches)
                       || engine == INIT_WRITE
                       || (engine == WRITE_BACK && burst_alive && stream_live && !burst_failed);
  assign state_write   = engine != IDLE;
  assign state_address = engine == IDLE ? 6'(sample_channel) : 6'(burst_channel);

  always_comb begin
    if (engine == INIT_WRITE) begin
      state_wdata = {16'd0, cordic_step, burst_first, KIND_TIMING, 9'd0, 11'd0, 2'b00};
    end else begin
      state_wdata = {next_phase, burst_step, next_start, next_kind, next_drift, burst_symbol, 2'b00};
    end
  end

  umbriel_sram #(
    .WORDS(64),
    .BITS (64)
  ) u_state (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (state_request),
    .we    (state_write),
    .addr  (state_address),
    .wdata (state_wdata),
    .rdata (state_rdata),
    .rvalid(state_rvalid)
  );

  // FREQUENCY
  // The flag's P gives the step for the timing burst. The plateau sum of the
  // timing burst then replaces it, shifted right until both parts fit in 16 bits.
  logic        cordic_start;
  logic [15:0] cordic_re;
  logic [15:0] cordic_im;

  assign narrow_fits  = narrow_re == 29'(signed'(narrow_re[15:0])) && narrow_im == 29'(signed'(narrow_im[15:0]));
  assign cordic_start = (engine == IDLE && start_valid) || (engine == NARROW && narrow_fits);
  assign cordic_re    = engine == IDLE ? start_p_re : narrow_re[15:0];
  assign cordic_im    = engine == IDLE ? start_p_im : narrow_im[15:0];

  umbriel_sync_cordic u_cordic (
    .clk  (clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .p_re (cordic_re),
    .p_im (cordic_im),
    .done (cordic_done),
    .step (cordic_step)
  );

  assign start_ready = engine == IDLE;

  // ENGINE SEQUENCE
  logic signed [12:0] merged_drift;
  logic [15:0]        merged_step;

  always_comb begin
    merged_drift = 13'(signed'(state_rdata[21:13]));
    merged_step  = state_rdata[47:32];
    if (state_rdata[23:22] == KIND_DATA) begin
      merged_drift = 13'(signed'(state_rdata[21:13])) + 13'(drift_pending[burst_channel]);
      if (ifo_seen[burst_channel]) begin
        merged_step = state_rdata[47:32] + 16'(TONE_STEP * int'(ifo_pending[burst_channel]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine        <= IDLE;
      burst_channel <= '0;
      burst_epoch   <= '0;
      burst_first   <= '0;
      burst_kind    <= '0;
      burst_symbol  <= '0;
      burst_phase   <= '0;
      burst_step    <= '0;
      burst_drift   <= '0;
      burst_count   <= '0;
      burst_total   <= '0;
      burst_alive   <= 1'b0;
      burst_failed  <= 1'b0;
      init_killed   <= 1'b0;
      narrow_re     <= '0;
      narrow_im     <= '0;
      next_start    <= '0;
      next_kind     <= '0;
      next_drift    <= '0;
      next_gap      <= '0;
      phase_product <= '0;
      next_phase    <= '0;
    end else begin
      case (engine)
        IDLE: begin
          if (start_valid) begin
            burst_channel <= start_channel;
            burst_epoch   <= start_epoch;
            burst_first   <= start_instant + 8'(TIMING_LEAD);
            init_killed   <= 1'b0;
            engine        <= CORDIC;
          end else if (sample_valid && sample_matches) begin
            burst_channel <= sample_channel;
            burst_epoch   <= sample_epoch;
            burst_first   <= sample_instant;
            engine        <= LOAD;
          end
        end

        CORDIC: begin
          if (cordic_done) begin
            engine <= INIT_WRITE;
          end
        end

        INIT_WRITE: begin
          engine <= IDLE;
        end

        LOAD: begin
          if (state_rvalid) begin
            engine <= SETUP;
          end
        end

        SETUP: begin
          burst_phase  <= state_rdata[63:48];
          burst_step   <= merged_step;
          burst_kind   <= state_rdata[23:22];
          burst_drift  <= clamp12(14'(merged_drift));
          burst_symbol <= state_rdata[12:2];
          burst_count  <= '0;
          burst_total  <= state_rdata[23:22] == KIND_TIMING ? 8'(TIMING_COUNT) : 8'(WINDOW);
          burst_alive  <= 1'b1;
          burst_failed <= 1'b0;
          engine       <= RUN;
        end

        RUN: begin
          if (accept) begin
            burst_count <= burst_count + 8'd1;
            burst_phase <= burst_phase + burst_step;
          end
          if (!stream_live) begin
            burst_alive <= 1'b0;
            engine      <= DRAIN;
          end else if (burst_count == burst_total) begin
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
            end else if (burst_kind == KIND_TIMING && timing_no_boundary) begin
              burst_failed <= 1'b1;
              next_start   <= burst_first;
              engine       <= WRITE_BACK;
            end else if (burst_kind == KIND_TIMING) begin
              engine <= NARROW;
            end else begin
              engine <= FINISH;
            end
          end
        end

        NARROW: begin
          if (narrow_fits) begin
            engine <= ANGLE;
          end else begin
            narrow_re <= narrow_re >>> 1;
            narrow_im <= narrow_im >>> 1;
          end
        end

        ANGLE: begin
          if (cordic_done) begin
            burst_step <= cordic_step;
            engine     <= FINISH;
          end
        end

        FINISH: begin
          logic [7:0]        flip;
          logic signed [12:0] drift;
          logic [7:0]        target;

          drift = 13'(burst_drift);
          flip  = burst_first + timing_index - 8'(TIMING_BIAS);
          next_kind <= KIND_DATA;
          case (burst_kind)
            KIND_TIMING: begin
              target = flip + 8'(FLIP_TO_LTF1) - 8'(window_advance);
              next_kind <= KIND_LTF1;
            end
            KIND_LTF1: begin
              target = burst_first + 8'(WINDOW);
              next_kind <= KIND_LTF2;
            end
            KIND_LTF2: begin
              target = burst_first + 8'(SYMBOL);
            end
            default: begin
              target = burst_first + 8'(SYMBOL);
              if (drift >= 13'sd128) begin
                target = target + 8'd1;
                drift  = drift - 13'sd256;
              end else if (drift <= -13'sd128) begin
                target = target - 8'd1;
                drift  = drift + 13'sd256;
              end
              burst_symbol <= burst_symbol + 11'd1;
            end
          endcase
          if (drift > 13'sd255) begin
            next_drift <= 9'sd255;
          end else if (drift < -13'sd256) begin
            next_drift <= -9'sd256;
          end else begin
            next_drift <= 9'(drift);
          end
          next_start <= target;
          next_gap   <= signed'(target - (burst_first + burst_total));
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
          engine <= IDLE;
        end

        default: engine <= IDLE;
      endcase

      if (engine == CORDIC && abort_valid && abort_channel == burst_channel && abort_epoch == burst_epoch) begin
        init_killed <= 1'b1;
      end
    end
  end

  // STREAM BOOKKEEPING
  logic write_back_done;
  logic init_done;

  assign write_back_done = engine == WRITE_BACK && burst_alive && stream_live;
  assign init_done = engine == INIT_WRITE && !init_killed && stream_epoch[burst_channel] == burst_epoch
                   && !(abort_valid && abort_channel == burst_channel && abort_epoch == burst_epoch);

  // One adder each for the integer offset and the drift serves every channel,
  // since each input names one channel a cycle.
  logic               merge_now;
  logic signed [7:0]  ifo_base;
  logic signed [7:0]  ifo_total;
  logic signed [11:0] drift_base;
  logic signed [11:0] drift_total;

  assign merge_now   = engine == SETUP && state_rdata[23:22] == KIND_DATA;
  assign ifo_base    = merge_now && burst_channel == ifo_channel && ifo_seen[ifo_channel]
                     ? 8'sd0 : ifo_pending[ifo_channel];
  assign ifo_total   = clamp8(9'(ifo_base) + 9'(ifo_tones));
  assign drift_base  = merge_now && burst_channel == tcor_channel ? 12'sd0 : drift_pending[tcor_channel];
  assign drift_total = clamp12(14'(drift_base) + 14'(tcor_drift));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        stream_valid[channel]  <= 1'b0;
        stream_epoch[channel]  <= '0;
        stream_expect[channel] <= '0;
        ifo_pending[channel]   <= '0;
        ifo_seen[channel]      <= 1'b0;
        drift_pending[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic merge;
        logic restart;

        merge   = merge_now && burst_channel == CH_BITS'(channel);
        restart = (start_arrives && stream_start_channel == CH_BITS'(channel))
                || (abort_valid && abort_channel == CH_BITS'(channel) && abort_epoch == stream_epoch[channel]);

        if (merge && ifo_seen[channel]) begin
          ifo_seen[channel]    <= 1'b0;
          ifo_pending[channel] <= '0;
        end
        if (merge) begin
          drift_pending[channel] <= '0;
        end
        if (ifo_valid && ifo_channel == CH_BITS'(channel)) begin
          ifo_pending[channel] <= ifo_total;
          ifo_seen[channel]    <= 1'b1;
        end
        if (tcor_valid && tcor_channel == CH_BITS'(channel)) begin
          drift_pending[channel] <= drift_total;
        end

        if (init_done && burst_channel == CH_BITS'(channel)) begin
          stream_valid[channel]  <= 1'b1;
          stream_expect[channel] <= burst_first;
        end
        if (write_back_done && burst_channel == CH_BITS'(channel)) begin
          stream_expect[channel] <= next_start;
          if (!stream_open[channel] || burst_failed) begin
            stream_valid[channel] <= 1'b0;
          end
        end

        if (restart) begin
          stream_valid[channel]  <= 1'b0;
          ifo_pending[channel]   <= '0;
          ifo_seen[channel]      <= 1'b0;
          drift_pending[channel] <= '0;
        end
        if (start_arrives && stream_start_channel == CH_BITS'(channel)) begin
          stream_epoch[channel] <= stream_start_epoch;
        end
      end
    end
  end

  // SEEKS AND SYMBOLS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_valid         <= 1'b0;
      seek_channel       <= '0;
      seek_epoch         <= '0;
      seek_instant       <= '0;
      seek_count         <= '0;
      sym_issued_valid   <= 1'b0;
      sym_issued_channel <= '0;
      sym_issued_epoch   <= '0;
    end else begin
      seek_valid       <= 1'b0;
      sym_issued_valid <= 1'b0;
      if (init_done) begin
        seek_valid   <= 1'b1;
        seek_channel <= burst_channel;
        seek_epoch   <= burst_epoch;
        seek_instant <= burst_first;
        seek_count   <= 8'(TIMING_COUNT);
      end
      // A timing burst without a boundary sends a seek with no samples,
      // which the fetch reports as a lost window, so the stream is aborted.
      if (write_back_done) begin
        seek_valid   <= stream_open[burst_channel];
        seek_channel <= burst_channel;
        seek_epoch   <= burst_epoch;
        seek_instant <= next_start;
        seek_count   <= burst_failed ? 8'd0 : 8'(WINDOW);
        if (burst_kind == KIND_DATA) begin
          sym_issued_valid   <= 1'b1;
          sym_issued_channel <= burst_channel;
          sym_issued_epoch   <= burst_epoch;
        end
      end
    end
  end

  // SAMPLE HOLD
  // An accepted sample is held for its two passes through the shared
  // multiplier, antenna 0 in the next cycle and antenna 1 in the one after.
  logic [63:0]        held_data;
  logic signed [12:0] held_coef_re [2];
  logic signed [12:0] held_coef_im [2];
  logic               held_last;
  logic               held_timing;
  logic               held_compute;
  logic [47:0]        line [16];
  logic [47:0]        line_old;
  logic [7:0]         sine_index;
  logic signed [12:0] cosine;
  logic signed [12:0] sine;
  logic               line_clk;

  assign line_old   = line[15];
  assign sine_index = burst_phase[15:8];
  assign cosine     = sine_of(sine_index + 8'd64);
  assign sine       = sine_of(sine_index);
  assign pass_busy  = pass_stage == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_stage <= '0;
    end else if (accept) begin
      pass_stage <= (burst_kind != KIND_TIMING || burst_count >= 8'd16) ? 2'd1 : 2'd0;
    end else if (pass_stage == 2'd1) begin
      pass_stage <= 2'd2;
    end else begin
      pass_stage <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_data    <= sample_data;
      held_last    <= burst_count == burst_total - 8'd1;
      held_timing  <= burst_kind == KIND_TIMING;
      if (burst_kind == KIND_TIMING) begin
        held_coef_re[0] <= 13'(signed'(line_old[23:12]));
        held_coef_im[0] <= -13'(signed'(line_old[11:0]));
        held_coef_re[1] <= 13'(signed'(line_old[47:36]));
        held_coef_im[1] <= -13'(signed'(line_old[35:24]));
      end else begin
        held_coef_re[0] <= cosine;
        held_coef_im[0] <= -sine;
        held_coef_re[1] <= cosine;
        held_coef_im[1] <= -sine;
      end
    end
  end

  // Timing delay line, clocked only by accepted timing samples
  umbriel_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (accept && burst_kind == KIND_TIMING),
    .test_enable(scan_en),
    .clk_gated  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= {sample_data[55:32], sample_data[23:0]};
    for (int index = 1; index < 16; index++) begin
      line[index] <= line[index-1];
    end
  end

  // SHARED MULTIPLIER
  logic               pass_valid;
  logic               pass_antenna;
  logic signed [11:0] pass_re;
  logic signed [11:0] pass_im;
  logic               result_valid;
  logic [2:0]         result_tag;
  logic signed [27:0] result_re;
  logic signed [27:0] result_im;

  assign pass_valid   = pass_stage != 2'd0;
  assign pass_antenna = pass_stage == 2'd2;
  assign pass_re      = pass_antenna ? held_data[55:44] : held_data[23:12];
  assign pass_im      = pass_antenna ? held_data[43:32] : held_data[11:0];

  umbriel_sync_rotator #(.TAG_BITS(3)) u_rotator (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (pass_valid),
    .in_round (!held_timing),
    .in_tag   ({held_timing, held_last, pass_antenna}),
    .in_re    (pass_re),
    .in_im    (pass_im),
    .coef_re  (held_coef_re[pass_antenna]),
    .coef_im  (held_coef_im[pass_antenna]),
    .out_valid(result_valid),
    .out_tag  (result_tag),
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
    .clear       (engine == SETUP),
    .octant      (octant_phase[11:9]),
    .term_valid  (result_valid && result_tag[2]),
    .term_antenna(result_tag[0]),
    .term_re     (result_re),
    .term_im     (result_im),
    .busy        (timing_busy),
    .no_boundary (timing_no_boundary),
    .found_index (timing_index),
    .found_re    (timing_re),
    .found_im    (timing_im)
  );

  // FRAME QUEUE
  // Beats wait here for the FFT. An abort marks its epoch's beats, which
  // are then dropped at the head.
  typedef struct packed {
    logic                   killed;
    logic [CH_BITS-1:0]     channel;
    logic [EPOCH_BITS-1:0]  epoch;
    logic                   antenna;
    logic [1:0]             kind;
    logic [SYMBOL_BITS-1:0] symbol;
    logic                   last;
    logic [15:0]            re;
    logic [15:0]            im;
  } beat_t;

  beat_t      fifo [FIFO_DEPTH];
  logic [2:0] fifo_head;
  logic [2:0] fifo_tail;
  logic       push;
  logic       pop;
  beat_t      head;
  logic       out_valid;
  logic       out_ready;

  assign push = result_valid && !result_tag[2] && burst_alive && stream_live
              && !(abort_valid && abort_channel == burst_channel && abort_epoch == burst_epoch);
  assign head = fifo[fifo_head];
  assign pop  = fifo_count != 0 && (head.killed || out_ready);
  assign out_valid = fifo_count != 0 && !head.killed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < FIFO_DEPTH; index++) begin
      if (abort_valid && fifo[index].channel == abort_channel && fifo[index].epoch == abort_epoch) begin
        fifo[index].killed <= 1'b1;
      end
    end
    if (push) begin
      fifo[fifo_tail] <= '{
        killed : 1'b0,
        channel: burst_channel,
        epoch  : burst_epoch,
        antenna: result_tag[0],
        kind   : burst_kind,
        symbol : burst_kind == KIND_DATA ? burst_symbol : '0,
        last   : result_tag[1],
        re     : 16'(result_re),
        im     : 16'(result_im)
      };
    end
  end

  umbriel_skid_buffer #(.WIDTH(CH_BITS + EPOCH_BITS + 1 + 2 + SYMBOL_BITS + 32)) u_frame_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (out_valid),
    .in_ready (out_ready),
    .in_data  ({head.channel, head.epoch, head.antenna, head.kind, head.symbol, head.re, head.im}),
    .in_last  (head.last),
    .out_valid(frm_valid),
    .out_ready(frm_ready),
    .out_data ({frm_channel, frm_epoch, frm_antenna, frm_kind, frm_symbol, frm_re, frm_im}),
    .out_last (frm_last)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && engine == RUN && sample_valid && burst_alive && burst_count != burst_total) begin
      assert (sample_for_burst)
        else $error("sample of another stream or instant inside a burst");
    end
  end

endmodule
