#!/usr/bin/env bash
# Output row times of the workload and of the shortest row period

set -euo pipefail

cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/tests/power}
lanes=${LANES:-1}
test=${1:-workload}

case $test in
  workload) ;;
  shortest_period)
    if [[ $lanes != 2 && -n ${LANES:-} ]]; then
      echo "power window: shortest_period runs the two-lane derivative, not LANES=$lanes" >&2
      exit 2
    fi
    ;;
  *)
    echo "usage: tests/power/run.sh [workload | shortest_period]" >&2
    exit 2
    ;;
esac

# Run the workload at the period of clk
if [[ $test == workload ]]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mkdir -p "$build"
  echo "power window: building with $lanes lane(s) in $build"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -DVSE_LANES="$lanes" \
    -Mdir "$build/obj" -o vse_tb model/vse_model_pkg.sv tb/vse_tb_pkg.sv tb/vse_tb.sv tests/power/window_probe.sv tests/models/*.sv \
    "${rtl[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

  echo "power window: running the workload"
  "$build/obj/vse_tb" +test=workload +period_ns=0.943 > "$build/run.log"
  grep -q "^BENCH PASS" "$build/run.log" || { echo "power window: the workload failed"; tail -5 "$build/run.log"; exit 1; }
  grep '^window probe' "$build/run.log"
  exit 0
fi

# Build the derivative with the files and defines of its design description
design=designs/vse_2lane.json
build=$build/shortest_period
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["defines"]))' "$design")
if [[ " ${defines[*]} " != *" VSE_LANES=2 "* ]]; then
  echo "power window: $design does not define VSE_LANES=2" >&2
  exit 1
fi
mkdir -p "$build"
echo "power window: building with ${defines[*]} in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP "${defines[@]/#/-D}" \
  -Mdir "$build/obj" -o vse_tb model/vse_model_pkg.sv tb/vse_tb_pkg.sv tb/vse_tb.sv tests/power/window_probe.sv tests/models/*.sv \
  "${rtl[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

echo "power window: running shortest_period"
"$build/obj/vse_tb" +test=shortest_period +period_ns=0.943 > "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" || { echo "power window: shortest_period failed"; tail -5 "$build/run.log"; exit 1; }
grep -E '^(window|camera) probe' "$build/run.log" > "$build/probe.log"

# Pick the gather window of a row whose next row lands on both cameras
python3 - "$build/probe.log" <<'PYTHON'
import re
import sys

PERIOD = 0.943
FULL_ROW = 2048

eye_first = re.compile(r"window probe: ([\d.]+) ns first beat of row (\d+) eye ([LR])$")
eye_last = re.compile(r"window probe: ([\d.]+) ns last beat$")
camera_first = re.compile(r"camera probe: ([\d.]+) ns first beat of camera ([LR]) row (\d+)( \(sof\))?$")
camera_last = re.compile(r"camera probe: ([\d.]+) ns last beat of camera ([LR]) row (\d+), (\d+) beats$")


def cycle(ns):
    return round(float(ns) / PERIOD)


# Number the frames on each camera and on the output from row 0
eyes = []
open_eye = None
frame_out = -1
cameras = {"L": {}, "R": {}}
frame_in = {"L": -1, "R": -1}
for line in open(sys.argv[1]):
    line = line.rstrip()
    if match := eye_first.match(line):
        row, eye = int(match[2]), match[3]
        if eye == "L" and row == 0:
            frame_out += 1
        open_eye = {"frame": frame_out, "row": row, "eye": eye, "first": float(match[1])}
    elif match := eye_last.match(line):
        if open_eye is None:
            sys.exit(f"power window: FAIL last beat without a first: {line}")
        open_eye["last"] = float(match[1])
        eyes.append(open_eye)
        open_eye = None
    elif match := camera_first.match(line):
        camera, row = match[2], int(match[3])
        if match[4]:
            frame_in[camera] += 1
        cameras[camera][(frame_in[camera], row)] = {"first": float(match[1])}
    elif match := camera_last.match(line):
        camera, row = match[2], int(match[3])
        entry = cameras[camera].get((frame_in[camera], row))
        if entry is None:
            sys.exit(f"power window: FAIL last beat of a camera row without a first: {line}")
        entry["last"] = float(match[1])
        entry["beats"] = int(match[4])
    else:
        sys.exit(f"power window: FAIL unparsed probe line: {line}")

# Pair the eye rows of each camera row
pairs = []
for left, right in zip(eyes, eyes[1:]):
    if left["eye"] == "L" and right["eye"] == "R" and (left["frame"], left["row"]) == (right["frame"], right["row"]):
        pairs.append({"frame": left["frame"], "row": left["row"], "from": left["first"],
                      "to": right["last"] + PERIOD})
print(f"power window: {len(pairs)} row pair(s) out, {len(cameras['L'])} and {len(cameras['R'])} camera rows in")

# Count the next row's beats on each camera inside the window
chosen = None
for pair in pairs:
    start, end = cycle(pair["from"]), cycle(pair["to"]) - 1
    inside = []
    for camera in ("L", "R"):
        following = cameras[camera].get((pair["frame"], pair["row"] + 1))
        if not following or following.get("beats") != FULL_ROW:
            inside.append(0)
            continue
        first, last = cycle(following["first"]), cycle(following["last"])
        inside.append(max(0, min(last, end) - max(first, start) + 1))
    steady = pair["row"] > 0 and min(inside) > 0
    print(f"power window: frame {pair['frame']} row {pair['row']}: {pair['from']:.3f} to {pair['to']:.3f} ns, "
          f"{end - start + 1} cycles, next row's beats inside L {inside[0]} R {inside[1]}"
          f"{'' if steady else ', not steady'}")
    if steady and (chosen is None or min(inside) > chosen[1]):
        chosen = (pair, min(inside), end - start + 1)

if chosen is None:
    sys.exit("power window: FAIL no row after row 0 whose next row lands on both cameras in its gather window")
pair, _, cycles = chosen
print(f"power window: shortest_period gather window of frame {pair['frame']} row {pair['row']}: "
      f"from_ns = {pair['from']:.3f}, to_ns = {pair['to']:.3f}, {cycles} cycles")
PYTHON
