#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TILE_FAULTS_BUILD:-$root/build/tilemut/faults}
sram=${PDK_ROOT:?PDK_ROOT must point at the PDKs}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/umbriel_lane_tile.json"))["files"]))')
mkdir -p "$build"

# BROKEN TILES
# Each entry is name, file, sed expression, run and the message that must
# stop the run. The copies are built without the RTL's own checks, as the
# mutated tile is, so that the bench's check is the one that reports it.
faults=(
  "flag_pop|rtl/umbriel_lane_decision.sv|s/assign pop      = flag_valid \&\& flag_ready;/assign pop      = flag_valid;/|+case=tile_queue|flag changed or withdrawn before it was taken"
  "output_stage|rtl/umbriel_lane_tile.sv|s/assign out_open  = .*/assign out_open  = 1'b1;/|+fetch|sample changed or withdrawn before it was taken"
  "token_release|rtl/umbriel_lane_tile.sv|s/token         <= TOKEN_RELEASE;/token         <= TOKEN_IDLE;/|+fetch|burst request raised 1 cycles after it fell"
  "token_drain|rtl/umbriel_lane_tile.sv|s/token <= TOKEN_DRAIN;/token <= TOKEN_RELEASE; fetch_request <= 1'b0;/|+fetch|sample offered without the burst request"
  "scan_out|rtl/umbriel_lane_tile.sv|s/assign scan_out = '0;/assign scan_out = 2'b01;/|+case=tile_weak|scan output not low in functional mode"
  "drop_lane|rtl/umbriel_sample_fetch.sv|s/drop_channel <= channel_base\[1\];/drop_channel <= {~lane_id, 1'b1};/|+fetch|drop reported for channel 5 from lane 5"
  "ready_early|rtl/umbriel_sample_fetch.sv|s/queue_count\[local_channel\]\}\) - 12'sd1;/queue_count[local_channel]}) - 12'sd2;/|+fetch|started 1 instants before its last instant was written"
  "queue_clear|rtl/umbriel_sample_fetch.sv|s/\(state == FETCH_REQUEST \&\& pick_found \&\& run_grant$/(1'b0/|+fetch|outside any expected burst"
)

status=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file expression run message <<<"$fault"
  dir=$build/$name
  mkdir -p "$dir"
  sed -E "$expression" "$file" >"$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "FAIL $name: the copy is the same as $file"
    status=1
    continue
  fi
  sources=$(echo "$rtl" | sed "s|$file|$dir/$(basename "$file")|")
  if ! verilator --binary --timing -j 3 -DSYNTHESIS -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module umbriel_lane_tile_tb -Mdir "$dir/obj" -o bench \
      "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      $sources tb/tile/umbriel_lane_tile_tb.sv >"$dir/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir/build.log"
    status=1
    continue
  fi
  "$dir/obj/bench" $run +period_ns=7.8125 >"$dir/run.log" 2>&1
  if grep -q "BENCH FAIL.*$message" "$dir/run.log"; then
    echo "ok   $name: $(grep -m 1 -o "$message" "$dir/run.log")"
  else
    echo "FAIL $name: no '$message' in $dir/run.log"
    status=1
  fi
done

# BROKEN CASES
bench=$root/build/tilemut/bench/obj/bench
if [ ! -x "$bench" ]; then
  echo "FAIL cases: $bench missing (make tile-bench)"
  exit 1
fi
cases=$build/cases
rm -rf "$cases"
mkdir -p "$cases/strength" "$cases/line"
cp tests/cases/tile_weak/lines.hex "$cases/strength/"
python3 -c 'import sys
lines = open(sys.argv[1]).read().splitlines()
first = next(index for index, line in enumerate(lines) if not line.startswith("#"))
fields = lines[first].split()
fields[6] = "%04x" % (int(fields[6], 16) + 1)
lines[first] = " ".join(fields)
print("\n".join(lines))' tests/cases/tile_weak/flags.hex >"$cases/strength/flags.hex"
head -n 3 tests/cases/tile_weak/lines.hex | cut -d ' ' -f 1-6 >"$cases/line/lines.hex"
cp tests/cases/tile_weak/flags.hex "$cases/line/"
relative=$(realpath --relative-to="$root/tests/cases" "$cases")
for fault in "strength|$relative/strength|model's flag of instant" \
    "line|$relative/line|unreadable line 1" \
    "missing|tile_none|case files missing"; do
  IFS='|' read -r name folder message <<<"$fault"
  "$bench" +case="$folder" +period_ns=7.8125 >"$cases/$name.log" 2>&1
  if grep -q "BENCH FAIL.*$message" "$cases/$name.log"; then
    echo "ok   case $name: $message"
  else
    echo "FAIL case $name: no '$message' in $cases/$name.log"
    status=1
  fi
done
exit $status
