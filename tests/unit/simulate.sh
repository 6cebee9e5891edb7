#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=$1
shift
build=${BUILD_DIR:-$root/build/unit}/$top
cells=${PDK_ROOT:?PDK_ROOT must point at the PDKs}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}

sources=()
for file in "$@"; do
  sources+=("$root/$file")
done

mkdir -p "$build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$top" -Mdir "$build" \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
    "${sources[@]}" >"$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  exit 1
fi
"$build/V$top" +verilator+seed+"$seed"
