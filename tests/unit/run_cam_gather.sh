#!/usr/bin/env bash
# Camera gather unit test
set -euo pipefail

cd "$(dirname "$0")/../.."

# Close with one result line, whatever ends the run
trap 'status=$?; if [ $status -eq 0 ]; then echo "cam_gather: PASS"; else echo "cam_gather: FAIL"; fi' EXIT

build=${CAM_GATHER_BUILD:-build/tests/unit/cam_gather}
stubs=${VSE_STUBS:-tests/models}
cell=$stubs/ICGx2_ASAP7_75t_L.sv

if [ ! -f "$cell" ]; then
  echo "cam_gather: no simulation model of the clock-gate cell in $stubs (set VSE_STUBS)" >&2
  exit 1
fi

for lanes in 2 1; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"

  echo "cam_gather: building with LANES=$lanes in $dir"
  verilator --binary --timing --assert -Wall -Wno-BLKSEQ -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
    --top-module cam_gather_tb -GLANES=$lanes -Mdir "$dir" -j 4 \
    model/vse_model_pkg.sv rtl/vse_pkg.sv rtl/vse_clock_gate.sv rtl/vse_cam_gather*.sv "$cell" \
    tests/unit/cam_gather_tb.sv > "$dir/build.log" 2>&1 || {
    cat "$dir/build.log"
    echo "cam_gather: build failed" >&2
    exit 1
  }

  echo "cam_gather: running with LANES=$lanes"
  "$dir/Vcam_gather_tb" | tee "$dir/run.log"
  grep -q "cam_gather: PASS" "$dir/run.log" || {
    echo "cam_gather: no pass line with LANES=$lanes" >&2
    exit 1
  }
done

echo "cam_gather: all passed"
