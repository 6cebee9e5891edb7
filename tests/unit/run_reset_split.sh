#!/bin/bash
exec "$(dirname "$0")/simulate.sh" reset_split_tb \
  rtl/umbriel_clock_inv.sv \
  rtl/umbriel_sync_bit.sv \
  rtl/umbriel_async_fifo.sv \
  rtl/umbriel_capture.sv \
  tests/unit/reset_split_tb.sv
