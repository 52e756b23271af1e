#!/usr/bin/env bash
# Reference model self-test
set -euo pipefail

cd "$(dirname "$0")/../.."

# Close with one result line, whatever ends the run
trap 'status=$?; if [ $status -eq 0 ]; then echo "model: PASS"; else echo "model: FAIL"; fi' EXIT

build=${MODEL_BUILD:-build/tests/model}
mkdir -p "$build"

echo "model: building the self-test in $build"
verilator --binary --timing -Wall --top-module model_selftest -Mdir "$build" -j 4 \
  model/vse_model_pkg.sv tests/model/model_selftest.sv > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "model: build failed" >&2
  exit 1
}

echo "model: running"
"$build/Vmodel_selftest"
