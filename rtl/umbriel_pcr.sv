// Two-antenna MR-OFDM preamble-capture receiver, top level.

// Two lanes for the flat block, six for the block with hardened lane tiles
`ifndef UMBRIEL_LANES
`define UMBRIEL_LANES 2
`endif

module umbriel_pcr
  import umbriel_pkg::*;
  import umbriel_event_pkg::*;
#(
  parameter int LANES = `UMBRIEL_LANES,
  localparam int CHANNELS = 2 * LANES
) (
  // LANE 0
  input  logic        fe0_clk,
  input  logic        fe0_rst_n,
  input  logic        fe0_frame,
  input  logic [7:0]  fe0_data,

  // LANE 1
  input  logic        fe1_clk,
  input  logic        fe1_rst_n,
  input  logic        fe1_frame,
  input  logic [7:0]  fe1_data,

  // SCAN
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,

  // COMMAND
  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  // EVENT
  output logic        evt_valid,
  output logic        evt_last,
  output logic [31:0] evt_data,
  input  logic        evt_ready,

  // FEC
  output logic        fec_valid,
  output logic        fec_last,
  output logic [63:0] fec_data,
  input  logic        fec_ready
);

  // CLOCKS
  logic clk;
  logic lane0_clk;
  logic lane1_clk;

  umbriel_clock_mux u_core_clock_mux (
    .clk_functional(core_clk),
    .clk_scan      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (clk)
  );

  umbriel_clock_mux u_lane0_clock_mux (
    .clk_functional(fe0_clk),
    .clk_scan      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (lane0_clk)
  );

  umbriel_clock_mux u_lane1_clock_mux (
    .clk_functional(fe1_clk),
    .clk_scan      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (lane1_clk)
  );

  // RESETS
  logic rst_n;
  logic lane0_rst_n;
  logic lane1_rst_n;

  umbriel_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  umbriel_reset_sync u_lane0_reset_sync (
    .clk      (lane0_clk),
    .rst_in_n (fe0_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(lane0_rst_n)
  );

  umbriel_reset_sync u_lane1_reset_sync (
    .clk      (lane1_clk),
    .rst_in_n (fe1_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(lane1_rst_n)
  );

  // Chains are stitched after placement and drive these ports then.
  assign scan_out = '0;


  // CONFIGURATION WIRES
  logic                  instant_tick;
  logic [7:0]            instant_now;
  logic [5:0]            ring_fill;
  logic [CHANNELS-1:0]   cfg_channel_enable;
  logic [7:0]            cfg_autocorr_threshold;
  logic [7:0]            cfg_filter_threshold;
  logic [11:0]           cfg_capture_margin;
  logic [3:0]            cfg_ifo_range;
  logic [10:0]           cfg_symbol_limit;
  logic [4:0]            cfg_window_advance;
  logic [7:0]            cfg_soft_scale;
  logic [31:0]           lane_status;
  logic [2*CHANNELS-1:0] channel_state;
  logic                  lane_status_clear;
  logic [15:0]           round_status;

  // CAPTURE
  logic        cap0_valid;
  logic        cap0_ready;
  logic [31:0] cap0_word;
  logic        cap0_lane_up;
  logic [7:0]  cap0_framing_errors;
  logic [7:0]  cap0_tag_errors;
  logic [7:0]  cap0_words_dropped;
  logic        cap1_valid;
  logic        cap1_ready;
  logic [31:0] cap1_word;
  logic        cap1_lane_up;
  logic [7:0]  cap1_framing_errors;
  logic [7:0]  cap1_tag_errors;
  logic [7:0]  cap1_words_dropped;

  umbriel_capture #(.LANES(LANES)) u_capture0 (
    .lane_clk      (lane0_clk),
    .lane_rst_n    (lane0_rst_n),
    .frame         (fe0_frame),
    .data          (fe0_data),
    .core_clk      (clk),
    .core_rst_n    (rst_n),
    .cap_valid     (cap0_valid),
    .cap_ready     (cap0_ready),
    .cap_word      (cap0_word),
    .cap_lane_up   (cap0_lane_up),
    .status_clear  (lane_status_clear),
    .framing_errors(cap0_framing_errors),
    .tag_errors    (cap0_tag_errors),
    .words_dropped (cap0_words_dropped)
  );

  umbriel_capture #(.LANES(LANES)) u_capture1 (
    .lane_clk      (lane1_clk),
    .lane_rst_n    (lane1_rst_n),
    .frame         (fe1_frame),
    .data          (fe1_data),
    .core_clk      (clk),
    .core_rst_n    (rst_n),
    .cap_valid     (cap1_valid),
    .cap_ready     (cap1_ready),
    .cap_word      (cap1_word),
    .cap_lane_up   (cap1_lane_up),
    .status_clear  (lane_status_clear),
    .framing_errors(cap1_framing_errors),
    .tag_errors    (cap1_tag_errors),
    .words_dropped (cap1_words_dropped)
  );

  // LANE STATUS
  logic [8:0] tag_error_sum;
  logic [8:0] dropped_sum;

  assign tag_error_sum = {1'b0, cap0_tag_errors} + {1'b0, cap1_tag_errors};
  assign dropped_sum   = {1'b0, cap0_words_dropped} + {1'b0, cap1_words_dropped};
  assign lane_status   = {dropped_sum[8] ? 8'hFF : dropped_sum[7:0],
                          tag_error_sum[8] ? 8'hFF : tag_error_sum[7:0],
                          cap1_framing_errors,
                          cap0_framing_errors};


  // COMMAND PORT AND CONFIGURATION
  logic           cmd_word_valid;
  logic           cmd_word_ready;
  logic [31:0]    cmd_word_data;
  logic           cmd_word_last;
  logic           stage_load;
  logic           stage_write;
  logic [7:0]     stage_address;
  logic [31:0]    stage_data;
  logic           commit;
  logic [7:0]     read_address;
  logic [31:0]    read_data;
  logic           pend_valid;
  logic           pend_ready;
  logic           pend_release;
  logic [3:0]     pend_channel;
  logic [2:0]     pend_epoch;
  logic [10:0]    pend_symbols;
  logic           pend_done;
  logic           pend_error;
  logic           response_valid;
  logic           response_ready;
  event_request_t response;

  umbriel_skid_buffer #(.WIDTH(32)) u_command_pins (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (cmd_valid),
    .in_ready (cmd_ready),
    .in_data  (cmd_data),
    .in_last  (cmd_last),
    .out_valid(cmd_word_valid),
    .out_ready(cmd_word_ready),
    .out_data (cmd_word_data),
    .out_last (cmd_word_last)
  );

  umbriel_cmd_parser #(.LANES(LANES)) u_command_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (cmd_word_valid),
    .word_ready    (cmd_word_ready),
    .word_data     (cmd_word_data),
    .word_last     (cmd_word_last),
    .stage_load    (stage_load),
    .stage_write   (stage_write),
    .stage_address (stage_address),
    .stage_data    (stage_data),
    .commit        (commit),
    .read_address  (read_address),
    .read_data     (read_data),
    .pend_valid    (pend_valid),
    .pend_ready    (pend_ready),
    .pend_release  (pend_release),
    .pend_channel  (pend_channel),
    .pend_epoch    (pend_epoch),
    .pend_symbols  (pend_symbols),
    .pend_done     (pend_done),
    .pend_error    (pend_error),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response      (response)
  );

  umbriel_config_regs #(.LANES(LANES)) u_config_regs (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stage_load            (stage_load),
    .stage_write           (stage_write),
    .stage_address         (stage_address),
    .stage_data            (stage_data),
    .commit                (commit),
    .read_address          (read_address),
    .read_data             (read_data),
    .lane_status           (lane_status),
    .channel_state         (channel_state),
    .round_status          (round_status),
    .lane_status_clear     (lane_status_clear),
    .instant_tick          (instant_tick),
    .cfg_channel_enable    (cfg_channel_enable),
    .cfg_autocorr_threshold(cfg_autocorr_threshold),
    .cfg_filter_threshold  (cfg_filter_threshold),
    .cfg_capture_margin    (cfg_capture_margin),
    .cfg_ifo_range         (cfg_ifo_range),
    .cfg_symbol_limit      (cfg_symbol_limit),
    .cfg_window_advance    (cfg_window_advance),
    .cfg_soft_scale        (cfg_soft_scale)
  );

  // RESTART CONTROLLER
  logic [LANES-1:0]                    flag_valid;
  logic [LANES-1:0]                    flag_ready;
  logic [LANES-1:0][CH_BITS-1:0]       flag_channel;
  logic [LANES-1:0]                    flag_capture;
  logic [LANES-1:0][7:0]               flag_start;
  logic [LANES-1:0][15:0]              flag_p_re;
  logic [LANES-1:0][15:0]              flag_p_im;
  logic [LANES-1:0][STRENGTH_BITS-1:0] flag_strength;
  logic [CHANNELS-1:0]                 chan_open;
  logic                                abort_lanes_valid;
  logic [CH_BITS-1:0]                  abort_lanes_channel;
  logic [EPOCH_BITS-1:0]               abort_lanes_epoch;
  logic                                abort_sync_valid;
  logic [CH_BITS-1:0]                  abort_sync_channel;
  logic [EPOCH_BITS-1:0]               abort_sync_epoch;
  logic                                abort_est_valid;
  logic [CH_BITS-1:0]                  abort_est_channel;
  logic [EPOCH_BITS-1:0]               abort_est_epoch;
  logic [CHANNELS-1:0]                 replay_load;
  logic [CHANNELS-1:0]                 replay_valid;
  logic [CHANNELS-1:0][7:0]            replay_ptr;
  logic                                stream_start_valid;
  logic                                stream_start_ready;
  logic [CH_BITS-1:0]                  stream_start_channel;
  logic [EPOCH_BITS-1:0]               stream_start_epoch;
  logic [7:0]                          stream_start_instant;
  logic [15:0]                         stream_start_p_re;
  logic [15:0]                         stream_start_p_im;
  logic [CHANNELS-1:0]                 stream_open;
  logic                                sym_issued_valid;
  logic [CH_BITS-1:0]                  sym_issued_channel;
  logic [EPOCH_BITS-1:0]               sym_issued_epoch;
  logic                                pkt_end_valid;
  logic [CH_BITS-1:0]                  pkt_end_channel;
  logic [EPOCH_BITS-1:0]               pkt_end_epoch;
  logic                                round_drop;
  logic [1:0]                          lane_down;
  logic [LANES-1:0]                    fetch_drop_valid;
  logic [LANES-1:0][CH_BITS-1:0]       fetch_drop_channel;
  logic [LANES-1:0][EPOCH_BITS-1:0]    fetch_drop_epoch;
  logic                                restart_event_valid;
  logic                                restart_event_ready;
  event_request_t                      restart_event;

  umbriel_restart_ctrl #(.LANES(LANES)) u_restart_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flag_valid          (flag_valid),
    .flag_ready          (flag_ready),
    .flag_channel        (flag_channel),
    .flag_capture        (flag_capture),
    .flag_start          (flag_start),
    .flag_p_re           (flag_p_re),
    .flag_p_im           (flag_p_im),
    .flag_strength       (flag_strength),
    .cfg_channel_enable  (cfg_channel_enable),
    .cfg_symbol_limit    (cfg_symbol_limit),
    .chan_open           (chan_open),
    .channel_state       (channel_state),
    .abort_lanes_valid   (abort_lanes_valid),
    .abort_lanes_channel (abort_lanes_channel),
    .abort_lanes_epoch   (abort_lanes_epoch),
    .abort_sync_valid    (abort_sync_valid),
    .abort_sync_channel  (abort_sync_channel),
    .abort_sync_epoch    (abort_sync_epoch),
    .abort_est_valid     (abort_est_valid),
    .abort_est_channel   (abort_est_channel),
    .abort_est_epoch     (abort_est_epoch),
    .replay_load         (replay_load),
    .replay_valid        (replay_valid),
    .replay_ptr          (replay_ptr),
    .stream_start_valid  (stream_start_valid),
    .stream_start_ready  (stream_start_ready),
    .stream_start_channel(stream_start_channel),
    .stream_start_epoch  (stream_start_epoch),
    .stream_start_instant(stream_start_instant),
    .stream_start_p_re   (stream_start_p_re),
    .stream_start_p_im   (stream_start_p_im),
    .stream_open         (stream_open),
    .sym_issued_valid    (sym_issued_valid),
    .sym_issued_channel  (sym_issued_channel),
    .sym_issued_epoch    (sym_issued_epoch),
    .pkt_end_valid       (pkt_end_valid),
    .pkt_end_channel     (pkt_end_channel),
    .pkt_end_epoch       (pkt_end_epoch),
    .round_drop          (round_drop),
    .lane_down           (lane_down),
    .fetch_drop_valid    (fetch_drop_valid),
    .fetch_drop_channel  (fetch_drop_channel),
    .fetch_drop_epoch    (fetch_drop_epoch),
    .pend_valid          (pend_valid),
    .pend_ready          (pend_ready),
    .pend_release        (pend_release),
    .pend_channel        (pend_channel),
    .pend_epoch          (pend_epoch),
    .pend_symbols        (pend_symbols),
    .pend_done           (pend_done),
    .pend_error          (pend_error),
    .event_valid         (restart_event_valid),
    .event_ready         (restart_event_ready),
    .event_request       (restart_event)
  );

  // ROUND ASSEMBLER
  logic [LANES-1:0] ring_wr_valid;
  logic [8:0]       ring_wr_addr;
  logic [63:0]      ring_wr_data;
  logic             lane_event_valid;
  logic             lane_event_ready;
  event_request_t   lane_event;
  logic             event_stream_held;

  umbriel_round_assembler #(.LANES(LANES)) u_round_assembler (
    .clk             (clk),
    .rst_n           (rst_n),
    .cap0_valid      (cap0_valid),
    .cap0_ready      (cap0_ready),
    .cap0_word       (cap0_word),
    .cap0_lane_up    (cap0_lane_up),
    .cap1_valid      (cap1_valid),
    .cap1_ready      (cap1_ready),
    .cap1_word       (cap1_word),
    .cap1_lane_up    (cap1_lane_up),
    .wr_valid        (ring_wr_valid),
    .wr_addr         (ring_wr_addr),
    .wr_data         (ring_wr_data),
    .instant_tick    (instant_tick),
    .instant_now     (instant_now),
    .ring_fill       (ring_fill),
    .round_drop      (round_drop),
    .status_clear    (lane_status_clear),
    .skew_drops      (round_status[7:0]),
    .skew_paired     (round_status[15:8]),
    .lane_down       (lane_down),
    .lane_event_valid(lane_event_valid),
    .lane_event_ready(lane_event_ready),
    .lane_event      (lane_event),
    .stream_held     (event_stream_held)
  );

  // LANE TILES
  // Each tile takes the lanes' abort copy and its two channels' replay
  // starts straight from the restart controller's registers, with no
  // register of its own on the way (see the checks below).
  logic [LANES-1:0]                   ring_seek_valid;
  logic [CH_BITS-1:0]                 ring_seek_channel;
  logic [EPOCH_BITS-1:0]              ring_seek_epoch;
  logic [7:0]                         ring_seek_instant;
  logic [7:0]                         ring_seek_count;
  logic [LANES-1:0]                   run_request;
  logic [LANES-1:0]                   run_grant;
  logic [LANES-1:0]                   fetch_valid;
  logic [LANES-1:0]                   fetch_ready;
  logic [LANES-1:0][CH_BITS-1:0]      fetch_channel;
  logic [LANES-1:0][EPOCH_BITS-1:0]   fetch_epoch;
  logic [LANES-1:0][7:0]              fetch_instant;
  logic [LANES-1:0][63:0]             fetch_data;
  logic [LANES-1:0][1:0]              tile_scan_out;   // stitched in the flow

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    umbriel_lane_tile u_tile (
      .core_clk              (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .scan_mode             (scan_mode),
      .scan_in               (2'b00),
      .scan_out              (tile_scan_out[lane]),
      .lane_id               (3'(lane)),
      .ring_write_valid      (ring_wr_valid[lane]),
      .ring_write_address    (ring_wr_addr),
      .ring_write_data       (ring_wr_data),
      .ring_instant_tick     (instant_tick),
      .ring_instant          (instant_now),
      .ring_fill             (ring_fill),
      .cfg_autocorr_threshold(cfg_autocorr_threshold),
      .cfg_filter_threshold  (cfg_filter_threshold),
      .cfg_capture_margin    (cfg_capture_margin),
      .abort_valid           (abort_lanes_valid),
      .abort_channel         (abort_lanes_channel),
      .abort_epoch           (abort_lanes_epoch),
      .seek_load             (replay_load[2*lane +: 2]),
      .seek_valid            (replay_valid[2*lane +: 2]),
      .seek_pointer          ({replay_ptr[2*lane+1], replay_ptr[2*lane]}),
      .flag_valid            (flag_valid[lane]),
      .flag_ready            (flag_ready[lane]),
      .flag_channel          (flag_channel[lane]),
      .flag_capture          (flag_capture[lane]),
      .flag_start            (flag_start[lane]),
      .flag_p_re             (flag_p_re[lane]),
      .flag_p_im             (flag_p_im[lane]),
      .flag_strength         (flag_strength[lane]),
      .flag_open             (chan_open[2*lane +: 2]),
      .fetch_seek_valid      (ring_seek_valid[lane]),
      .fetch_seek_channel    (ring_seek_channel),
      .fetch_seek_epoch      (ring_seek_epoch),
      .fetch_seek_instant    (ring_seek_instant),
      .fetch_seek_count      (ring_seek_count),
      .fetch_request         (run_request[lane]),
      .fetch_grant           (run_grant[lane]),
      .fetch_valid           (fetch_valid[lane]),
      .fetch_ready           (fetch_ready[lane]),
      .fetch_channel         (fetch_channel[lane]),
      .fetch_epoch           (fetch_epoch[lane]),
      .fetch_instant         (fetch_instant[lane]),
      .fetch_data            (fetch_data[lane]),
      .fetch_drop_valid      (fetch_drop_valid[lane]),
      .fetch_drop_channel    (fetch_drop_channel[lane]),
      .fetch_drop_epoch      (fetch_drop_epoch[lane])
    );
  end

  // SAMPLE MERGE
  logic                  seek_valid;
  logic [CH_BITS-1:0]    seek_channel;
  logic [EPOCH_BITS-1:0] seek_epoch;
  logic [7:0]            seek_instant;
  logic [7:0]            seek_count;

  // One sample port per burst engine of the synchronizer
  localparam int SYNC_ENGINES = (CHANNELS + 5) / 6;

  logic [SYNC_ENGINES-1:0]                 smp_valid;
  logic [SYNC_ENGINES-1:0]                 smp_ready;
  logic [SYNC_ENGINES-1:0][CH_BITS-1:0]    smp_channel;
  logic [SYNC_ENGINES-1:0][EPOCH_BITS-1:0] smp_epoch;
  logic [SYNC_ENGINES-1:0][7:0]            smp_instant;
  logic [SYNC_ENGINES-1:0][63:0]           smp_data;

  umbriel_sample_merge #(.LANES(LANES), .PORTS(SYNC_ENGINES)) u_sample_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .seek_valid       (seek_valid),
    .seek_channel     (seek_channel),
    .seek_epoch       (seek_epoch),
    .seek_instant     (seek_instant),
    .seek_count       (seek_count),
    .ring_seek_valid  (ring_seek_valid),
    .ring_seek_channel(ring_seek_channel),
    .ring_seek_epoch  (ring_seek_epoch),
    .ring_seek_instant(ring_seek_instant),
    .ring_seek_count  (ring_seek_count),
    .abort_valid      (abort_sync_valid),
    .abort_channel    (abort_sync_channel),
    .abort_epoch      (abort_sync_epoch),
    .run_request      (run_request),
    .run_grant        (run_grant),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_channel    (fetch_channel),
    .fetch_epoch      (fetch_epoch),
    .fetch_instant    (fetch_instant),
    .fetch_data       (fetch_data),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_channel      (smp_channel),
    .smp_epoch        (smp_epoch),
    .smp_instant      (smp_instant),
    .smp_data         (smp_data)
  );

  // FFT
  logic                   frm_valid;
  logic                   frm_ready;
  logic [CH_BITS-1:0]     frm_channel;
  logic [EPOCH_BITS-1:0]  frm_epoch;
  logic                   frm_antenna;
  logic [1:0]             frm_kind;
  logic [SYMBOL_BITS-1:0] frm_symbol;
  logic [15:0]            frm_re;
  logic [15:0]            frm_im;
  logic                   frm_last;
  logic                   est_stall;
  logic                   bin_valid;
  logic [CH_BITS-1:0]     bin_channel;
  logic [EPOCH_BITS-1:0]  bin_epoch;
  logic                   bin_antenna;
  logic [1:0]             bin_kind;
  logic [SYMBOL_BITS-1:0] bin_symbol;
  logic [6:0]             bin_index;
  logic [15:0]            bin_re;
  logic [15:0]            bin_im;
  logic                   bin_last;

  // Open the FFT's token clock gate during reset, so that its position
  // counters see a clock edge while reset is low. A reset held from time zero
  // has no falling edge, and a two-state simulator then leaves them unreset.
  logic fft_test_enable;

  assign fft_test_enable = scan_en | ~rst_n;

  umbriel_fft u_fft (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (fft_test_enable),
    .frm_valid    (frm_valid),
    .frm_ready    (frm_ready),
    .frm_channel  (frm_channel),
    .frm_epoch    (frm_epoch),
    .frm_antenna  (frm_antenna),
    .frm_kind     (frm_kind),
    .frm_symbol   (frm_symbol),
    .frm_re       (frm_re),
    .frm_im       (frm_im),
    .frm_last     (frm_last),
    .abort_valid  (abort_sync_valid),
    .abort_channel(abort_sync_channel),
    .abort_epoch  (abort_sync_epoch),
    .est_stall    (est_stall),
    .bin_valid    (bin_valid),
    .bin_channel  (bin_channel),
    .bin_epoch    (bin_epoch),
    .bin_antenna  (bin_antenna),
    .bin_kind     (bin_kind),
    .bin_symbol   (bin_symbol),
    .bin_index    (bin_index),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_last     (bin_last)
  );

  // ESTIMATOR AND COMBINER
  logic                     ifo_valid;
  logic [CH_BITS-1:0]       ifo_channel;
  logic signed [4:0]        ifo_tones;
  logic                     tcor_valid;
  logic [CH_BITS-1:0]       tcor_channel;
  logic signed [15:0]       tcor_drift;
  logic                     est_valid;
  logic                     est_ready;
  logic [63:0]              est_data;
  logic                     est_last;

  umbriel_estimator #(.CHANNELS(CHANNELS)) u_estimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_ifo_range  (cfg_ifo_range),
    .cfg_soft_scale (cfg_soft_scale),
    .bin_valid      (bin_valid),
    .bin_channel    (bin_channel),
    .bin_epoch      (bin_epoch),
    .bin_antenna    (bin_antenna),
    .bin_kind       (bin_kind),
    .bin_symbol     (bin_symbol),
    .bin_index      (bin_index),
    .bin_re         (bin_re),
    .bin_im         (bin_im),
    .bin_last       (bin_last),
    .est_stall      (est_stall),
    .abort_valid    (abort_est_valid),
    .abort_channel  (abort_est_channel),
    .abort_epoch    (abort_est_epoch),
    .pkt_end_valid  (pkt_end_valid),
    .pkt_end_channel(pkt_end_channel),
    .pkt_end_epoch  (pkt_end_epoch),
    .ifo_valid      (ifo_valid),
    .ifo_channel    (ifo_channel),
    .ifo_tones      (ifo_tones),
    .tcor_valid     (tcor_valid),
    .tcor_channel   (tcor_channel),
    .tcor_drift     (tcor_drift),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_last       (est_last)
  );

  // SYNCHRONIZER
  logic signed [7:0]  sync_ifo_tones;
  logic signed [11:0] sync_tcor_drift;

  // The estimator reports at most 5-bit offsets and drift steps within
  // -128 to 127, so both narrow without loss.
  assign sync_ifo_tones  = 8'(ifo_tones);
  assign sync_tcor_drift = tcor_drift[11:0];

  umbriel_synchronizer #(.CHANNELS(CHANNELS), .ENGINES(SYNC_ENGINES)) u_synchronizer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .window_advance      (cfg_window_advance),
    .stream_start_valid  (stream_start_valid),
    .stream_start_ready  (stream_start_ready),
    .stream_start_channel(stream_start_channel),
    .stream_start_epoch  (stream_start_epoch),
    .stream_start_instant(stream_start_instant),
    .stream_start_p_re   (stream_start_p_re),
    .stream_start_p_im   (stream_start_p_im),
    .stream_open         (stream_open),
    .abort_valid         (abort_sync_valid),
    .abort_channel       (abort_sync_channel),
    .abort_epoch         (abort_sync_epoch),
    .smp_valid           (smp_valid),
    .smp_ready           (smp_ready),
    .smp_channel         (smp_channel),
    .smp_epoch           (smp_epoch),
    .smp_instant         (smp_instant),
    .smp_data            (smp_data),
    .seek_valid          (seek_valid),
    .seek_channel        (seek_channel),
    .seek_epoch          (seek_epoch),
    .seek_instant        (seek_instant),
    .seek_count          (seek_count),
    .ifo_valid           (ifo_valid),
    .ifo_channel         (ifo_channel),
    .ifo_tones           (sync_ifo_tones),
    .tcor_valid          (tcor_valid),
    .tcor_channel        (tcor_channel),
    .tcor_drift          (sync_tcor_drift),
    .frm_valid           (frm_valid),
    .frm_ready           (frm_ready),
    .frm_channel         (frm_channel),
    .frm_epoch           (frm_epoch),
    .frm_antenna         (frm_antenna),
    .frm_kind            (frm_kind),
    .frm_symbol          (frm_symbol),
    .frm_re              (frm_re),
    .frm_im              (frm_im),
    .frm_last            (frm_last),
    .sym_issued_valid    (sym_issued_valid),
    .sym_issued_channel  (sym_issued_channel),
    .sym_issued_epoch    (sym_issued_epoch)
  );

  // FEC PORT
  umbriel_fec_port u_fec_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .beat_valid(est_valid),
    .beat_ready(est_ready),
    .beat_data (est_data),
    .beat_last (est_last),
    .fec_valid (fec_valid),
    .fec_ready (fec_ready),
    .fec_data  (fec_data),
    .fec_last  (fec_last)
  );


  // EVENT PORT
  umbriel_event_port #(.SOURCES(3)) u_event_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .request_valid({lane_event_valid, response_valid, restart_event_valid}),
    .request_ready({lane_event_ready, response_ready, restart_event_ready}),
    .request      ({lane_event, response, restart_event}),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .evt_last     (evt_last),
    .stream_held  (event_stream_held)
  );

`ifndef SYNTHESIS
  // CHECKS
  // The checks stop at the tiles' pins, so that they hold with a tile's
  // netlist in place. The tile checks its own part from its pins inward.

  // ABORT AT THE PINS
  // The lanes' copy leaves the restart controller's register straight for
  // every tile, with no register between.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({abort_sync_valid, abort_sync_channel, abort_sync_epoch}
              == {abort_lanes_valid, abort_lanes_channel, abort_lanes_epoch}
              && {abort_est_valid, abort_est_channel, abort_est_epoch}
              == {abort_lanes_valid, abort_lanes_channel, abort_lanes_epoch})
        else $error("abort copies of the regions differ");
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_abort_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ({g_lane[lane].u_tile.abort_valid, g_lane[lane].u_tile.abort_channel, g_lane[lane].u_tile.abort_epoch}
                == {u_restart_ctrl.abort_lanes_valid, u_restart_ctrl.abort_lanes_channel,
                    u_restart_ctrl.abort_lanes_epoch})
          else $error("lane %0d: abort at the tile's pins differs from the restart controller's register", lane);
      end
    end
  end

  // FLAG TO REPLAY LOAD
  // A flag offered on a tile's pins must have its channel's replay load on
  // the tile's seek pins within 7 cycles, which leaves 1 for the tile's own
  // part from the load to the ring's grant of the first replay read (8 in
  // all). Cycles in which the restart controller has no event-queue room do
  // not count.
  localparam int FIRST_READ_CYCLES = 8;
  localparam int TILE_REPLAY_CYCLES = 1;
  localparam int FLAG_TO_LOAD_CYCLES = FIRST_READ_CYCLES - TILE_REPLAY_CYCLES;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    logic       offer_open;
    logic [4:0] offer_count;
    logic [1:0] load_open;
    logic [4:0] load_count [2];
    logic       flag_take;
    logic       offer_counted;
    logic [1:0] seek_load;

    assign flag_take     = flag_valid[lane] && flag_ready[lane];
    assign offer_counted = u_restart_ctrl.queue_room_one || u_restart_ctrl.flush_now;
    assign seek_load     = g_lane[lane].u_tile.seek_load;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offer_open  <= 1'b0;
        offer_count <= '0;
        load_open   <= 2'b00;
        load_count  <= '{default: '0};
      end else begin
        if (flag_take) begin
          offer_open <= 1'b0;
        end else if (flag_valid[lane]) begin
          offer_open <= 1'b1;
          if (!offer_open) begin
            offer_count <= 5'(offer_counted);
          end else if (offer_counted && offer_count != 5'h1F) begin
            offer_count <= offer_count + 5'd1;
          end
        end

        // Only a live take loads a pointer. A dropped flag closes its count.
        for (int local_channel = 0; local_channel < 2; local_channel++) begin
          if (flag_take && flag_channel[lane][0] == 1'(local_channel)) begin
            load_open[local_channel]  <= u_restart_ctrl.take_live;
            load_count[local_channel] <= (offer_open ? offer_count : 5'd0) + 5'(offer_counted);
          end else if (load_open[local_channel]) begin
            if (seek_load[local_channel]) begin
              load_open[local_channel] <= 1'b0;
            end else if (load_count[local_channel] != 5'h1F) begin
              load_count[local_channel] <= load_count[local_channel] + 5'd1;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        for (int local_channel = 0; local_channel < 2; local_channel++) begin
          if (load_open[local_channel] && seek_load[local_channel]) begin
            assert (load_count[local_channel] <= 5'(FLAG_TO_LOAD_CYCLES))
              else $error("lane %0d: replay load of channel %0d at the tile's pins %0d cycles after its flag",
                          lane, 2*lane + local_channel, load_count[local_channel]);
          end
        end
      end
    end
  end
`endif

endmodule
