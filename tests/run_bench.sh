#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The design file gives the runs and the defines, so that one script serves
# the two-lane block (design.json) and the six-lane top.
DESIGN=${BENCH_DESIGN:-design.json}
BUILD=${BENCH_BUILD:-build/bench}
RTL_DIR=${BENCH_RTL_DIR:-rtl}
JOBS=${BENCH_JOBS:-3}
if ! read -r -a TESTS < <(python3 -c 'import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
print(" ".join(entry.split("=", 1)[1] for entry in bench["plusargs"]))' "$DESIGN"); then
  echo "$DESIGN gives no bench runs"
  exit 1
fi
read -r -a DEFINES < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join("-D" + define for define in design.get("defines") or []))' "$DESIGN")

# Runs beyond those that the sign-off command takes, which must pass too,
# and runs that fail on the current RTL. A miss is still run and stays
# listed until the RTL is fixed, and a pass among them fails this script so
# that the list is kept.
case "$DESIGN" in
  design.json)
    EXTRA=(ifo_range_full resets packet_pairs config_framing one_instant dropped_count second_match step_in_preamble
           low_level dip_phantom late_half)
    MISSES=()
    ;;
  designs/umbriel_pcr12.json)
    EXTRA=(ifo_range_full dropped_count)
    MISSES=()
    ;;
  *)
    EXTRA=()
    MISSES=()
    ;;
esac
if [ $# -gt 0 ]; then
  TESTS=("$@")
  EXTRA=()
  MISSES=()
fi

# SOURCES
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=()
for file in "$RTL_DIR"/*_pkg.sv; do
  [ -e "$file" ] && sources+=("$file")
done
for file in "$RTL_DIR"/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
for size in 512x64 512x32 256x64 64x64; do
  sources+=("$SRAM_MODELS/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
sources+=("$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/sim/kit_cells.sv)
sources+=(tb/umbriel_tb_pkg.sv tb/umbriel_tb_lane.sv tb/umbriel_tb_mac.sv tb/umbriel_tb_fec.sv
          tb/umbriel_tb_port_checks.sv tb/umbriel_pcr_tb.sv)

# BUILD
mkdir -p "$BUILD"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
     "${DEFINES[@]}" --top-module umbriel_pcr_tb -j "$JOBS" --Mdir "$BUILD" -o umbriel_pcr_tb "${sources[@]}" \
     >"$BUILD/build.log" 2>&1; then
  tail -n 30 "$BUILD/build.log"
  echo "build failed"
  exit 1
fi

# RUNS
passed=0
failed=0
fixed=0
total_start=$(date +%s.%N)
listed_seconds=0
for test in "${TESTS[@]}" "${EXTRA[@]}"; do
  start=$(date +%s.%N)
  "$BUILD/umbriel_pcr_tb" "+test=$test" "+period_ns=7.8125" >"$BUILD/$test.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  case " ${EXTRA[*]} " in
    *" $test "*) ;;
    *) listed_seconds=$(echo "$listed_seconds + $seconds" | bc) ;;
  esac
  last=$(grep -v '^- ' "$BUILD/$test.log" | tail -n 1)
  missed=0
  case " ${MISSES[*]} " in
    *" $test "*) missed=1 ;;
  esac
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$BUILD/$test.log"; then
    passed=$((passed + 1))
    if [ $missed -eq 1 ]; then
      fixed=$((fixed + 1))
      printf "PASS %-18s %6.2f s  listed as a miss; take it off the list\n" "$test" "$seconds"
    else
      printf "PASS %-18s %6.2f s\n" "$test" "$seconds"
    fi
  elif [ $missed -eq 1 ]; then
    printf "MISS %-18s %6.2f s  %s\n" "$test" "$seconds" "$last"
  else
    failed=$((failed + 1))
    printf "FAIL %-18s %6.2f s  %s\n" "$test" "$seconds" "$last"
  fi
  grep "^FIGURE" "$BUILD/$test.log" | sed 's/^/     /'
done
printf "listed runs %.2f s, total %.2f s\n" "$listed_seconds" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed, ${#MISSES[@]} listed as misses"
[ $failed -eq 0 ] && [ $fixed -eq 0 ]
