#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/synchronizer}
CASES=$ROOT/tests/cases/sync
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
[ -f "$CASES/streams_streams.txt" ] || { echo "FAIL: no cases in $CASES"; exit 1; }

# build FOLDER ENGINES
build() {
  mkdir -p "$BUILD/$1"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 2 \
    --timescale 1ns/1ps --top synchronizer_tb -GENGINES=$2 -Mdir "$BUILD/$1" -o synchronizer_tb \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$ROOT/tests/sim/kit_cells.sv" \
    "$ROOT/rtl/umbriel_pkg.sv" "$ROOT/rtl/umbriel_sync_tables_pkg.sv" \
    "$ROOT/rtl/umbriel_sram.sv" "$ROOT/rtl/umbriel_clock_gate.sv" "$ROOT/rtl/umbriel_skid_buffer.sv" \
    "$ROOT/rtl/umbriel_fft_multiplier.sv" "$ROOT/rtl/umbriel_sync_rotator.sv" \
    "$ROOT/rtl/umbriel_sync_cordic.sv" "$ROOT/rtl/umbriel_sync_timing.sv" "$ROOT/rtl/umbriel_sync_timing_engine.sv" \
    "$ROOT/rtl/umbriel_synchronizer.sv" \
    "$ROOT/tests/unit/synchronizer_tb.sv" > "$BUILD/$1/build.log" 2>&1 \
    || { tail -20 "$BUILD/$1/build.log"; echo "FAIL: build"; exit 1; }
}

# Engine 0 with the timing engine, and engine 0 alone
build obj 2
build obj_one 1

passed=0
failed=0

run() {
  name=$1
  shift
  "$BUILD/${bench:-obj}/synchronizer_tb" "$@" > "$BUILD/$name.log" 2>&1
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

# Each case with an eager fetch and FFT, then with sample gaps and frame stalls
for case in streams abort gain_step timing no_boundary low_level; do
  run "$case" +cases="$CASES" +case="$case"
  run "${case}_gap30_hold40" +cases="$CASES" +case="$case" +gap=30 +hold=40 +seed=5
  run "${case}_gap60_hold70" +cases="$CASES" +case="$case" +gap=60 +hold=70 +seed=8
done

# Engine 0 takes every burst when it is the only one
for case in streams abort gain_step timing no_boundary low_level; do
  bench=obj_one run "${case}_one_engine" +cases="$CASES" +case="$case" +gap=30 +hold=40 +seed=11
done

# The checker must reject a wrong frame beat: one expected value is changed
mkdir -p "$BUILD/bad"
for file in "$CASES"/streams_*; do
  cp "$file" "$BUILD/bad/"
done
awk 'NR == 1000 { $0 = substr($0, 1, 15) (substr($0, 16, 1) == "0" ? "1" : "0") } { print }' \
  "$CASES/streams_frames.hex" > "$BUILD/bad/streams_frames.hex"
"$BUILD/obj/synchronizer_tb" +cases="$BUILD/bad" +case=streams > "$BUILD/bad.log" 2>&1
if [ $? -ne 0 ] && grep -q 'slot 0 beat 998' "$BUILD/bad.log"; then
  passed=$((passed + 1))
  echo "PASS checker rejects a changed beat"
else
  failed=$((failed + 1))
  echo "FAIL checker accepted a changed beat"
fi

# The placement check must reject a timing burst one instant off
"$BUILD/obj/synchronizer_tb" +cases="$CASES" +case=streams +timing_lead=455 > "$BUILD/bad_lead.log" 2>&1
if [ $? -ne 0 ] && grep -q 'timing burst at instant' "$BUILD/bad_lead.log"; then
  passed=$((passed + 1))
  echo "PASS checker rejects a timing burst one instant off"
else
  failed=$((failed + 1))
  echo "FAIL checker accepted a timing burst one instant off"
fi

# The timing check must reject a changed first LTF window
awk '$1 == "timing" && $2 == 1 { $5 = ($5 + 1) % 256 } { print }' "$CASES/streams_streams.txt" > "$BUILD/bad/streams_streams.txt"
cp "$CASES/streams_frames.hex" "$BUILD/bad/streams_frames.hex"
"$BUILD/obj/synchronizer_tb" +cases="$BUILD/bad" +case=streams > "$BUILD/bad_timing.log" 2>&1
if [ $? -ne 0 ] && grep -q 'slot 1 timing result' "$BUILD/bad_timing.log"; then
  passed=$((passed + 1))
  echo "PASS checker rejects a timing result one instant off"
else
  failed=$((failed + 1))
  echo "FAIL checker accepted a timing result one instant off"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
