#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/sample_fetch_tb

"$(dirname "$0")/simulate.sh" sample_fetch_tb \
  rtl/umbriel_pkg.sv \
  rtl/umbriel_sample_fetch.sv \
  rtl/umbriel_sample_merge.sv \
  tests/unit/sample_fetch_tb.sv || exit 1

# The address checks must reject a replay read and a timing burst one instant
# off, and the edge cases a timing burst that waits one instant longer
status=0
for wrong in "+replay_offset=1:after the replay load" "+timing_lead=455:handed over instants" \
             "+edge_shift=1:started 252 instants behind"; do
  option=${wrong%%:*}
  message=${wrong#*:}
  "$build/Vsample_fetch_tb" "$option" > "$build/wrong.log" 2>&1
  if [ $? -ne 0 ] && grep -q "^FAIL.*$message" "$build/wrong.log"; then
    echo "PASS check rejects $option"
  else
    echo "FAIL check accepted $option"
    status=1
  fi
done
exit $status
