#!/bin/bash
exec "$(dirname "$0")/simulate.sh" skid_buffer_tb \
  rtl/umbriel_skid_buffer.sv \
  tests/unit/skid_buffer_tb.sv
