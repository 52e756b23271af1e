#!/usr/bin/env bash
# Testbench build and runs

set -euo pipefail

cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb}
design=design.json
jobs=4
rtl=()
defines=()
macros=()
selected=()

while (( $# > 0 )); do
  case $1 in
    --rtl)
      IFS=', ' read -ra rtl <<< "$2"
      shift 2
      ;;
    --design)
      design=$2
      shift 2
      ;;
    --jobs)
      jobs=$2
      shift 2
      ;;
    -h|--help)
      echo "usage: tb/run.sh [--design FILE] [--rtl \"FILE ...\"] [--jobs N] [all | RUN ...]"
      echo "The RTL list comes from --rtl, else from the design description (default design.json),"
      echo "which also gives the defines. BUILD_DIR moves the build (default build/tb)."
      exit 0
      ;;
    *)
      selected+=("$1")
      shift
      ;;
  esac
done

# Bench files and runs, then the RTL list and clock period of the design
bench_files=(model/vse_model_pkg.sv tb/vse_tb_pkg.sv tb/vse_tb.sv)
runs=(
  "+test=workload"
  "+test=sets_follow_rows"
  "+test=history_stream"
  "+test=compute_reset"
  "+test=ring_reset"
  "+test=commits"
  "+test=negative_gains"
  "+test=holes"
  "+test=history_weight"
  "+test=shortest_period"
  "+test=camera_errors"
  "+test=random +seed=1"
)
# Runs that only a name picks, since another run of the list holds their frames
named_runs=(
  "+test=row_ends"
)
period_ns=0.943

if [[ -f $design ]]; then
  mapfile -t described < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
clocks = design.get("clocks") or []
print(" ".join(design.get("files") or []))
print(clocks[0]["period_ns"] if clocks else "")
print(" ".join(design.get("macros") or []))
print(" ".join(design.get("defines") or []))
' "$design")
  if (( ${#rtl[@]} == 0 )); then read -ra rtl <<< "${described[0]}"; fi
  if [[ -n ${described[1]} ]]; then period_ns=${described[1]}; fi
  read -ra macros <<< "${described[2]}"
  read -ra defines <<< "${described[3]}"
elif [[ $design != design.json ]]; then
  echo "run.sh: no design description $design" >&2
  exit 2
fi

if (( ${#rtl[@]} == 0 )); then
  echo "run.sh: no RTL files (no design description and no --rtl)" >&2
  exit 2
fi
for file in "${rtl[@]}" "${bench_files[@]}"; do
  if [[ ! -f $file ]]; then
    echo "run.sh: missing file $file" >&2
    exit 2
  fi
done

# Pick the runs
picked=()
if (( ${#selected[@]} == 0 )) || [[ ${selected[0]} == all ]]; then
  picked=("${runs[@]}")
else
  for name in "${selected[@]}"; do
    found=0
    for run in "${runs[@]}" "${named_runs[@]}"; do
      if [[ " $run " == *" +test=$name "* ]]; then
        picked+=("$run")
        found=1
      fi
    done
    if (( found == 0 )); then
      echo "run.sh: no run named $name" >&2
      exit 2
    fi
  done
fi

# Take the platform's macro models, with each write replacing the old word
# where the fakeram models OR it in
mkdir -p "$build/logs" "$build/models"
models=()
for macro in "${macros[@]}"; do
  source="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/$macro.v"
  if [[ ! -f $source ]]; then
    echo "run.sh: no model for macro $macro at $source" >&2
    exit 2
  fi
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$source" > "$build/models/$macro.v"
  models+=("$build/models/$macro.v")
done

# Give the kit's clock-gate cells a latch model, as the sign-off derives one from Liberty
for cell in $(grep -ohE '\bICG\w*_ASAP7_75t_[LRS]\w*' "${rtl[@]}" | sort -u); do
  cat > "$build/models/$cell.sv" <<EOF
module $cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  models+=("$build/models/$cell.sv")
done

# Build
echo "building the testbench in $build${defines[*]:+ with ${defines[*]}}"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
     -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 "${defines[@]/#/-D}" \
     --top-module vse_tb -Mdir "$build/obj" -o vse_tb \
     "${bench_files[@]:0:1}" "${models[@]}" "${rtl[@]}" "${bench_files[@]:1}" > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "run.sh: build failed, see $build/logs/build.log" >&2
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run, a few at a time
run_one() {
  local plusargs=$1
  local name log began result
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  began=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/vse_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  result=$(grep -v -E '^(- |FIGURE )' "$log" | tail -n 1)
  printf '%-28s %-11s %5.1f s\n' "$name" "$result" "$(echo "$(date +%s.%N) - $began" | bc)"
  [[ $result == "BENCH PASS" ]]
}

failed=0
pids=()
start=$(date +%s.%N)
for run in "${picked[@]}"; do
  run_one "$run" &
  pids+=($!)
  if (( ${#pids[@]} >= jobs )); then
    if ! wait "${pids[0]}"; then failed=$(( failed + 1 )); fi
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  if ! wait "$pid"; then failed=$(( failed + 1 )); fi
done
echo "${#picked[@]} run(s), $failed failed, $(echo "$(date +%s.%N) - $start" | bc) s, logs in $build/logs"

for run in "${picked[@]}"; do
  grep -h '^FIGURE' "$build/logs/$(echo "$run" | sed 's/^+//; s/ +/,/g').log" || true
done
(( failed == 0 ))
