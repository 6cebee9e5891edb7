#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")"
build=${BUILD_DIR:-../../build/unit}/lane_status_tb
mkdir -p "$build"
./simulate.sh lane_status_tb \
  rtl/umbriel_pkg.sv \
  rtl/umbriel_event_pkg.sv \
  rtl/umbriel_clock_inv.sv \
  rtl/umbriel_sync_bit.sv \
  rtl/umbriel_async_fifo.sv \
  rtl/umbriel_capture.sv \
  rtl/umbriel_skid_buffer.sv \
  rtl/umbriel_cmd_parser.sv \
  rtl/umbriel_config_regs.sv \
  rtl/umbriel_event_port.sv \
  tests/unit/lane_status_tb.sv | tee "$build/run.log"
grep -q '^PASS lane_status_tb' "$build/run.log"
