// Shared FFT with its input frame buffer and the two-rate pass schedule.
module umbriel_fft
  import umbriel_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Frames from the synchronizer
  input  logic                   frm_valid,
  output logic                   frm_ready,
  input  logic [CH_BITS-1:0]     frm_channel,
  input  logic [EPOCH_BITS-1:0]  frm_epoch,
  input  logic                   frm_antenna,
  input  logic [1:0]             frm_kind,
  input  logic [SYMBOL_BITS-1:0] frm_symbol,
  input  logic [15:0]            frm_re,
  input  logic [15:0]            frm_im,
  input  logic                   frm_last,

  // Abort, registered copy
  input  logic                   abort_valid,
  input  logic [CH_BITS-1:0]     abort_channel,
  input  logic [EPOCH_BITS-1:0]  abort_epoch,

  // Estimator
  input  logic                   est_stall,
  output logic                   bin_valid,
  output logic [CH_BITS-1:0]     bin_channel,
  output logic [EPOCH_BITS-1:0]  bin_epoch,
  output logic                   bin_antenna,
  output logic [1:0]             bin_kind,
  output logic [SYMBOL_BITS-1:0] bin_symbol,
  output logic [6:0]             bin_index,
  output logic [15:0]            bin_re,
  output logic [15:0]            bin_im,
  output logic                   bin_last
);

  typedef struct packed {
    logic [CH_BITS-1:0]     channel;
    logic [EPOCH_BITS-1:0]  epoch;
    logic [1:0]             kind;
    logic [SYMBOL_BITS-1:0] symbol;
  } header_t;

  typedef struct packed {
    header_t     header;
    logic        antenna;
    logic        last;
    logic [31:0] data;
  } beat_t;

  typedef struct packed {
    logic    valid;
    header_t header;
    logic    antenna;
  } frame_t;

  // Output position of the token issued now is its count minus this latency:
  // two cycles of buffer read and 145 tokens through the pipeline.
  localparam int LATENCY = 145;

  // The estimator drains its products for 12 cycles after the last bin of an
  // antenna 1 frame and drops a frame whose first bin arrives sooner, so
  // tokens pause that long after such a frame. Frames only follow each other
  // that closely when they have queued up behind an estimator stall.
  localparam int ANTENNA1_GAP = 12;

  function automatic logic aborts(header_t header);
    return abort_valid && header.channel == abort_channel && header.epoch == abort_epoch;
  endfunction

  // INPUT QUEUE
  // Two entries in flops rather than a skid buffer, so that an abort can
  // remove beats that were already accepted.
  beat_t      queue [2];
  logic [1:0] queue_full;
  beat_t      incoming;
  logic       accept;
  logic       pop;
  logic       write_now;

  assign incoming = '{
    header : '{channel: frm_channel, epoch: frm_epoch, kind: frm_kind, symbol: frm_symbol},
    antenna: frm_antenna,
    last   : frm_last,
    data   : {frm_re, frm_im}
  };
  assign accept = frm_valid & frm_ready;
  assign pop = write_now;

  logic  kept [2];
  logic  push;
  beat_t queue_next [2];
  logic  full_next [2];

  // Beats of an aborted epoch that arrive later are dropped until the
  // channel's next epoch shows up.
  logic [15:0]                 stale_valid;
  logic [15:0][EPOCH_BITS-1:0] stale_epoch;
  logic                        stale;

  assign stale = stale_valid[frm_channel] && stale_epoch[frm_channel] == frm_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 16; channel++) begin
        stale_valid[channel] <= 1'b0;
        stale_epoch[channel] <= '0;
      end
    end else begin
      if (accept && !stale) begin
        stale_valid[frm_channel] <= 1'b0;
      end
      if (abort_valid) begin
        stale_valid[abort_channel] <= 1'b1;
        stale_epoch[abort_channel] <= abort_epoch;
      end
    end
  end

  always_comb begin
    kept[0] = queue_full[0] & ~pop & ~aborts(queue[0].header);
    kept[1] = queue_full[1] & ~aborts(queue[1].header);
    push    = accept & ~aborts(incoming.header) & ~stale;

    full_next[0]  = kept[0] | kept[1] | push;
    full_next[1]  = (kept[0] & kept[1]) | ((kept[0] | kept[1]) & push);
    queue_next[0] = kept[0] ? queue[0] : (kept[1] ? queue[1] : incoming);
    queue_next[1] = (kept[0] & kept[1]) ? queue[1] : incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_full[0] <= 1'b0;
      queue_full[1] <= 1'b0;
      frm_ready     <= 1'b0;
    end else begin
      queue_full[0] <= full_next[0];
      queue_full[1] <= full_next[1];
      frm_ready     <= ~full_next[1];
    end
  end

  always_ff @(posedge clk) begin
    queue[0] <= queue_next[0];
    queue[1] <= queue_next[1];
  end

  // FRAME PAIRS
  // Buffer 0 holds two pairs of frames, antenna 0 and antenna 1 of one
  // window each, at address {pair, antenna, sample}.
  logic            fill_pair;
  logic            fill_started;
  logic [1:0][6:0] fill_index;
  header_t [1:0]   pair_header;
  logic [1:0]      pair_full;
  logic [1:0]      pair_dropped;
  logic            read_pair;
  logic            read_antenna;

  // TOKEN SCHEDULE
  logic       frame_active;
  logic       frame_real;
  logic [6:0] input_position;
  logic [1:0] input_frame;
  logic [8:0] output_count;
  logic       token_last;
  frame_t [3:0] frames;
  logic       pending;
  logic       real_waiting;
  logic       skip_pair;
  logic       start_real;
  logic       start_bubble;
  logic       token;
  logic       token_real;
  frame_t     output_frame;
  logic       half_rate;
  logic       read_now;
  logic [3:0] gap_count;

  assign pending = frames[0].valid | frames[1].valid | frames[2].valid | frames[3].valid;
  assign real_waiting = read_antenna | (pair_full[read_pair] & ~pair_dropped[read_pair]);
  assign skip_pair = pair_full[read_pair] & pair_dropped[read_pair] & ~read_antenna
                   & ~(frame_active & frame_real);

  assign start_real   = ~frame_active & real_waiting & ~skip_pair;
  assign start_bubble = ~frame_active & ~real_waiting & pending;

  assign output_frame = frames[output_count[8:7]];
  assign half_rate    = output_frame.valid & output_frame.antenna;

  always_comb begin
    token = 1'b0;
    if (!est_stall && !(half_rate && token_last) && gap_count == 4'd0) begin
      if (frame_active) begin
        token = frame_real | pending | real_waiting;
      end else begin
        token = start_real | start_bubble;
      end
    end
  end

  assign token_real = token & (frame_active ? frame_real : start_real);
  assign read_now   = token_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active   <= 1'b0;
      frame_real     <= 1'b0;
      input_position <= '0;
      input_frame    <= '0;
      output_count   <= 9'(512 - LATENCY);
      token_last     <= 1'b0;
      gap_count      <= '0;
      read_pair      <= 1'b0;
      read_antenna   <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        frames[index] <= '0;
      end
    end else begin
      token_last <= token;

      if (token && half_rate && output_count[6:0] == 7'd127) begin
        gap_count <= 4'(ANTENNA1_GAP);
      end else if (gap_count != 4'd0) begin
        gap_count <= gap_count - 4'd1;
      end

      if (skip_pair) begin
        read_pair <= ~read_pair;
      end

      if (token) begin
        input_position <= input_position + 7'd1;
        output_count   <= output_count + 9'd1;

        if (!frame_active) begin
          frame_active <= 1'b1;
          frame_real   <= start_real;
          frames[input_frame] <= '{
            valid  : start_real & ~pair_dropped[read_pair] & ~aborts(pair_header[read_pair]),
            header : pair_header[read_pair],
            antenna: read_antenna
          };
        end

        if (output_count[6:0] == 7'd127) begin
          frames[output_count[8:7]].valid <= 1'b0;
        end

        if (input_position == 7'd127) begin
          frame_active <= 1'b0;
          input_frame  <= input_frame + 2'd1;
          if (token_real) begin
            read_antenna <= ~read_antenna;
            if (read_antenna) begin
              read_pair <= ~read_pair;
            end
          end
        end
      end

      for (int index = 0; index < 4; index++) begin
        if (aborts(frames[index].header)) begin
          frames[index].valid <= 1'b0;
        end
      end
    end
  end

  // PAIR BOOKKEEPING
  beat_t head;
  logic  head_valid;
  logic  pair_done;

  assign head       = queue[0];
  assign head_valid = queue_full[0];
  assign write_now  = head_valid & ~pair_full[fill_pair] & ~read_now;
  assign pair_done  = write_now & head.antenna & head.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pair     <= 1'b0;
      fill_started  <= 1'b0;
      fill_index[0] <= '0;
      fill_index[1] <= '0;
      for (int index = 0; index < 2; index++) begin
        pair_full[index]    <= 1'b0;
        pair_dropped[index] <= 1'b0;
        pair_header[index]  <= '0;
      end
    end else begin
      logic    started;
      logic    full [2];
      logic    dropped [2];
      header_t filling;

      started    = fill_started;
      full[0]    = pair_full[0];
      full[1]    = pair_full[1];
      dropped[0] = pair_dropped[0];
      dropped[1] = pair_dropped[1];
      filling    = pair_header[fill_pair];

      // Write
      if (write_now) begin
        if (!fill_started) begin
          pair_header[fill_pair] <= head.header;
          filling = head.header;
        end
        started = 1'b1;
        fill_index[head.antenna] <= fill_index[head.antenna] + 7'd1;
        if (pair_done) begin
          full[fill_pair] = 1'b1;
          started = 1'b0;
          fill_pair <= ~fill_pair;
          fill_index[0] <= '0;
          fill_index[1] <= '0;
        end
      end

      // Read side frees a pair after its antenna 1 frame or skips a dropped one
      if (token_real && input_position == 7'd127 && read_antenna) begin
        full[read_pair] = 1'b0;
        dropped[read_pair] = 1'b0;
      end
      if (skip_pair) begin
        full[read_pair] = 1'b0;
        dropped[read_pair] = 1'b0;
      end

      // Abort
      for (int index = 0; index < 2; index++) begin
        if (full[index] && aborts(pair_header[index])) begin
          dropped[index] = 1'b1;
        end
      end
      if (started && aborts(filling)) begin
        started = 1'b0;
        fill_index[0] <= '0;
        fill_index[1] <= '0;
      end

      fill_started    <= started;
      pair_full[0]    <= full[0];
      pair_full[1]    <= full[1];
      pair_dropped[0] <= dropped[0];
      pair_dropped[1] <= dropped[1];
    end
  end

  // BUFFER 0
  logic        buffer_request;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [31:0] buffer_rdata;
  logic        buffer_rvalid;

  assign buffer_request = read_now | write_now;
  assign buffer_write   = write_now;
  assign buffer_address = read_now ? {read_pair, read_antenna, input_position}
                                   : {fill_pair, head.antenna, fill_index[head.antenna]};

  umbriel_sram #(
    .WORDS(512),
    .BITS (32)
  ) u_buffer (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (buffer_request),
    .we    (buffer_write),
    .addr  (buffer_address),
    .wdata (head.data),
    .rdata (buffer_rdata),
    .rvalid(buffer_rvalid)
  );

  // TOKEN DELAY
  // A token enters the pipeline with its read data two cycles after issue.
  logic [1:0]      token_delay;
  logic [1:0]      bubble_delay;
  frame_t [1:0]    bin_frame;
  logic [1:0][6:0] bin_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_delay[0]  <= 1'b0;
      token_delay[1]  <= 1'b0;
      bubble_delay[0] <= 1'b0;
      bubble_delay[1] <= 1'b0;
      bin_frame[0]    <= '0;
      bin_frame[1]    <= '0;
      bin_position[0] <= '0;
      bin_position[1] <= '0;
    end else begin
      token_delay[0]  <= token;
      token_delay[1]  <= token_delay[0];
      bubble_delay[0] <= token & ~token_real;
      bubble_delay[1] <= bubble_delay[0];
      bin_frame[0]    <= output_frame;
      bin_frame[0].valid <= token & output_frame.valid & ~aborts(output_frame.header);
      bin_frame[1]    <= bin_frame[0];
      bin_frame[1].valid <= bin_frame[0].valid & ~aborts(bin_frame[0].header);
      bin_position[0] <= output_count[6:0];
      bin_position[1] <= bin_position[0];
    end
  end

  // PIPELINE
  logic signed [15:0] pipe_re;
  logic signed [15:0] pipe_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  assign pipe_re = bubble_delay[1] ? 16'sd0 : buffer_rdata[31:16];
  assign pipe_im = bubble_delay[1] ? 16'sd0 : buffer_rdata[15:0];

  umbriel_fft_pipeline u_pipeline (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .advance(token_delay[1]),
    .in_re  (pipe_re),
    .in_im  (pipe_im),
    .out_re (result_re),
    .out_im (result_im)
  );

  // BIN OUTPUT
  function automatic logic [6:0] reversed(logic [6:0] value);
    logic [6:0] result;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      result[bit_index] = value[6-bit_index];
    end
    return result;
  endfunction

  assign bin_re = result_re;
  assign bin_im = result_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid   <= 1'b0;
      bin_channel <= '0;
      bin_epoch   <= '0;
      bin_antenna <= 1'b0;
      bin_kind    <= '0;
      bin_symbol  <= '0;
      bin_index   <= '0;
      bin_last    <= 1'b0;
    end else begin
      bin_valid <= token_delay[1] & bin_frame[1].valid & ~aborts(bin_frame[1].header);
      if (token_delay[1]) begin
        bin_channel <= bin_frame[1].header.channel;
        bin_epoch   <= bin_frame[1].header.epoch;
        bin_antenna <= bin_frame[1].antenna;
        bin_kind    <= bin_frame[1].header.kind;
        bin_symbol  <= bin_frame[1].header.symbol;
        bin_index   <= reversed(bin_position[1]);
        bin_last    <= bin_position[1] == 7'd127;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (write_now && fill_started) begin
        assert (head.header == pair_header[fill_pair])
          else $error("frame beat of another stream inside a pair");
      end
      if (write_now) begin
        assert (head.last == (fill_index[head.antenna] == 7'd127))
          else $error("frame length is not 128 samples");
      end
    end
  end

endmodule
