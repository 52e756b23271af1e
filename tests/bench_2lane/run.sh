#!/usr/bin/env bash
# Two-lane testbench build and runs

set -euo pipefail

cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/tests/bench_2lane}
design=designs/vse_2lane.json
jobs=4
seed=1
runs=(hist_budget hist_beyond shortest_period right_short_late compute_reset ring_reset)
selected=()

while (( $# > 0 )); do
  case $1 in
    --jobs)
      jobs=$2
      shift 2
      ;;
    --seed)
      seed=$2
      shift 2
      ;;
    -h|--help)
      echo "usage: tests/bench_2lane/run.sh [--jobs N] [--seed N] [all | RUN ...]"
      echo "Runs: ${runs[*]}. BUILD_DIR moves the build (default build/tests/bench_2lane)."
      exit 0
      ;;
    *)
      selected+=("$1")
      shift
      ;;
  esac
done
if (( jobs < 1 || jobs > 4 )); then
  echo "bench_2lane: --jobs takes 1 to 4" >&2
  exit 2
fi

# Pick the runs
picked=()
if (( ${#selected[@]} == 0 )) || [[ ${selected[0]} == all ]]; then
  picked=("${runs[@]}")
else
  for name in "${selected[@]}"; do
    if [[ " ${runs[*]} " != *" $name "* ]]; then
      echo "bench_2lane: no run named $name" >&2
      exit 2
    fi
    picked+=("$name")
  done
fi

# Take the RTL list and the defines from the derivative's design description
command -v verilator > /dev/null || {
  echo "bench_2lane: verilator not found" >&2
  exit 1
}
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["defines"]))' "$design")
if (( ${#rtl[@]} == 0 || ${#defines[@]} == 0 )) || [[ -z ${rtl[0]} || -z ${defines[0]} ]]; then
  echo "bench_2lane: no files or no defines in $design" >&2
  exit 1
fi
if [[ " ${defines[*]} " != *" VSE_LANES=2 "* ]]; then
  echo "bench_2lane: $design does not define VSE_LANES=2" >&2
  exit 1
fi
bench=(model/vse_model_pkg.sv tb/vse_tb_pkg.sv tests/bench_2lane/vse_2lane_tb_pkg.sv)
models=(tests/models/*.sv)
for file in "${rtl[@]}" "${bench[@]}" "${models[@]}" tests/bench_2lane/vse_2lane_tb.sv; do
  if [[ ! -f $file ]]; then
    echo "bench_2lane: missing file $file" >&2
    exit 1
  fi
done

# Build the block as the design description configures it
mkdir -p "$build/logs"
echo "bench_2lane: building in $build with ${defines[*]}"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
     -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
     "${defines[@]/#/-D}" --top-module vse_2lane_tb -Mdir "$build/obj" -o vse_2lane_tb \
     "${bench[@]}" "${models[@]}" "${rtl[@]}" tests/bench_2lane/vse_2lane_tb.sv > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "bench_2lane: build failed, see $build/logs/build.log" >&2
  exit 1
fi
echo "bench_2lane: built in $(( $(date +%s) - start )) s"

# Run, a few at a time
run_one() {
  local name=$1
  local log="$build/logs/$name.log"
  local began elapsed result
  began=$(date +%s%N)
  "$build/obj/vse_2lane_tb" "+test=$name" "+seed=$seed" +verilator+quiet > "$log" 2>&1 || true
  elapsed=$(( ($(date +%s%N) - began) / 1000000 ))
  result=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-18s %3d.%01d s  %s\n' "$name" $(( elapsed / 1000 )) $(( elapsed % 1000 / 100 )) "$result"
  [[ $result == "BENCH PASS" ]]
}

echo "bench_2lane: running ${#picked[@]} run(s) with seed $seed, $jobs at a time"
failed=0
pids=()
began=$(date +%s%N)
for name in "${picked[@]}"; do
  run_one "$name" &
  pids+=($!)
  if (( ${#pids[@]} >= jobs )); then
    if ! wait "${pids[0]}"; then failed=$(( failed + 1 )); fi
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  if ! wait "$pid"; then failed=$(( failed + 1 )); fi
done
elapsed=$(( ($(date +%s%N) - began) / 1000000 ))
echo "bench_2lane: ${#picked[@]} run(s), $failed failed, $(( elapsed / 1000 )).$(( elapsed % 1000 / 100 )) s, logs in $build/logs"
(( failed == 0 ))
