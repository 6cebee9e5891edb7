#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/ring_tb
models=${PDK_ROOT:?PDK_ROOT must point at the PDKs}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-1}

mkdir -p "$build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ring_tb -Mdir "$build" \
    "$root/rtl/umbriel_sram.sv" "$root/rtl/umbriel_ring.sv" \
    "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/unit/ring_tb.sv" >"$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  exit 1
fi
"$build/Vring_tb" +verilator+seed+"$seed" | tee "$build/run.log"
grep -q '^PASS ring_tb' "$build/run.log"
