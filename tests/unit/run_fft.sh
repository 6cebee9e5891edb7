#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/fft}
CASES=$ROOT/tests/cases/fft
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
[ -f "$CASES/stream_in.hex" ] || { echo "FAIL: no cases in $CASES"; exit 1; }

mkdir -p "$BUILD"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 2 \
  --timescale 1ns/1ps --top fft_tb -Mdir "$BUILD/obj" -o fft_tb \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$ROOT/tests/sim/kit_cells.sv" \
  "$ROOT/rtl/umbriel_pkg.sv" "$ROOT/rtl/umbriel_fft_twiddle_pkg.sv" \
  "$ROOT/rtl/umbriel_sram.sv" "$ROOT/rtl/umbriel_clock_gate.sv" \
  "$ROOT/rtl/umbriel_fft_multiplier.sv" "$ROOT/rtl/umbriel_fft_butterfly.sv" \
  "$ROOT/rtl/umbriel_fft_rotator.sv" "$ROOT/rtl/umbriel_fft_pipeline.sv" "$ROOT/rtl/umbriel_fft.sv" \
  "$ROOT/tests/unit/fft_tb.sv" > "$BUILD/build.log" 2>&1 \
  || { tail -20 "$BUILD/build.log"; echo "FAIL: build"; exit 1; }

passed=0
failed=0

run() {
  name=$1
  shift
  "$BUILD/obj/fft_tb" "$@" > "$BUILD/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "$BUILD/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -m 5 -i "error\|fatal" "$BUILD/$name.log"
  fi
}

# Each case at full rate, then with input gaps and estimator stalls
for case in stream abort low_level; do
  run "$case" +cases="$CASES" +case="$case"
  run "${case}_gap40_stall30" +cases="$CASES" +case="$case" +gap=40 +stall=30 +seed=3
  run "${case}_gap70_stall60" +cases="$CASES" +case="$case" +gap=70 +stall=60 +seed=9
done

# The checker must reject a wrong bin: one expected value is changed
mkdir -p "$BUILD/bad"
cp "$CASES/stream_in.hex" "$BUILD/bad/stream_in.hex"
awk 'NR == 300 { $0 = substr($0, 1, 15) (substr($0, 16, 1) == "0" ? "1" : "0") } { print }' \
  "$CASES/stream_out.hex" > "$BUILD/bad/stream_out.hex"
"$BUILD/obj/fft_tb" +cases="$BUILD/bad" +case=stream > "$BUILD/bad.log" 2>&1
if [ $? -ne 0 ] && grep -q 'bin 42 of frame 2' "$BUILD/bad.log"; then
  passed=$((passed + 1))
  echo "PASS checker rejects a changed bin"
else
  failed=$((failed + 1))
  echo "FAIL checker accepted a changed bin"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
