#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")"
build=${BUILD_DIR:-../../build/unit}/event_bound_tb
mkdir -p "$build"
./simulate.sh event_bound_tb \
  rtl/umbriel_pkg.sv \
  rtl/umbriel_event_pkg.sv \
  rtl/umbriel_skid_buffer.sv \
  rtl/umbriel_event_port.sv \
  rtl/umbriel_restart_ctrl.sv \
  tests/unit/event_bound_tb.sv | tee "$build/run.log"
grep -q '^PASS event_bound_tb' "$build/run.log"
