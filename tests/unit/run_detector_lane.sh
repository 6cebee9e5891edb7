#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/detector_lane}
jobs=${JOBS:-2}
mkdir -p "$build"

filelist="$build/detector_lane.f"
cat > "$filelist" <<LIST
+incdir+$root/rtl
$root/rtl/umbriel_pkg.sv
$root/rtl/umbriel_tones_pkg.sv
$root/rtl/umbriel_lane_pkg.sv
$root/rtl/umbriel_lane_multiplier.sv
$root/rtl/umbriel_lane_complex_multiplier.sv
$root/rtl/umbriel_lane_log2.sv
$root/rtl/umbriel_lane_reader.sv
$root/rtl/umbriel_lane_filter.sv
$root/rtl/umbriel_lane_metrics.sv
$root/rtl/umbriel_lane_decision.sv
$root/rtl/umbriel_detector_lane.sv
$root/tests/unit/detector_lane_tb.sv
LIST

# FILE LIST ONLY
if [ "${1:-}" = "--filelist" ]; then
  echo "$filelist"
  exit 0
fi

for name in single capture large_offset reset_old_ring refill_after_d refill_mid_stf hold_capture_idle \
    hold_capture_open hold_gain_step stronger_under_stf gain_split step_at_capture hold_tone refill_soon \
    lane_stop step_refill refill_low_snr refill_edge start_fraction hold_limit_stf refill_one_antenna \
    margin_one_antenna tone_margin step_in_preamble refill_fraction refill_dip abort_in_stf disabled_channel \
    second_match refill_dip_echo refill_two_tap refill_after_tail under_stf_fraction \
    refill_dip_rise refill_in_tail refill_dip_level refill_tail_close refill_tail_near; do
  for kind in in metrics flags; do
    if [ ! -s "$root/tests/cases/detector/$name.$kind.hex" ]; then
      echo "missing vectors: tests/cases/detector/$name.$kind.hex (run model/gen_detector_cases.py)" >&2
      exit 1
    fi
  done
done

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
  --top-module detector_lane_tb -Mdir "$build/obj" -f "$filelist" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

cd "$root"
"$build/obj/Vdetector_lane_tb" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q "detector lane: all cases passed" "$build/run.log"
