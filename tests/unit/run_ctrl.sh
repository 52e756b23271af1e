#!/usr/bin/env bash
# Sequencer and ring unit tests
set -euo pipefail

cd "$(dirname "$0")/../.."

# Close with one result line, whatever ends the run
trap 'status=$?; if [ $status -eq 0 ]; then echo "ctrl: PASS"; else echo "ctrl: FAIL"; fi' EXIT

build=${CTRL_BUILD:-build/tests/unit/ctrl}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"
rm -f "$build"/*.log

command -v verilator > /dev/null || {
  echo "ctrl: verilator not found" >&2
  exit 1
}

# Build one testbench and run it
run_bench() {
  local name=$1
  local top=$2
  shift 2
  local dir="$build/$name"

  echo "ctrl: building $name"
  if ! verilator --binary --timing --timescale 1ps/1ps -Wno-WIDTH -j 4 \
      --top-module "$top" -Mdir "$dir" "$@" > "$build/$name.build.log" 2>&1; then
    cat "$build/$name.build.log"
    echo "ctrl: $name build failed" >&2
    return 1
  fi

  echo "ctrl: running $name"
  if ! "$dir/V$top" | tee "$build/$name.log"; then
    echo "ctrl: $name failed" >&2
    return 1
  fi
  if ! grep -q "^[1-9][0-9]* passed, 0 failed$" "$build/$name.log"; then
    echo "ctrl: $name gave no clean result" >&2
    return 1
  fi
}

# Lint the units with every warning on
lint_unit() {
  local top=$1
  shift
  echo "ctrl: linting $top $*"
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" "$@" > "$build/lint_$top.log" 2>&1; then
    cat "$build/lint_$top.log"
    echo "ctrl: $top lint failed" >&2
    return 1
  fi
}

failures=0

lint_unit vse_ring \
  "$rtl/vse_pkg.sv" "$rtl/vse_sync.sv" "$rtl/vse_ring_node.sv" "$rtl/vse_ring.sv" || failures=$((failures + 1))
for lanes in 2 1; do
  lint_unit vse_sequencer -GLANES=$lanes \
    "$rtl/vse_pkg.sv" "$rtl/vse_sequencer_timer.sv" "$rtl/vse_sequencer.sv" || failures=$((failures + 1))
done

run_bench ring ring_tb "$rtl/vse_pkg.sv" "$rtl/vse_sync.sv" "$rtl/vse_ring_node.sv" "$rtl/vse_ring.sv" \
  tests/unit/ring_tb.sv || failures=$((failures + 1))

for lanes in 2 1; do
  run_bench "sequencer_lanes$lanes" sequencer_tb -GLANES=$lanes \
    "$rtl/vse_pkg.sv" "$rtl/vse_sequencer_timer.sv" "$rtl/vse_sequencer.sv" tests/unit/sequencer_tb.sv \
    || failures=$((failures + 1))
done

# The two-lane sequencer with its clock gates
run_bench "sequencer_gated" sequencer_tb -GLANES=2 -GCLOCK_GATING=1 \
  "$rtl/vse_pkg.sv" "$rtl/vse_sequencer_timer.sv" "$rtl/vse_sequencer.sv" "$rtl/vse_clock_gate.sv" \
  tests/models/ICGx2_ASAP7_75t_L.sv tests/unit/sequencer_tb.sv || failures=$((failures + 1))

# Add up the checks of every bench that ran
totals=$(cat "$build"/*.log 2> /dev/null | awk '/^[0-9]+ passed, [0-9]+ failed$/ { p += $1; f += $3 } END { print p + 0, f + 0 }')
read -r passed failed <<< "$totals"

if [ "$failures" -ne 0 ]; then
  echo "ctrl: $failures step(s) failed" >&2
  echo "$passed passed, $((failed + failures)) failed"
  exit 1
fi
echo "ctrl: all benches passed"
echo "$passed passed, $failed failed"
