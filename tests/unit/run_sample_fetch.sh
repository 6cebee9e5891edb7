#!/bin/bash
exec "$(dirname "$0")/simulate.sh" sample_fetch_tb \
  rtl/umbriel_pkg.sv \
  rtl/umbriel_sample_fetch.sv \
  rtl/umbriel_sample_merge.sv \
  tests/unit/sample_fetch_tb.sv
