#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/estimator}
CASES=$ROOT/tests/cases/estimator
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
READY=${READY:-70}

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
[ -d "$CASES" ] || { echo "FAIL: no cases in $CASES"; exit 1; }

mkdir -p "$BUILD"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --top estimator_tb \
  -DFUNCTIONAL -Mdir "$BUILD/obj" -o estimator_tb \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$ROOT/rtl/umbriel_pkg.sv" "$ROOT/rtl/umbriel_tones_pkg.sv" "$ROOT/rtl/umbriel_est_tables_pkg.sv" \
  "$ROOT/rtl/umbriel_sram.sv" "$ROOT/rtl/umbriel_est_mult.sv" "$ROOT/rtl/umbriel_est_cordic.sv" \
  "$ROOT/rtl/umbriel_est_serial_mult.sv" "$ROOT/rtl/umbriel_est_front.sv" "$ROOT/rtl/umbriel_est_ifo.sv" \
  "$ROOT/rtl/umbriel_est_weights.sv" "$ROOT/rtl/umbriel_est_output.sv" "$ROOT/rtl/umbriel_estimator.sv" \
  "$ROOT/tests/unit/estimator_tb.sv" > "$BUILD/build.log" 2>&1 \
  || { tail -20 "$BUILD/build.log"; echo "FAIL: build"; exit 1; }

# Every case runs at the default ready rate, and the traffic case once more
# with the FEC port ready 2% of the time, which holds the input through
# est_stall.
passed=0
failed=0
for run in "$CASES"/*/ "$CASES/traffic/@2"; do
  case=${run%@*}
  ready=$READY
  name=$(basename "$case")
  if [ "$run" != "$case" ]; then
    ready=${run#*@}
    name=${name}_ready$ready
  fi
  "$BUILD/obj/estimator_tb" +case="$case" +ready="$ready" > "$BUILD/$name.log" 2>&1
  if [ $? -eq 0 ] && grep -q '^PASS$' "$BUILD/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -m 5 -i "error\|fatal" "$BUILD/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
