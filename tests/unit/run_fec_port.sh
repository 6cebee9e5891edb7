#!/bin/bash
exec "$(dirname "$0")/simulate.sh" fec_port_tb \
  rtl/umbriel_pkg.sv \
  rtl/umbriel_skid_buffer.sv \
  rtl/umbriel_fec_port.sv \
  tests/unit/fec_port_tb.sv
