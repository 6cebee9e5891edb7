#!/bin/bash
# Runs every check of a landing in turn and prints one verdict line per step.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

# A step of the project's own may stand open under a key of signoff/pending
# (a key without a colon). It still runs; its failure is then reported as
# open, and a listed step that passes fails, because its row must go.
listed() {
  grep -v '^#' signoff/pending 2>/dev/null | awk '{print $1}' | grep -qx "$1"
}

step() {
  local name="$1"
  local key="$2"
  shift 2
  local started=$SECONDS
  local status=0
  "$@" >"build/ci/$name.log" 2>&1 || status=$?
  local took=$((SECONDS - started))
  if [ -n "$key" ] && listed "$key"; then
    if [ "$status" -eq 0 ]; then
      failed=$((failed + 1))
      echo "FAIL $name ($took s): passes but stands in signoff/pending as $key; remove the row"
    else
      passed=$((passed + 1))
      echo "OPEN $name ($took s): fails as listed in signoff/pending under $key"
      tail -n 3 "build/ci/$name.log" | sed 's/^/    /'
    fi
  elif [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($took s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($took s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# FUNCTION
# The two-lane block keeps its bench and its size; its released layout is
# built from the 1.1 release commit. The six-lane top and the tile are
# judged on the twelve-channel bench.
step function-two-lane "" make function-two-lane
step function-twelve "" make function-twelve
step function-tile "" make function-tile
step tile-bench "" make tile-bench
step unit-tests "" make unit
step lanes "" make lanes-check
step four-state "" make xcheck
step four-state-bad "" make xcheck-bad
step four-state-six-lanes "" make xcheck12
step four-state-six-lanes-bad "" make xcheck12-bad
step cells-two-lane cells_two_lane make check-two-lane-cells
step cells-two-lane-bad "" make check-two-lane-cells-bad

# LANE TILE, SYNTHESIS TO GDS
step tile-flow "" make tile-final
step tile-size "" make size-tile
step tile-floorplan-check "" make tile-floorplan-check
step tile-floorplan-check-bad "" make tile-floorplan-check-bad
step tile-utilization "" make tile-utilization
step tile-utilization-bad "" make tile-utilization-bad
step tile-signoff-early "" make tile-signoff-early
step tile-routed-design "" make tile-routed-check
step tile-views "" make tile-views
step tile-equivalence "" make tile-equivalence
step tile-equivalence-fault "" make tile-equivalence-fault

# SIX-LANE TOP, SYNTHESIS TO PLACEMENT
step top-flow "" make top-place
step top-size "" make size-twelve
step top-floorplan-check "" make top-check-floorplan
step top-floorplan-check-bad "" make top-check-floorplan-bad
step top-utilization "" make top-utilization
step top-utilization-bad "" make top-utilization-bad
step top-placed-timing "" make top-placed-timing
step top-flat-timing "" make top-flat-timing
step top-flat-timing-bad "" make top-flat-timing-bad
step top-signoff-early "" make top-signoff-early

# SIX-LANE TOP, ROUTE TO GDS
step top-route-flow "" make top-final
step top-routed-design "" make top-routed-check
step top-clock-tree-routed clock_tree_route_pcr12 make top-clock-tree TOP_CLOCK_TREE_STAGE=route
step top-clock-tree-routed-bad "" make top-clock-tree-bad TOP_CLOCK_TREE_STAGE=route
step top-utilization-routed utilization_final_pcr12 make top-utilization
step top-flat-timing-routed flat_timing_routed_pcr12 make top-flat-timing-routed
step top-flat-timing-routed-bad "" make top-flat-timing-routed-bad
step top-lane-report lane_report_pcr12 make top-lane-report
step top-lane-report-bad "" make top-lane-report-bad
step top-scan-shift "" make top-scan-shift
step top-scan-shift-bad "" make top-scan-shift-bad
step top-equivalence "" make top-equivalence
step top-equivalence-fault "" make top-equivalence-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
