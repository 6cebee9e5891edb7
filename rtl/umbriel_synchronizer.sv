// Per-stream timing, frequency correction and frame cutting for the FFT.
module umbriel_synchronizer
  import umbriel_pkg::*;
#(
  parameter int CHANNELS    = 12,
  parameter int ENGINES     = (CHANNELS + 5) / 6,   // burst engines, one sample port each
  parameter int QUEUE_DEPTH = CHANNELS > 4 ? 8 : 2  // samples queued per port, a power of 2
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

  // Samples from the merge, one port per engine
  input  logic [ENGINES-1:0]                  smp_valid,
  output logic [ENGINES-1:0]                  smp_ready,
  input  logic [ENGINES-1:0][CH_BITS-1:0]     smp_channel,
  input  logic [ENGINES-1:0][EPOCH_BITS-1:0]  smp_epoch,
  input  logic [ENGINES-1:0][7:0]             smp_instant,
  input  logic [ENGINES-1:0][63:0]            smp_data,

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

  // Engine 0 takes every kind of burst and feeds the FFT. Each further engine
  // takes timing bursts only. Above four channels each port queues 8 samples,
  // so that a burst can read the ring's free cycles at full rate while an
  // engine takes a sample every other cycle.
  localparam int TIMING_ENGINES = ENGINES - 1;
  localparam int ENGINE_SLOTS   = TIMING_ENGINES > 0 ? TIMING_ENGINES : 1;
  localparam int QUEUE_BITS     = $clog2(QUEUE_DEPTH);
  localparam int PORT_BITS      = ENGINES > 1 ? $clog2(ENGINES) : 1;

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

  // SAMPLE QUEUES
  // The gain index and channel tag of each lane word are not used, so a
  // queued sample keeps I and Q of both antennas only.
  typedef struct packed {
    logic [CH_BITS-1:0]    channel;
    logic [EPOCH_BITS-1:0] epoch;
    logic [7:0]            instant;
    logic [47:0]           data;      // antenna 1 I and Q, antenna 0 I and Q
  } sample_t;

  sample_t            port_head  [ENGINES];
  logic [ENGINES-1:0] head_valid;
  logic [ENGINES-1:0] head_pop;

  for (genvar port = 0; port < ENGINES; port++) begin : g_queue
    sample_t               entry [QUEUE_DEPTH];
    logic [QUEUE_BITS-1:0] read_index;
    logic [QUEUE_BITS-1:0] write_index;
    logic [QUEUE_BITS:0]   count;
    logic                  push;

    assign smp_ready[port]  = count != (QUEUE_BITS+1)'(QUEUE_DEPTH);
    assign push             = smp_valid[port] && smp_ready[port];
    assign head_valid[port] = count != '0;
    assign port_head[port]  = entry[read_index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index  <= '0;
        write_index <= '0;
        count       <= '0;
      end else begin
        if (push) begin
          write_index <= write_index + QUEUE_BITS'(1);
        end
        if (head_pop[port]) begin
          read_index <= read_index + QUEUE_BITS'(1);
        end
        count <= count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(head_pop[port]);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry[write_index] <= '{
          channel: smp_channel[port],
          epoch  : smp_epoch[port],
          instant: smp_instant[port],
          data   : {smp_data[port][55:32], smp_data[port][23:0]}
        };
      end
    end
  end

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
  logic                  stream_timing  [CHANNELS];   // timing burst still to come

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
  logic [PORT_BITS-1:0]  burst_port;     // port the burst is read from
  logic                  sample_valid;
  logic [CH_BITS-1:0]    sample_channel;
  logic [EPOCH_BITS-1:0] sample_epoch;
  logic [7:0]            sample_instant;
  logic [47:0]           sample_data;
  logic                  sample_ready;
  logic                  sample_for_burst;
  logic                  accept;
  logic                  pass_busy;
  logic [1:0]            pass_stage;
  logic [3:0]            in_flight;
  logic [3:0]            fifo_count;
  logic                  credit;
  logic                  cordic_done;
  logic [15:0]           cordic_step;
  logic                  cordic_free;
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

  // TIMING ENGINE SIGNALS
  logic [ENGINE_SLOTS-1:0]                 timing_idle;
  logic [ENGINE_SLOTS-1:0]                 timing_claim;
  logic [ENGINE_SLOTS-1:0][PORT_BITS-1:0]  timing_claim_source;
  logic [ENGINE_SLOTS-1:0][PORT_BITS-1:0]  timing_source;      // port each engine reads
  logic [ENGINE_SLOTS-1:0]                 timing_bound;
  logic [ENGINE_SLOTS-1:0]                 timing_ready;
  logic [ENGINE_SLOTS-1:0]                 timing_busy_burst;
  logic [ENGINE_SLOTS-1:0][CH_BITS-1:0]    timing_channel;
  logic [ENGINE_SLOTS-1:0][EPOCH_BITS-1:0] timing_epoch;
  logic [ENGINE_SLOTS-1:0]                 timing_live;
  logic [ENGINE_SLOTS-1:0]                 timing_port_request;
  logic [ENGINE_SLOTS-1:0]                 timing_port_access;
  logic [ENGINE_SLOTS-1:0]                 timing_port_write;
  logic [ENGINE_SLOTS-1:0]                 timing_port_grant;
  logic [ENGINE_SLOTS-1:0][63:0]           timing_wdata;
  logic [ENGINE_SLOTS-1:0]                 timing_rvalid;
  logic [ENGINE_SLOTS-1:0]                 timing_cordic_request;
  logic [ENGINE_SLOTS-1:0]                 timing_cordic_grant;
  logic [ENGINE_SLOTS-1:0][15:0]           timing_cordic_re;
  logic [ENGINE_SLOTS-1:0][15:0]           timing_cordic_im;
  logic [ENGINE_SLOTS-1:0]                 timing_cordic_done;
  logic [ENGINE_SLOTS-1:0]                 timing_done;
  logic [ENGINE_SLOTS-1:0]                 timing_failed;
  logic [ENGINE_SLOTS-1:0][7:0]            timing_next;

  // A start waits while an engine is inside a burst of its channel, so that
  // a window of an ended epoch is completed before the next epoch clears the
  // channel's stream state. An abort still cuts its own epoch's burst at once.
  always_comb begin
    start_hold = engine != IDLE && engine != CORDIC && engine != INIT_WRITE
               && burst_channel == stream_start_channel;
    for (int index = 0; index < TIMING_ENGINES; index++) begin
      if (timing_busy_burst[index] && timing_channel[index] == stream_start_channel) begin
        start_hold = 1'b1;
      end
    end
  end

  // DISPATCH
  // A port's head sample matches when it is the next instant its open stream
  // waits for, which makes it the first sample of a burst. The restart
  // controller closes a stream only after counting the symbol that ends it,
  // when the seek for the next window has already gone out, so a closed
  // stream starts no further burst and its samples are dropped. So is a head
  // that matches no stream while no engine reads its port.
  logic [ENGINES-1:0]   head_matches;
  logic [ENGINES-1:0]   head_timing;
  logic [ENGINES-1:0]   port_bound;
  logic [ENGINES-1:0]   timing_taken;
  logic                 engine_bound;
  logic                 engine_claim;
  logic [PORT_BITS-1:0] engine_claim_port;
  logic [PORT_BITS-1:0] engine_last_port;

  assign engine_bound = engine == LOAD || engine == SETUP || engine == RUN;

  always_comb begin
    for (int port = 0; port < ENGINES; port++) begin
      logic [CH_BITS-1:0] channel;

      channel            = port_head[port].channel;
      head_matches[port] = head_valid[port] && stream_valid[channel] && stream_open[channel]
                         && stream_epoch[channel] == port_head[port].epoch
                         && stream_expect[channel] == port_head[port].instant;
      head_timing[port]  = stream_timing[channel];
      port_bound[port]   = engine_bound && burst_port == PORT_BITS'(port);
      for (int index = 0; index < TIMING_ENGINES; index++) begin
        if (timing_bound[index] && timing_source[index] == PORT_BITS'(port)) begin
          port_bound[port] = 1'b1;
        end
      end
    end
  end

  // Timing engines claim timing bursts first, in their order, so that
  // engine 0 stays free for windows. Engine 0 then takes a timing burst
  // before a window, since a window may wait longer, and otherwise goes round
  // the ports.
  always_comb begin
    timing_taken        = '0;
    timing_claim        = '0;
    timing_claim_source = '0;
    for (int index = 0; index < TIMING_ENGINES; index++) begin
      for (int port = ENGINES - 1; port >= 0; port--) begin
        if (timing_idle[index] && head_matches[port] && head_timing[port] && !port_bound[port]
            && !timing_taken[port]) begin
          timing_claim[index]        = 1'b1;
          timing_claim_source[index] = PORT_BITS'(port);
        end
      end
      if (timing_claim[index]) begin
        timing_taken[timing_claim_source[index]] = 1'b1;
      end
    end
  end

  always_comb begin
    logic [ENGINES-1:0] open_ports;
    logic [ENGINES-1:0] candidates;

    open_ports = head_matches & ~port_bound & ~timing_taken;
    candidates = open_ports & head_timing;
    if (candidates == '0) begin
      candidates = open_ports;
    end
    engine_claim      = engine == IDLE && !start_valid && open_ports != '0;
    engine_claim_port = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      if (candidates[(int'(engine_last_port) + step) % ENGINES]) begin
        engine_claim_port = PORT_BITS'((int'(engine_last_port) + step) % ENGINES);
      end
    end
  end

  always_comb begin
    sample_valid   = head_valid[burst_port];
    sample_channel = port_head[burst_port].channel;
    sample_epoch   = port_head[burst_port].epoch;
    sample_instant = port_head[burst_port].instant;
    sample_data    = port_head[burst_port].data;
  end

  always_comb begin
    for (int port = 0; port < ENGINES; port++) begin
      head_pop[port] = head_valid[port] && !port_bound[port] && !head_matches[port];
      if (engine_bound && burst_port == PORT_BITS'(port)) begin
        head_pop[port] = sample_ready;
      end
      for (int index = 0; index < TIMING_ENGINES; index++) begin
        if (timing_bound[index] && timing_source[index] == PORT_BITS'(port)) begin
          head_pop[port] = head_valid[port] && timing_ready[index];
        end
      end
    end
  end

  assign sample_for_burst = sample_channel == burst_channel && sample_epoch == burst_epoch
                          && sample_instant == burst_first + burst_count;

  assign credit = burst_kind == KIND_TIMING
                || 5'(fifo_count) + 5'(in_flight) + 5'(pass_stage != 2'd0) + 5'd2 <= 5'(FIFO_DEPTH);
  assign accept = engine == RUN && sample_valid && sample_for_burst && !pass_busy && credit
                && burst_count != burst_total && burst_alive;

  assign sample_ready = sample_valid && engine == RUN
                      && (accept || (burst_alive && burst_count != burst_total && !sample_for_burst));

  // STATE MEMORY
  // Word: phase[63:48], step[47:32], next instant[31:24], kind[23:22],
  // drift[21:13], data symbol[12:2].
  logic [ENGINES-1:0]        state_request;
  logic [ENGINES-1:0]        state_write;
  logic [ENGINES-1:0][5:0]   state_address;
  logic [ENGINES-1:0][63:0]  state_wdata;
  logic [63:0]               state_rdata;
  logic                      state_rvalid;
  logic                      engine_port_use;
  logic                      engine_read;
  logic                      engine_read_last;
  logic                      engine_rvalid;
  logic [1:0]                reader_valid;
  logic [1:0][PORT_BITS-1:0] reader;

  // Engine 0 has the memory whenever it needs it. The others take turns in
  // the cycles it leaves, except the one after its read: engine 0 uses that
  // word one cycle after it arrives, and a read or write in between would
  // replace it in the read register.
  assign engine_read     = engine == IDLE && engine_claim;
  assign engine_port_use = engine_read || engine == INIT_WRITE || engine == WRITE_BACK;

  always_comb begin
    logic taken;

    taken = engine_port_use || engine_read_last;
    timing_port_grant = '0;
    for (int index = 0; index < TIMING_ENGINES; index++) begin
      if (timing_port_request[index] && !taken) begin
        timing_port_grant[index] = 1'b1;
        taken                    = 1'b1;
      end
    end
  end

  assign state_request[0] = engine_read || engine == INIT_WRITE
                          || (engine == WRITE_BACK && burst_alive && stream_live && !burst_failed);
  assign state_write[0]   = engine != IDLE;
  assign state_address[0] = engine == IDLE ? 6'(port_head[engine_claim_port].channel) : 6'(burst_channel);

  always_comb begin
    if (engine == INIT_WRITE) begin
      state_wdata[0] = {16'd0, cordic_step, burst_first, KIND_TIMING, 9'd0, 11'd0, 2'b00};
    end else begin
      state_wdata[0] = {next_phase, burst_step, next_start, next_kind, next_drift, burst_symbol, 2'b00};
    end
  end

  for (genvar index = 0; index < TIMING_ENGINES; index++) begin : g_timing_port
    assign state_request[index+1] = timing_port_grant[index] && timing_port_access[index];
    assign state_write[index+1]   = timing_port_write[index];
    assign state_address[index+1] = 6'(timing_channel[index]);
    assign state_wdata[index+1]   = timing_wdata[index];
  end

  umbriel_sram #(
    .WORDS(64),
    .BITS (64),
    .PORTS(ENGINES)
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

  // Read data goes to the engine that asked for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_read_last <= 1'b0;
      reader_valid     <= '0;
      reader           <= '0;
    end else begin
      engine_read_last <= engine_read;
      reader_valid[0]  <= 1'b0;
      reader[0]        <= '0;
      if (engine_read) begin
        reader_valid[0] <= 1'b1;
      end
      for (int index = 0; index < TIMING_ENGINES; index++) begin
        if (state_request[index+1] && !state_write[index+1]) begin
          reader_valid[0] <= 1'b1;
          reader[0]       <= PORT_BITS'(index + 1);
        end
      end
      reader_valid[1] <= reader_valid[0];
      reader[1]       <= reader[0];
    end
  end

  assign engine_rvalid = state_rvalid && reader_valid[1] && reader[1] == '0;

  always_comb begin
    for (int index = 0; index < ENGINE_SLOTS; index++) begin
      timing_rvalid[index] = state_rvalid && reader_valid[1] && reader[1] == PORT_BITS'(index + 1);
    end
  end

  // FREQUENCY
  // The flag's P gives the step for the timing burst. The plateau sum of the
  // timing burst then replaces it, shifted right until both parts fit in 16 bits.
  // All engines share one CORDIC. A run belongs to the engine that started
  // it, and the next may start only in the cycle after its done, because
  // engine 0 takes the step of a stream start one cycle after done.
  logic                 cordic_start;
  logic [15:0]          cordic_re;
  logic [15:0]          cordic_im;
  logic                 cordic_active;
  logic [PORT_BITS-1:0] cordic_owner;
  logic                 cordic_done_any;
  logic                 engine_cordic_request;
  logic                 engine_cordic_grant;

  assign narrow_fits  = narrow_re == 29'(signed'(narrow_re[15:0])) && narrow_im == 29'(signed'(narrow_im[15:0]));
  assign cordic_free  = !cordic_active;
  assign engine_cordic_request = (engine == IDLE && start_valid) || (engine == NARROW && narrow_fits);
  assign engine_cordic_grant   = engine_cordic_request && cordic_free && timing_cordic_request == '0;

  always_comb begin
    logic taken;

    taken               = !cordic_free;
    timing_cordic_grant = '0;
    cordic_start        = engine_cordic_grant;
    cordic_re           = engine == IDLE ? start_p_re : narrow_re[15:0];
    cordic_im           = engine == IDLE ? start_p_im : narrow_im[15:0];
    for (int index = 0; index < TIMING_ENGINES; index++) begin
      if (timing_cordic_request[index] && !taken) begin
        timing_cordic_grant[index] = 1'b1;
        taken                      = 1'b1;
        cordic_start               = 1'b1;
        cordic_re                  = timing_cordic_re[index];
        cordic_im                  = timing_cordic_im[index];
      end
    end
  end

  umbriel_sync_cordic u_cordic (
    .clk  (clk),
    .rst_n(rst_n),
    .start(cordic_start),
    .p_re (cordic_re),
    .p_im (cordic_im),
    .done (cordic_done_any),
    .step (cordic_step)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_active <= 1'b0;
      cordic_owner  <= '0;
    end else begin
      if (cordic_start) begin
        cordic_active <= 1'b1;
        cordic_owner  <= '0;
        for (int index = 0; index < TIMING_ENGINES; index++) begin
          if (timing_cordic_grant[index]) begin
            cordic_owner <= PORT_BITS'(index + 1);
          end
        end
      end else if (cordic_done_any) begin
        cordic_active <= 1'b0;
      end
    end
  end

  assign cordic_done = cordic_done_any && cordic_owner == '0;

  always_comb begin
    for (int index = 0; index < ENGINE_SLOTS; index++) begin
      timing_cordic_done[index] = cordic_done_any && cordic_owner == PORT_BITS'(index + 1);
    end
  end

  assign start_ready = engine == IDLE && engine_cordic_grant;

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
      burst_port    <= '0;
      engine_last_port <= '0;
    end else begin
      case (engine)
        IDLE: begin
          if (start_valid) begin
            if (engine_cordic_grant) begin
              burst_channel <= start_channel;
              burst_epoch   <= start_epoch;
              burst_first   <= start_instant + 8'(TIMING_LEAD);
              init_killed   <= 1'b0;
              engine        <= CORDIC;
            end
          end else if (engine_claim) begin
            burst_channel    <= port_head[engine_claim_port].channel;
            burst_epoch      <= port_head[engine_claim_port].epoch;
            burst_first      <= port_head[engine_claim_port].instant;
            burst_port       <= engine_claim_port;
            engine_last_port <= engine_claim_port;
            engine           <= LOAD;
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
          if (engine_rvalid) begin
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
          if (!narrow_fits) begin
            narrow_re <= narrow_re >>> 1;
            narrow_im <= narrow_im >>> 1;
          end else if (engine_cordic_grant) begin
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

  // Write-backs take the state memory, so at most one engine finishes a burst
  // in a cycle.
  logic                  wb_valid;
  logic [CH_BITS-1:0]    wb_channel;
  logic [EPOCH_BITS-1:0] wb_epoch;
  logic [7:0]            wb_next;
  logic                  wb_failed;
  logic                  wb_timing;
  logic                  wb_data;

  always_comb begin
    wb_valid   = write_back_done;
    wb_channel = burst_channel;
    wb_epoch   = burst_epoch;
    wb_next    = next_start;
    wb_failed  = burst_failed;
    wb_timing  = burst_kind == KIND_TIMING;
    wb_data    = burst_kind == KIND_DATA;
    for (int index = 0; index < TIMING_ENGINES; index++) begin
      if (timing_done[index]) begin
        wb_valid   = 1'b1;
        wb_channel = timing_channel[index];
        wb_epoch   = timing_epoch[index];
        wb_next    = timing_next[index];
        wb_failed  = timing_failed[index];
        wb_timing  = 1'b1;
        wb_data    = 1'b0;
      end
    end
  end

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
        stream_timing[channel] <= 1'b0;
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
          stream_timing[channel] <= 1'b1;
        end
        if (wb_valid && wb_channel == CH_BITS'(channel)) begin
          stream_expect[channel] <= wb_next;
          if (!stream_open[channel] || wb_failed) begin
            stream_valid[channel] <= 1'b0;
          end
          if (wb_timing) begin
            stream_timing[channel] <= 1'b0;
          end
        end

        if (restart) begin
          stream_valid[channel]  <= 1'b0;
          ifo_pending[channel]   <= '0;
          ifo_seen[channel]      <= 1'b0;
          drift_pending[channel] <= '0;
          stream_timing[channel] <= 1'b0;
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
      if (wb_valid) begin
        seek_valid   <= stream_open[wb_channel];
        seek_channel <= wb_channel;
        seek_epoch   <= wb_epoch;
        seek_instant <= wb_next;
        seek_count   <= wb_failed ? 8'd0 : 8'(WINDOW);
        if (wb_data) begin
          sym_issued_valid   <= 1'b1;
          sym_issued_channel <= wb_channel;
          sym_issued_epoch   <= wb_epoch;
        end
      end
    end
  end

  // SAMPLE HOLD
  // An accepted sample is held for its two passes through the shared
  // multiplier, antenna 0 in the next cycle and antenna 1 in the one after.
  logic [47:0]        held_data;
  logic signed [12:0] held_coef_re [2];
  logic signed [12:0] held_coef_im [2];
  logic               held_last;
  logic               held_timing;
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
    line[0] <= sample_data;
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
  assign pass_re      = pass_antenna ? held_data[47:36] : held_data[23:12];
  assign pass_im      = pass_antenna ? held_data[35:24] : held_data[11:0];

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

  // TIMING ENGINES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_source <= '0;
    end else begin
      for (int index = 0; index < TIMING_ENGINES; index++) begin
        if (timing_claim[index]) begin
          timing_source[index] <= timing_claim_source[index];
        end
      end
    end
  end

  for (genvar index = 0; index < TIMING_ENGINES; index++) begin : g_timing_engine
    assign timing_live[index] = stream_valid[timing_channel[index]]
                              && stream_epoch[timing_channel[index]] == timing_epoch[index];

    umbriel_sync_timing_engine u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .window_advance(window_advance),
      .idle          (timing_idle[index]),
      .claim         (timing_claim[index]),
      .claim_channel (port_head[timing_claim_source[index]].channel),
      .claim_epoch   (port_head[timing_claim_source[index]].epoch),
      .claim_instant (port_head[timing_claim_source[index]].instant),
      .bound         (timing_bound[index]),
      .smp_valid     (head_valid[timing_source[index]]),
      .smp_ready     (timing_ready[index]),
      .smp_channel   (port_head[timing_source[index]].channel),
      .smp_epoch     (port_head[timing_source[index]].epoch),
      .smp_instant   (port_head[timing_source[index]].instant),
      .smp_data      (port_head[timing_source[index]].data),
      .busy          (timing_busy_burst[index]),
      .burst_channel (timing_channel[index]),
      .burst_epoch   (timing_epoch[index]),
      .stream_live   (timing_live[index]),
      .port_request  (timing_port_request[index]),
      .port_access   (timing_port_access[index]),
      .port_write    (timing_port_write[index]),
      .port_grant    (timing_port_grant[index]),
      .port_wdata    (timing_wdata[index]),
      .port_rvalid   (timing_rvalid[index]),
      .port_rdata    (state_rdata),
      .cordic_request(timing_cordic_request[index]),
      .cordic_re     (timing_cordic_re[index]),
      .cordic_im     (timing_cordic_im[index]),
      .cordic_grant  (timing_cordic_grant[index]),
      .cordic_done   (timing_cordic_done[index]),
      .cordic_step   (cordic_step),
      .done          (timing_done[index]),
      .failed        (timing_failed[index]),
      .next_start    (timing_next[index])
    );
  end

  if (TIMING_ENGINES == 0) begin : g_no_timing_engine
    assign timing_idle           = '0;
    assign timing_bound          = '0;
    assign timing_ready          = '0;
    assign timing_busy_burst     = '0;
    assign timing_channel        = '0;
    assign timing_epoch          = '0;
    assign timing_live           = '0;
    assign timing_port_request   = '0;
    assign timing_port_access    = '0;
    assign timing_port_write     = '0;
    assign timing_wdata          = '0;
    assign timing_cordic_request = '0;
    assign timing_cordic_re      = '0;
    assign timing_cordic_im      = '0;
    assign timing_done           = '0;
    assign timing_failed         = '0;
    assign timing_next           = '0;
  end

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
