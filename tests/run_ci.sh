#!/bin/bash
# Runs every check of a landing in turn and prints one verdict line per step.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# FUNCTION
step signoff-function make signoff-function
step unit-tests make unit

# FLOW
step flow make place
step signoff-early make signoff-early
step floorplan-check make check-floorplan
step placed-timing make check-placed-timing
step equivalence make eqcheck

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
