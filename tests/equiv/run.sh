#!/usr/bin/env bash
# Clock-gated units against their ungated RTL

set -uo pipefail

cd "$(dirname "$0")/../.."

release=3cce102
rtl=rtl
timeout=${EQUIV_TIMEOUT:-600}
replay_timeout=${EQUIV_REPLAY_TIMEOUT:-180}
jobs=4
build=${EQUIV_BUILD:-build/equiv}
units=()

# Write addresses and data and their enables
# A row buffer wrapper takes the macro address from wr_addr only while wr_en
# is set (addr = wr_en ? wr_addr : rd_addr), and the macro takes wr_data only
# with we_in = wr_en, so each of these outputs is compared only in the cycles
# in which a bit of its enable is set.
qualified=(
  color_wr_addr color_wr_en
  buf_wr_addr   buf_wr_en
  buf_wr_data   buf_wr_en
)

fail() {
  echo "equiv: FAIL ($1)"
  exit 1
}

while (( $# > 0 )); do
  case $1 in
    --rtl)
      (( $# >= 2 )) || fail "--rtl needs a folder"
      rtl=$2
      shift 2
      ;;
    --jobs)
      (( $# >= 2 )) || fail "--jobs needs a number"
      jobs=$2
      shift 2
      ;;
    -h|--help)
      echo "usage: tests/equiv/run.sh [--rtl DIR] [--jobs N] [UNIT ...]"
      echo "Without units, every module of DIR (default rtl) with more clock gates than in release 1.3 is proved against"
      echo "its own RTL without clock gates (CLOCK_GATING = 0),"
      echo "with the parents that its gated clocks reach. Up to N units (1 to 4, default 4) run at once."
      echo "EQUIV_TIMEOUT limits each step in seconds (default 600), EQUIV_REPLAY_TIMEOUT the replay of a"
      echo "counterexample (default 180), and EQUIV_BUILD names the build folder (default build/equiv)."
      exit 0
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      units+=("$1")
      shift
      ;;
  esac
done

[[ $jobs =~ ^[1-4]$ ]] || fail "--jobs takes 1 to 4"
[[ $timeout =~ ^[1-9][0-9]*$ && $replay_timeout =~ ^[1-9][0-9]*$ ]] || fail "EQUIV_TIMEOUT and EQUIV_REPLAY_TIMEOUT take whole seconds"

# Show the qualified outputs
for (( index = 0; index < ${#qualified[@]}; index += 2 )); do
  echo "equiv: ${qualified[index]} compared only while ${qualified[index + 1]} is set" >&2
done

here=$(realpath tests/equiv)
models=$(realpath tests/models)
run_start=$(date +%s)

# Check the tools and the release
echo "equiv: checking the tools and release $release" >&2
for tool in git yosys sby yices-smt2 yosys-abc python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
git cat-file -e "$release^{commit}" 2> /dev/null || fail "release commit $release not in this clone"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
rtl=$(realpath "$rtl")

mkdir -p "$build" || fail "cannot make $build"
build=$(realpath "$build")

# Check that yosys reads SystemVerilog and loads the passes
printf 'module equiv_probe; endmodule\n' > "$build/probe.sv"
yosys -q -p "read_slang $build/probe.sv" > /dev/null 2>&1 || fail "yosys has no read_slang"
yosys -q -m "$here/passes.py" -p "read_slang $build/probe.sv; hierarchy -top equiv_probe; equiv_qualify" > /dev/null 2>&1 ||
  fail "yosys cannot load $here/passes.py"

# Take the release's RTL from git
rm -rf "$build/release"
mkdir -p "$build/release"
git archive "$release" rtl | tar -x -C "$build/release" || fail "cannot extract rtl of $release"
release_rtl=$build/release/rtl

# Find the units with new gates, and the parents that their gated clocks reach
if (( ${#units[@]} == 0 )); then
  found=$(python3 "$here/units.py" "$rtl" "$release_rtl") || fail "units.py stopped"
  read -r -a units <<< "$found"
  echo "equiv: units with new clock gates: ${units[*]:-none}" >&2
fi
(( ${#units[@]} > 0 )) || fail "no unit to prove in $rtl"
echo "equiv: ${#units[@]} units, $jobs at once, $timeout s a step, results in $build" >&2

# List a version's sources, the package first
sources() {
  local folder=$1
  echo "$folder/vse_pkg.sv"
  ls "$folder"/vse_*.sv | grep -v '/vse_pkg\.sv$'
  ls "$models"/fakeram*.sv
}

# Write the script that reads one version and models its gates as enables
read_version() {
  local folder=$1 name=$2 parameters=$3
  cat <<EOF
read_verilog -sv $here/icg_blackbox.v
read_slang $(sources "$folder" | tr '\n' ' ') --top $unit $parameters
hierarchy -top $unit
proc
flatten
opt_clean
chformal -remove
delete t:\$print t:\$check
gates_to_enables
opt_clean
equiv_qualify ${qualified[*]}
rename $unit $name
design -stash $name
EOF
}

# Prove one unit and leave its result line in the unit folder
prove_unit() {
  local unit=$1
  local work=$build/$unit
  local start status
  rm -rf "$work"
  mkdir -p "$work"
  start=$(date +%s)

  # Write the result line and show it as progress
  finish() {
    local line
    if [ "$1" = PROVED ]; then
      line="equiv $unit: PROVED ($(( $(date +%s) - start )) s)"
    else
      line="equiv $unit: FAIL ($(( $(date +%s) - start )) s, $2)"
    fi
    echo "$line" > "$work/result"
    echo "$line" >&2
  }

  if [ ! -f "$rtl/$unit.sv" ] || [ ! -f "$release_rtl/$unit.sv" ]; then
    finish FAIL "no file $unit.sv in both versions"
    return
  fi

  # Build the miter of the two versions
  echo "equiv $unit: building the miter" >&2
  local hold reset
  hold=$(grep -qw scan_en "$rtl/$unit.sv" "$release_rtl/$unit.sv" && echo "-hold0 scan_en")
  reset=$(grep -qE 'input\s+logic\s+rst\b' "$rtl/$unit.sv" "$release_rtl/$unit.sv" && echo "-reset rst")

  # Add the unit's auxiliary lemmas, one equiv_lemma line each
  local lemmas=
  if [ -f "$here/lemmas/$unit" ]; then
    lemmas=$(grep -v '^\s*\(#\|$\)' "$here/lemmas/$unit" | sed 's/^/equiv_lemma /')
  fi
  {
    read_version "$rtl" gold "-G LANES=2 -G CLOCK_GATING=0"
    read_version "$rtl" gate "-G LANES=2 -G CLOCK_GATING=1 -D VSE_CLOCK_GATING=1"
    cat <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_align_ports gold gate
miter -equiv -flatten -make_assert -make_outputs gold gate miter
hierarchy -top miter
$lemmas
opt_expr -mux_undef
memory -nomap
memory_map
opt_clean
dffunmap
equiv_constrain $hold $reset
write_rtlil $work/miter.il
setundef -undriven -anyseq
delete -output
formalff -clk2ff -ff2anyinit
techmap
setundef -anyseq
aigmap
stat
write_aiger -I -B -zinit -map $work/miter.aim $work/miter.aig
EOF
  } > "$work/miter.ys"
  YOSYS_MAX_THREADS=1 timeout "$timeout" yosys -m "$here/passes.py" -l "$work/miter.log" -q "$work/miter.ys" > /dev/null 2>&1
  status=$?
  if (( status == 124 )); then
    finish FAIL "miter not built in $timeout s, see $work/miter.log"
    return
  fi
  if (( status != 0 )) || [ ! -s "$work/miter.aig" ]; then
    local reason
    reason=$(grep -m1 -h '^ERROR' "$work/miter.log" 2> /dev/null)
    finish FAIL "miter not built: ${reason:-yosys stopped with $status, see $work/miter.log}"
    return
  fi
  grep -h '^equiv_qualify:' "$work/miter.log" | sort -u | sed 's/^equiv_qualify: //' > "$work/qualified"
  grep -h '^equiv_\(constrain\|align_ports\)\|^equiv_lemma: .* fed from\|^gates_to_enables: [0-9]' "$work/miter.log" | sed "s/^/equiv $unit: /" >&2
  awk '/^equiv_lemma: [0-9]+ lemmas/ { count += $2 } END { if (count) print "equiv_lemma: " count " lemmas asserted" }' "$work/miter.log" |
    sed "s/^/equiv $unit: /" >&2
  sed "s/^/equiv $unit: /" "$work/qualified" >&2

  # Prove the miter by signal correspondence and induction
  # Run ABC in the unit folder, since dprove writes an unsolved miter to its working folder.
  echo "equiv $unit: proving" >&2
  (cd "$work" && timeout "$timeout" yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; dprove -v") > "$work/proof.log" 2>&1
  status=$?
  if (( status == 124 )); then
    finish FAIL "proof not done in $timeout s, see $work/proof.log"
    return
  fi
  if grep -q '^Networks are equivalent' "$work/proof.log"; then
    finish PROVED
    return
  fi
  if ! grep -qi '^Networks are not equivalent' "$work/proof.log"; then
    finish FAIL "proof undecided or stopped with $status, see $work/proof.log"
    return
  fi

  # Replay a short counterexample for a trace and the outputs that differ
  local frame
  frame=$(grep -o 'asserted in frame [0-9]*' "$work/proof.log" | head -1 | grep -o '[0-9]*$')
  if [ -z "$frame" ]; then
    finish FAIL "outputs differ, cycle not found in $work/proof.log"
    return
  fi
  if (( frame > 64 )); then
    finish FAIL "outputs differ in cycle $frame, not replayed beyond cycle 64"
    return
  fi
  echo "equiv $unit: counterexample in cycle $frame, replaying" >&2
  cat > "$work/trace.sby" <<EOF
[options]
mode bmc
depth $(( frame + 2 ))

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
$work/miter.il
EOF
  timeout "$replay_timeout" sby -f -d "$work/trace" "$work/trace.sby" > "$work/trace.log" 2>&1
  local trace outputs
  trace=$(ls "$work"/trace/engine_*/trace*.vcd 2> /dev/null | head -1)
  outputs=$([ -n "$trace" ] && python3 "$here/differing_outputs.py" "$trace")
  if [ "$outputs" = "none found in the trace" ] && [ -f "$here/lemmas/$unit" ]; then
    finish FAIL "a lemma fails in cycle $frame, no output differs yet${trace:+, trace $trace}"
    return
  fi
  finish FAIL "outputs differ in cycle $frame: ${outputs:-trace not replayed}${trace:+, trace $trace}"
}

# Run up to four units at once, one thread each, the row buffers first
running=0
for unit in $(printf '%s\n' "${units[@]}" | grep '^vse_sram'; printf '%s\n' "${units[@]}" | grep -v '^vse_sram'); do
  if (( running >= jobs )); then
    wait -n
    running=$((running - 1))
  fi
  echo "equiv $unit: started" >&2
  prove_unit "$unit" &
  running=$((running + 1))
done
wait

# Report each unit, and count a unit only by a well-formed PROVED line
proved=0
for unit in "${units[@]}"; do
  result=$build/$unit/result
  if [ -s "$build/$unit/qualified" ]; then
    sed "s/^/equiv $unit: /" "$build/$unit/qualified"
  fi
  if [ ! -f "$result" ]; then
    echo "equiv $unit: FAIL (no result)"
  elif grep -qx "equiv $unit: PROVED ([0-9]* s)" "$result"; then
    cat "$result"
    proved=$((proved + 1))
  elif grep -qx "equiv $unit: FAIL (.*)" "$result"; then
    cat "$result"
  else
    echo "equiv $unit: FAIL (result not understood, see $result)"
  fi
done

seconds=$(( $(date +%s) - run_start ))
if (( proved == ${#units[@]} )); then
  echo "equiv: PROVED ($proved of ${#units[@]} units, $seconds s)"
  exit 0
fi
echo "equiv: FAIL ($proved of ${#units[@]} units proved, $seconds s)"
exit 1
