#!/usr/bin/env bash
# Pipeline latency check

set -euo pipefail

cd "$(dirname "$0")/../.."

build=${LATENCY_BUILD:-build/tests/latency}
lanes=""
gating=0

while (( $# > 0 )); do
  case $1 in
    --lanes)
      lanes=$2
      shift 2
      ;;
    --clock-gating)
      gating=$2
      shift 2
      ;;
    -h|--help)
      echo "usage: tests/latency/run.sh [--lanes 1|2] [--clock-gating 0|1]"
      echo "Without --lanes the block keeps its own lane count. LATENCY_BUILD moves the build (default build/tests/latency)."
      echo "RTL_DIR takes the RTL from another folder (default rtl)."
      exit 0
      ;;
    *)
      echo "latency: unknown argument $1" >&2
      exit 2
      ;;
  esac
done

# Close with one result line, whatever ends the run
trap 'status=$?; if [ $status -eq 0 ]; then echo "latency: PASS"; else echo "latency: FAIL"; fi' EXIT

command -v verilator > /dev/null || {
  echo "latency: verilator not found" >&2
  exit 1
}

# Take the RTL list from the design description, optionally from another RTL folder
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [[ -n ${RTL_DIR:-} ]]; then
  rtl=("${rtl[@]/#rtl\//$RTL_DIR/}")
fi
if (( ${#rtl[@]} == 0 )); then
  echo "latency: no RTL files in design.json" >&2
  exit 1
fi
models=(tests/models/*.sv)
for file in "${rtl[@]}" "${models[@]}" tests/latency/latency_tb.sv; do
  if [[ ! -f $file ]]; then
    echo "latency: missing file $file" >&2
    exit 1
  fi
done

parameters=()
if [[ -n $lanes ]]; then
  parameters=(-GLANES="$lanes")
fi
if [[ $gating == 1 ]]; then
  parameters+=(-DVSE_CLOCK_GATING=1)
fi

# Build
mkdir -p "$build"
echo "latency: building in $build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique \
     -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
     --top-module latency_tb -Mdir "$build/obj" -o latency_tb "${parameters[@]}" \
     "${models[@]}" "${rtl[@]}" tests/latency/latency_tb.sv > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "latency: build failed, see $build/build.log" >&2
  exit 1
fi
echo "latency: built in $(( $(date +%s) - start )) s"

# Run
echo "latency: running"
status=0
"$build/obj/latency_tb" | tee "$build/run.log" || status=$?

if (( status != 0 )); then
  echo "latency: simulation exited with $status" >&2
  exit 1
fi
if ! grep -q '^latency: PASS$' "$build/run.log" || ! grep -q '^FIGURE latency_cycles [0-9]*$' "$build/run.log"; then
  echo "latency: no pass line or no figure in $build/run.log" >&2
  exit 1
fi
