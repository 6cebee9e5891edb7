#!/bin/bash
exec "$(dirname "$0")/simulate.sh" cmd_parser_tb \
  rtl/umbriel_pkg.sv \
  rtl/umbriel_event_pkg.sv \
  rtl/umbriel_skid_buffer.sv \
  rtl/umbriel_cmd_parser.sv \
  rtl/umbriel_config_regs.sv \
  rtl/umbriel_event_port.sv \
  tests/unit/cmd_parser_tb.sv
