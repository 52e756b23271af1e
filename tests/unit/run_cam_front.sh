#!/usr/bin/env bash
# Camera front unit test
set -euo pipefail

cd "$(dirname "$0")/../.."

# Close with one result line, whatever ends the run
trap 'status=$?; if [ $status -eq 0 ]; then echo "cam_front: PASS"; else echo "cam_front: FAIL"; fi' EXIT

build=${CAM_FRONT_BUILD:-build/tests/unit/cam_front}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

# Build and run the front without and with its clock gates
for gating in 0 1; do
  dir="$build/gating$gating"
  mkdir -p "$dir"
  echo "cam_front: building in $dir with CLOCK_GATING=$gating"
  verilator --binary --timing --assert -Wall -Wno-fatal --top-module cam_front_tb -Mdir "$dir" -j 4 \
    -GCLOCK_GATING=$gating model/vse_model_pkg.sv "$rtl/vse_pkg.sv" "$rtl/vse_cam_ingress.sv" "$rtl/vse_warp_eye.sv" \
    "$rtl/vse_warp.sv" "$rtl/vse_cam_front.sv" "$rtl/vse_clock_gate.sv" tests/models/ICGx2_ASAP7_75t_L.sv \
    tests/unit/cam_front_tb.sv > "$dir/build.log" 2>&1 || {
    cat "$dir/build.log"
    echo "cam_front: build failed" >&2
    exit 1
  }

  echo "cam_front: running with CLOCK_GATING=$gating"
  "$dir/Vcam_front_tb" | tee "$dir/run.log"
  grep -q "cam_front: PASS" "$dir/run.log" || {
    echo "cam_front: did not pass with CLOCK_GATING=$gating" >&2
    exit 1
  }
done
