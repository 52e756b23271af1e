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

# Start the grade's landing checks beside the steps that need few cores
mkdir -p build
grade_log=build/ci_grade.log
make GRADE=1150 ci-grade > "$grade_log" 2>&1 &
grade_job=$!
echo "=== grade: make ci-grade started, log in $grade_log"

# Wait for the grade's checks and show how they ended
grade() {
  local status=0
  wait "$grade_job" || status=$?
  grep -E '^(Running layout step|SIGNOFF|PASS |FAIL )' "$grade_log"
  tail -25 "$grade_log"
  return $status
}

step model bash tests/model/run.sh
for unit in cam_front cam_gather merge history ctrl; do
  step "unit $unit" bash tests/unit/run_$unit.sh
done
step latency bash tests/latency/run.sh
step "claim guard proof" bash tests/formal/run.sh
step function signoff run signoff/vse.toml --only ${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} --out build/signoff/function
step "grade flow" grade
step flow make ci

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
