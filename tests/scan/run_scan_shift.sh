#!/bin/bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
trace_only=0
if [ "${1:-}" = "--trace-only" ]; then
  trace_only=1
  shift
fi
if [ $# -ne 2 ] || [ ! -s "$2" ]; then
  echo "SCAN SHIFT FAIL: give a build folder and a netlist (got '$*')"
  exit 1
fi
build=$1
netlist=$2
python=${PYTHON:-python3}
threads=${SCAN_THREADS:-3}
seeds=${SCAN_SEEDS:-1 2}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell_lib=$(echo $SLOW_LIB_FILES | tr ' ' '\n' | grep -m1 sg13g2_stdcell)
mkdir -p "$build"

# CELL MODELS
# The Liberty reader skips the clock gate, whose function is a state table.
# The lockup latch takes the model beside it, so that both cells of the scan
# clocking are modeled in one file.
if [ -z "$stdcell_lib" ] || ! yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; delete sg13g2_dllrq_1; \
     write_verilog -noattr $build/lib_cells.v" > "$build/cells.log" 2>&1; then
  tail -5 "$build/cells.log"
  echo "SCAN SHIFT FAIL: no cell models from '$stdcell_lib'"
  exit 1
fi
sram_files=()
for size in 512x64 512x32 256x64 64x64; do
  sram_files+=("$sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
sram_files+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models=("$build/lib_cells.v" "$here/scan_cells.v" "${sram_files[@]}")

# TRACE
status=0
rm -f "$build/chains.args" "$build/chains.members"
start=$(date +%s)
"$python" "$here/trace_chains.py" "$netlist" --liberty "$stdcell_lib" --cells "${models[@]}" \
  --args "$build/chains.args" --members "$build/chains.members" --non-scan ${SCAN_NON_SCAN:-} | tee "$build/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
if [ $trace_only -eq 1 ]; then
  exit $status
fi

# BUILD
# At 143,000 cells Verilator's DFG pass took 43 s of a 165 s build, and
# optimized C++ took 35 s to compile against 15 s. Both are off, because the
# run takes about a second either way.
rm -rf "$build/obj"
if ! verilator --binary --timing -O1 -fno-dfg --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
     --x-initial unique --x-assign unique -j "$threads" --top-module scan_shift_tb --Mdir "$build/obj" \
     -o scan_shift_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "${models[@]}" "$netlist" "$here/scan_shift_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "SCAN SHIFT FAIL: the testbench did not build"
  exit 1
fi
echo "trace and build $(( $(date +%s) - start )) s"

# RUNS
# Verilator has two states, so unknown start values are drawn at random.
# Each seed gives other values, and a chain bit that depends on one of them
# differs from the pattern.
runs=0
for seed in $seeds; do
  runs=$((runs + 1))
  log="$build/run_seed$seed.log"
  "$build/obj/scan_shift_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" $(cat "$build/chains.args") \
    > "$log" 2>&1
  run_status=$?
  grep '^chain ' "$log" | sed "s/^/seed $seed /"
  if [ $run_status -ne 0 ] || [ "$(grep -c '^SCAN SHIFT PASS' "$log")" -ne 1 ]; then
    status=1
  fi
done
echo "total $(( $(date +%s) - start )) s"
[ $runs -gt 0 ] || { echo "no seeds given"; status=1; }

if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
