#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
missed=()

# Run one step, keep its log, and count its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "ci: $name FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log"
  fi
}

# Reference model
step model python3 model/test_model.py

# Sources, bench, mutants and coverage at every level
for level in pso_top pso_slice pso_stress; do
  step "function_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage -j 8 --out "build/signoff/ci_function_$level"
done

# Flow through global placement of the slice, with its own checks
step flow_pso_slice make ci-flow
step floorplan_pso_slice make check-floorplan LEVEL=pso_slice
step floorplan_check_rejects make check-floorplan-bad

# Constraints and taps before routing at every level
# The slice is judged on its placed database, the others on their netlists
step early_pso_slice make early LEVEL=pso_slice
for level in pso_stress pso_top; do
  step "synth_$level" make synth LEVEL=$level
  step "early_$level" make early LEVEL=$level EARLY_INPUT=build/$level/synth.v
done

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] || echo "ci: failed steps: ${missed[*]}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
