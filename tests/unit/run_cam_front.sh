#!/usr/bin/env bash
# Camera front unit test
set -euo pipefail

cd "$(dirname "$0")/../.."

# Close with one result line, whatever ends the run
trap 'status=$?; if [ $status -eq 0 ]; then echo "cam_front: PASS"; else echo "cam_front: FAIL"; fi' EXIT

build=${CAM_FRONT_BUILD:-build/tests/unit/cam_front}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

echo "cam_front: building in $build"
verilator --binary --timing --assert -Wall -Wno-fatal --top-module cam_front_tb -Mdir "$build" -j 4 \
  model/vse_model_pkg.sv "$rtl/vse_pkg.sv" "$rtl/vse_cam_ingress.sv" "$rtl/vse_warp_eye.sv" "$rtl/vse_warp.sv" \
  "$rtl/vse_cam_front.sv" tests/unit/cam_front_tb.sv > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "cam_front: build failed" >&2
  exit 1
}

echo "cam_front: running"
"$build/Vcam_front_tb" | tee "$build/run.log"
grep -q "cam_front: PASS" "$build/run.log" || {
  echo "cam_front: did not pass" >&2
  exit 1
}
