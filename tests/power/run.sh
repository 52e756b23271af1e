#!/usr/bin/env bash
# Output row times of the workload

set -euo pipefail

cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/tests/power}
lanes=${LANES:-1}

# Build the testbench with the probe beside it
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mkdir -p "$build"
echo "power window: building with $lanes lane(s) in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -DVSE_LANES="$lanes" \
  -Mdir "$build/obj" -o vse_tb model/vse_model_pkg.sv tb/vse_tb_pkg.sv tb/vse_tb.sv tests/power/window_probe.sv tests/models/*.sv \
  "${rtl[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# Run the workload at the period of clk
echo "power window: running the workload"
"$build/obj/vse_tb" +test=workload +period_ns=0.943 > "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" || { echo "power window: the workload failed"; tail -5 "$build/run.log"; exit 1; }
grep '^window probe' "$build/run.log"
