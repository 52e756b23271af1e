#!/usr/bin/env bash
# Proof of the sequencer's claim guard
set -euo pipefail

cd "$(dirname "$0")/../.."

# Close with one result line, whatever ends the run
trap 'status=$?; if [ $status -eq 0 ]; then echo "formal: PASS"; else echo "formal: FAIL"; fi' EXIT

build=${FORMAL_BUILD:-build/tests/formal}
rtl=$(realpath "${RTL_DIR:-rtl}")
here=$(realpath tests/formal)

for tool in sby yosys yices-smt2; do
  command -v "$tool" > /dev/null || {
    echo "formal: $tool not found" >&2
    exit 1
  }
done

# Point the job at the RTL and the harness
mkdir -p "$build"
build=$(realpath "$build")
sed -e "s#^RTL/#$rtl/#" -e "s#^claim_guard.sv#$here/claim_guard.sv#" tests/formal/claim_guard.sby > "$build/claim_guard.sby"

# Run one task and return its status word
run_task() {
  local task=$1
  echo "formal: running $task" >&2
  sby -f -d "$build/$task" "$build/claim_guard.sby" "$task" > "$build/$task.log" 2>&1 || true
  if [ -f "$build/$task/status" ]; then
    awk '{ print $1; exit }' "$build/$task/status"
  else
    echo ERROR
  fi
}

failures=0

# Prove the guard redundant with the camera fronts in place
status=$(run_task prove)
echo "formal: prove $status"
grep -h "summary:" "$build/prove.log" | tail -3
[ "$status" = PASS ] || failures=$((failures + 1))

# Check that the same property is lost with free landings, so the proof is not empty
status=$(run_task free_landings)
echo "formal: free_landings $status (must not pass)"
grep -h "failed assertion\|summary: engine" "$build/free_landings.log" | tail -3
[ "$status" != PASS ] && [ "$status" != ERROR ] || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "0 passed, $failures failed"
  exit 1
fi
echo "2 passed, 0 failed"
