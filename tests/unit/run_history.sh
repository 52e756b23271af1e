#!/usr/bin/env bash
# History unit test
set -euo pipefail

cd "$(dirname "$0")/../.."

# Close with one result line, whatever ends the run
trap 'status=$?; if [ $status -eq 0 ]; then echo "history: PASS"; else echo "history: FAIL"; fi' EXIT

build=${HISTORY_BUILD:-build/tests/unit/history}
rtl=${RTL_DIR:-rtl}
stubs=${VSE_STUBS:-tests/models}
seed=${SEED:-1}

# The macros and the clock-gate cell need simulation models from outside the repository
for model in fakeram7_256x256.sv ICGx2_ASAP7_75t_L.sv; do
  if [ ! -f "$stubs/$model" ]; then
    echo "history: simulation model $stubs/$model is missing (set VSE_STUBS)" >&2
    exit 1
  fi
done

sources=(
  "$rtl/vse_pkg.sv"
  "$rtl/vse_clock_gate.sv"
  "$rtl/vse_sram_256x256.sv"
  "$rtl/vse_history.sv"
  "$rtl/vse_history_requester.sv"
  "$rtl/vse_history_stream.sv"
  "$rtl/vse_history_window.sv"
  "$rtl/vse_history_lane.sv"
  "$rtl/vse_output.sv"
  "$stubs/fakeram7_256x256.sv"
  "$stubs/ICGx2_ASAP7_75t_L.sv"
  tests/unit/history_tb.sv
)

for lanes in 2 1; do
  dir="$build/lanes$lanes"
  mkdir -p "$dir"

  echo "history: building LANES=$lanes in $dir"
  verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY --top-module history_tb -GLANES="$lanes" \
    -Mdir "$dir" -j 4 "${sources[@]}" > "$dir/build.log" 2>&1 || {
    cat "$dir/build.log"
    echo "history: build failed for LANES=$lanes" >&2
    exit 1
  }

  echo "history: running LANES=$lanes with seed $seed"
  "$dir/Vhistory_tb" +seed="$seed" | tee "$dir/run.log"
  if ! grep -q "history: all .* checks passed" "$dir/run.log"; then
    echo "history: LANES=$lanes failed" >&2
    exit 1
  fi
done

echo "history: both configurations passed"
