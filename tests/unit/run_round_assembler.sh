#!/bin/bash
exec "$(dirname "$0")/simulate.sh" round_assembler_tb \
  rtl/umbriel_pkg.sv \
  rtl/umbriel_event_pkg.sv \
  rtl/umbriel_round_assembler.sv \
  tests/unit/round_assembler_tb.sv
