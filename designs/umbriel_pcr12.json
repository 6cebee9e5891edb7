{
 "top": "umbriel_pcr",
 "files": [
  "rtl/umbriel_pkg.sv",
  "rtl/umbriel_event_pkg.sv",
  "rtl/umbriel_tones_pkg.sv",
  "rtl/umbriel_lane_pkg.sv",
  "rtl/umbriel_fft_twiddle_pkg.sv",
  "rtl/umbriel_sync_tables_pkg.sv",
  "rtl/umbriel_est_tables_pkg.sv",
  "rtl/umbriel_async_fifo.sv",
  "rtl/umbriel_capture.sv",
  "rtl/umbriel_clock_gate.sv",
  "rtl/umbriel_clock_inv.sv",
  "rtl/umbriel_clock_mux.sv",
  "rtl/umbriel_cmd_parser.sv",
  "rtl/umbriel_config_regs.sv",
  "rtl/umbriel_detector_lane.sv",
  "rtl/umbriel_est_cordic.sv",
  "rtl/umbriel_est_front.sv",
  "rtl/umbriel_est_ifo.sv",
  "rtl/umbriel_est_mult.sv",
  "rtl/umbriel_est_output.sv",
  "rtl/umbriel_est_serial_mult.sv",
  "rtl/umbriel_est_weights.sv",
  "rtl/umbriel_estimator.sv",
  "rtl/umbriel_event_port.sv",
  "rtl/umbriel_fec_port.sv",
  "rtl/umbriel_fft.sv",
  "rtl/umbriel_fft_butterfly.sv",
  "rtl/umbriel_fft_multiplier.sv",
  "rtl/umbriel_fft_pipeline.sv",
  "rtl/umbriel_fft_rotator.sv",
  "rtl/umbriel_lane_complex_multiplier.sv",
  "rtl/umbriel_lane_decision.sv",
  "rtl/umbriel_lane_filter.sv",
  "rtl/umbriel_lane_log2.sv",
  "rtl/umbriel_lane_metrics.sv",
  "rtl/umbriel_lane_multiplier.sv",
  "rtl/umbriel_lane_reader.sv",
  "rtl/umbriel_lane_tile.sv",
  "rtl/umbriel_pcr.sv",
  "rtl/umbriel_reset_sync.sv",
  "rtl/umbriel_restart_ctrl.sv",
  "rtl/umbriel_ring.sv",
  "rtl/umbriel_round_assembler.sv",
  "rtl/umbriel_sample_fetch.sv",
  "rtl/umbriel_sample_merge.sv",
  "rtl/umbriel_skid_buffer.sv",
  "rtl/umbriel_sram.sv",
  "rtl/umbriel_sync_bit.sv",
  "rtl/umbriel_sync_cordic.sv",
  "rtl/umbriel_sync_rotator.sv",
  "rtl/umbriel_sync_timing.sv",
  "rtl/umbriel_sync_timing_engine.sv",
  "rtl/umbriel_synchronizer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.8125,
   "target_ns": 7.8125
  },
  {
   "port": "fe0_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "fe1_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fe0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "fe1_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "umbriel_pcr_tb",
  "files": [
   "tb/umbriel_tb_pkg.sv",
   "tb/umbriel_tb_lane.sv",
   "tb/umbriel_tb_mac.sv",
   "tb/umbriel_tb_fec.sv",
   "tb/umbriel_tb_port_checks.sv",
   "tb/umbriel_pcr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/tb_12ch"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=packet_pairs",
   "+test=resets",
   "+test=fec_backpressure",
   "+test=fec_stall",
   "+test=config_framing",
   "+test=soft_exact",
   "+test=one_instant",
   "+test=capture_edge",
   "+test=clean_strong"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/signal.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "umbriel_lane_tile"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/pcr12_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "IEEE Std 802.15.4g-2012, clause 18.2 (MR-OFDM PHY)",
   "A Synchronization Method for Crystal-Less OFDM-Based Wireless Body Area Network Applications",
   "An OFDMA-Based Wireless Body Area Network using Frequency Pre-Calibration"
  ]
 },
 "defines": [
  "UMBRIEL_LANES=6"
 ]
}