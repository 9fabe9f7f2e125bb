#!/bin/bash
# runs each CI step, goes on after a failure, and ends with one line of counts
cd "$(dirname "$0")/.." || exit 2

steps=(
  "lock"
  "function-chip"
  "function-frontend"
  "eco-function"
  "metal-function"
  "unit"
  "unit-sim"
  "synth-frontend"
  "synth-chip"
  "place"
  "flow-check"
  "test-check-floorplan"
  "equiv-frontend"
  "equiv-chip"
  "early-frontend"
  "early-chip"
  "test-eco-nets"
  "test-metal-route"
  "test-metal-plan"
  "metal-workload-compare"
  "test-metal-workload-compare"
  "test-metal-changes"
  "test-mask-compare"
  "test-spare-list"
  "test-base-compare"
  "test-power-breakdown"
  "test-wide-metal-spacing"
)

passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    failures+=("$step")
    result=FAIL
  fi
  tail -n 25 "build/ci/$step.log"
  echo "--- $step: $result in $(( $(date +%s) - start )) s"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
