#!/usr/bin/env bash
# Landing checks
set -uo pipefail

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Start the grade's landing checks, and then the two-lane derivative's,
# beside the steps that need few cores
mkdir -p build
rm -f build/ci_grade.status build/ci_2lane.status
grade_log=build/ci_grade.log
derivative_log=build/ci_2lane.log
{ make GRADE=1150 ci-grade > "$grade_log" 2>&1; echo $? > build/ci_grade.status
  make GRADE=2lane ci-2lane > "$derivative_log" 2>&1; echo $? > build/ci_2lane.status; } &
background_job=$!
echo "=== grade and derivative: make ci-grade, then make ci-2lane, started, logs in $grade_log and $derivative_log"

# Wait for the background checks and show how one of them ended
background() {
  local log=$1 status_file=$2
  wait "$background_job" 2>/dev/null
  grep -E '^(Running layout step|SIGNOFF|PASS |FAIL |bench|===)' "$log"
  tail -25 "$log"
  [ "$(cat "$status_file" 2>/dev/null)" = 0 ]
}

step model bash tests/model/run.sh
for unit in cam_front cam_gather merge history ctrl; do
  step "unit $unit" bash tests/unit/run_$unit.sh
done
step latency bash tests/latency/run.sh
step "claim guard proof" bash tests/formal/run.sh
step function signoff run signoff/vse.toml --only ${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} --out build/signoff/function
step flow make ci
step "grade flow" background "$grade_log" build/ci_grade.status
step "derivative flow" background "$derivative_log" build/ci_2lane.status
step "one-lane netlists" make netlist-digests

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
