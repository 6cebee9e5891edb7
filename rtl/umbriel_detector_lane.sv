// Preamble detector for the two channels of one sample ring.
module umbriel_detector_lane
  import umbriel_pkg::*;
  import umbriel_lane_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2:0]               lane_id,

  // ROUND ASSEMBLER
  input  logic                     instant_tick,
  input  logic [7:0]               instant_now,
  input  logic [5:0]               ring_fill,

  // CONFIGURATION
  input  logic [15:0]              cfg_detect_threshold,  // [7:0] autocorrelation, [15:8] filter
  input  logic [11:0]              cfg_capture_margin,

  // RING
  output logic                     det_req,
  output logic [8:0]               det_addr,
  input  logic                     det_gnt,
  input  logic                     det_rvalid,
  input  logic [63:0]              det_rdata,

  // RESTART CONTROLLER
  input  logic [1:0]               chan_open,
  input  logic                     abort_valid,
  input  logic [CH_BITS-1:0]       abort_channel,
  input  logic [EPOCH_BITS-1:0]    abort_epoch,

  output logic                     flag_valid,
  input  logic                     flag_ready,
  output logic [CH_BITS-1:0]       flag_channel,
  output logic                     flag_capture,
  output logic [7:0]               flag_start,
  output logic [15:0]              flag_p_re,
  output logic [15:0]              flag_p_im,
  output logic [STRENGTH_BITS-1:0] flag_strength
);

  // READER
  logic        instant_start;
  logic        instant_clear;
  logic        instant_done;
  logic [7:0]  instant;
  logic [5:0]  fill;
  logic [7:0]  threshold_autocorr;
  logic [10:0] threshold_filter;
  logic [11:0] margin;
  logic        early_valid;
  logic [5:0]  early_slot;
  logic        ret_valid;
  logic        ret_channel;
  logic [5:0]  ret_slot;
  logic [63:0] ret_word;
  logic [63:0] word_new;
  logic [63:0] word_old;
  logic [63:0] word_mid;

  umbriel_lane_reader u_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .instant_tick        (instant_tick),
    .instant_now         (instant_now),
    .ring_fill           (ring_fill),
    .cfg_detect_threshold(cfg_detect_threshold),
    .cfg_capture_margin  (cfg_capture_margin),
    .instant_done        (instant_done),
    .det_req             (det_req),
    .det_addr            (det_addr),
    .det_gnt             (det_gnt),
    .det_rvalid          (det_rvalid),
    .det_rdata           (det_rdata),
    .instant_start       (instant_start),
    .instant_clear       (instant_clear),
    .instant             (instant),
    .fill                (fill),
    .threshold_autocorr  (threshold_autocorr),
    .threshold_filter    (threshold_filter),
    .margin              (margin),
    .early_valid         (early_valid),
    .early_slot          (early_slot),
    .ret_valid           (ret_valid),
    .ret_channel         (ret_channel),
    .ret_slot            (ret_slot),
    .ret_word            (ret_word),
    .word_new            (word_new),
    .word_old            (word_old),
    .word_mid            (word_mid)
  );

  // MATCHED FILTER
  logic                           segment_valid;
  logic                           segment_channel;
  logic [1:0]                     segment_index;
  logic signed [SEGMENT_BITS-1:0] segment_re [2];
  logic signed [SEGMENT_BITS-1:0] segment_im [2];

  umbriel_lane_filter u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .early_valid    (early_valid),
    .early_slot     (early_slot),
    .ret_channel    (ret_channel),
    .ret_word       (ret_word),
    .segment_valid  (segment_valid),
    .segment_channel(segment_channel),
    .segment_index  (segment_index),
    .segment_re     (segment_re),
    .segment_im     (segment_im)
  );

  // METRICS
  logic                     judge_valid;
  logic                     judge_channel;
  logic                     judge_judged;
  logic                     judge_qualified;
  logic                     judge_periodic;
  logic                     judge_strong;
  logic                     judge_quiet;
  logic                     judge_stepped;
  logic                     judge_steady;
  logic                     judge_paired;
  logic [7:0]               judge_start;
  logic [STRENGTH_BITS-1:0] judge_strength;
  logic [STRENGTH_BITS-1:0] judge_strength_high;
  logic [STRENGTH_BITS-1:0] judge_strength_window;
  logic [15:0]              judge_p_re;
  logic [15:0]              judge_p_im;

  umbriel_lane_metrics u_metrics (
    .clk               (clk),
    .rst_n             (rst_n),
    .instant_start     (instant_start),
    .instant_clear     (instant_clear),
    .instant           (instant),
    .fill              (fill),
    .threshold_autocorr(threshold_autocorr),
    .threshold_filter  (threshold_filter),
    .ret_valid         (ret_valid),
    .ret_channel       (ret_channel),
    .ret_slot          (ret_slot),
    .word_new          (word_new),
    .word_old          (word_old),
    .word_mid          (word_mid),
    .segment_valid     (segment_valid),
    .segment_channel   (segment_channel),
    .segment_index     (segment_index),
    .segment_re        (segment_re),
    .segment_im        (segment_im),
    .judge_valid       (judge_valid),
    .judge_channel     (judge_channel),
    .judge_judged      (judge_judged),
    .judge_qualified   (judge_qualified),
    .judge_periodic    (judge_periodic),
    .judge_strong      (judge_strong),
    .judge_quiet       (judge_quiet),
    .judge_stepped     (judge_stepped),
    .judge_steady      (judge_steady),
    .judge_paired      (judge_paired),
    .judge_start       (judge_start),
    .judge_strength    (judge_strength),
    .judge_strength_high(judge_strength_high),
    .judge_strength_window(judge_strength_window),
    .judge_p_re        (judge_p_re),
    .judge_p_im        (judge_p_im)
  );

  // DECISION
  umbriel_lane_decision u_decision (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_id        (lane_id),
    .judge_valid    (judge_valid),
    .judge_channel  (judge_channel),
    .judge_judged   (judge_judged),
    .judge_qualified(judge_qualified),
    .judge_periodic (judge_periodic),
    .judge_strong   (judge_strong),
    .judge_quiet    (judge_quiet),
    .judge_stepped  (judge_stepped),
    .judge_steady   (judge_steady),
    .judge_paired   (judge_paired),
    .judge_start    (judge_start),
    .judge_strength (judge_strength),
    .judge_strength_high(judge_strength_high),
    .judge_strength_window(judge_strength_window),
    .judge_p_re     (judge_p_re),
    .judge_p_im     (judge_p_im),
    .margin         (margin),
    .chan_open      (chan_open),
    .abort_valid    (abort_valid),
    .abort_channel  (abort_channel),
    .abort_epoch    (abort_epoch),
    .instant_done   (instant_done),
    .flag_valid     (flag_valid),
    .flag_ready     (flag_ready),
    .flag_channel   (flag_channel),
    .flag_capture   (flag_capture),
    .flag_start     (flag_start),
    .flag_p_re      (flag_p_re),
    .flag_p_im      (flag_p_im),
    .flag_strength  (flag_strength)
  );

endmodule
