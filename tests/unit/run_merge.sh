#!/usr/bin/env bash
# Merge unit test
set -euo pipefail

cd "$(dirname "$0")/../.."

# Close with one result line, whatever ends the run
trap 'status=$?; if [ $status -eq 0 ]; then echo "merge: PASS"; else echo "merge: FAIL"; fi' EXIT

build=${MERGE_BUILD:-build/tests/unit/merge}
stubs=${VSE_STUBS:-tests/models}

if [ ! -f "$stubs/ICGx2_ASAP7_75t_L.sv" ]; then
  echo "merge: no clock-gate cell model in $stubs" >&2
  exit 1
fi

for lanes in 2 1; do
  dir="$build/lanes$lanes"
  mkdir -p "$dir"

  echo "merge: building LANES=$lanes in $dir"
  verilator --binary --timing -Wall -Wno-fatal -GLANES=$lanes --top-module merge_tb -Mdir "$dir" -j 4 \
    rtl/vse_pkg.sv rtl/vse_clock_gate.sv rtl/vse_merge.sv "$stubs/ICGx2_ASAP7_75t_L.sv" \
    tests/unit/merge_tb.sv > "$dir/build.log" 2>&1 || {
    cat "$dir/build.log"
    echo "merge: build failed for LANES=$lanes" >&2
    exit 1
  }

  echo "merge: running LANES=$lanes"
  "$dir/Vmerge_tb" | tee "$dir/run.log"
  grep -q "merge: PASS" "$dir/run.log" || {
    echo "merge: LANES=$lanes did not pass" >&2
    exit 1
  }
done

echo "merge: all passed"
