#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/round_assembler_tb

"$(dirname "$0")/simulate.sh" round_assembler_tb \
  rtl/umbriel_pkg.sv \
  rtl/umbriel_event_pkg.sv \
  rtl/umbriel_round_assembler.sv \
  rtl/umbriel_skid_buffer.sv \
  rtl/umbriel_event_port.sv \
  tests/unit/round_assembler_tb.sv || exit 1

# The lost-round check must reject a wrong count of reports
"$build/Vround_assembler_tb" +lost_round_drops=2 > "$build/wrong.log" 2>&1
if [ $? -ne 0 ] && grep -q "^FAIL one lost round reported" "$build/wrong.log"; then
  echo "PASS lost-round check rejects a wrong count"
else
  echo "FAIL lost-round check accepted a wrong count"
  exit 1
fi
