#!/bin/bash
exec "$(dirname "$0")/simulate.sh" event_port_tb \
  rtl/umbriel_event_pkg.sv \
  rtl/umbriel_skid_buffer.sv \
  rtl/umbriel_event_port.sv \
  tests/unit/event_port_tb.sv
