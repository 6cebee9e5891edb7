#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")"
build=${BUILD_DIR:-../../build/unit}/restart_ctrl_tb
mkdir -p "$build"
./simulate.sh restart_ctrl_tb \
  rtl/umbriel_pkg.sv \
  rtl/umbriel_event_pkg.sv \
  rtl/umbriel_restart_ctrl.sv \
  tests/unit/restart_ctrl_tb.sv | tee "$build/run.log"
grep -q '^PASS restart_ctrl_tb' "$build/run.log"
