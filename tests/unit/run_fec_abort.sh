#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/fec_abort_tb
rtl=${RTL_DIR:-$root/rtl}
cases=$root/tests/cases/estimator
sram=${PDK_ROOT:?PDK_ROOT must point at the PDKs}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module fec_abort_tb -Mdir "$build" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$rtl/umbriel_pkg.sv" "$rtl/umbriel_tones_pkg.sv" "$rtl/umbriel_est_tables_pkg.sv" \
    "$rtl/umbriel_sram.sv" "$rtl/umbriel_est_mult.sv" "$rtl/umbriel_est_cordic.sv" \
    "$rtl/umbriel_est_serial_mult.sv" "$rtl/umbriel_est_front.sv" "$rtl/umbriel_est_ifo.sv" \
    "$rtl/umbriel_est_weights.sv" "$rtl/umbriel_est_output.sv" "$rtl/umbriel_estimator.sv" \
    "$rtl/umbriel_skid_buffer.sv" "$rtl/umbriel_fec_port.sv" \
    "$root/tests/unit/fec_abort_tb.sv" >"$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "FAIL fec_abort_tb: build"
  exit 1
fi

# The abort at beat 10 under 30% ready is the directed case. Beats 1 and 24
# and a ready rate of 5% are the edges of the same rule.
status=0
for run in 10:30 1:30 24:30 10:5; do
  beat=${run%:*}
  ready=${run#*:}
  log="$build/beat${beat}_ready${ready}.log"
  "$build/Vfec_abort_tb" +case="$cases/scale" +beat="$beat" +ready="$ready" >"$log" 2>&1
  if grep -q '^PASS fec_abort_tb' "$log" && ! grep -q -e '%Error' -e 'Assertion failed' "$log"; then
    echo "PASS fec_abort beat $beat ready $ready%"
  else
    echo "FAIL fec_abort beat $beat ready $ready%"
    grep -e '^FAIL' -e '%Error' -e 'Assertion' "$log" | head -5
    status=1
  fi
done
exit $status
