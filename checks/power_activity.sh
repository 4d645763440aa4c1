#!/usr/bin/env bash
# Workload and idle activity of the gtpu_top netlists for the idle-power check, from gtpu_tb in Verilator
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=build/checks/activity
limit=2400
jobs=3
margin_ns=20
models=()
bench=()
extra=()
while getopts "o:t:j:m:b:w:i:x:" option; do
  case $option in
    o) out=$OPTARG ;;
    t) limit=$OPTARG ;;
    j) jobs=$OPTARG ;;
    m) models+=("$OPTARG") ;;
    b) bench+=("$OPTARG") ;;
    w) workload_vcd=$OPTARG ;;
    i) idle_vcd=$OPTARG ;;
    x) extra+=("$OPTARG") ;;
    *) echo "FAIL activity: unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))

fail() {
  echo "FAIL activity: $*"
  exit 1
}

for tool in verilator timeout awk; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[[ $# -gt 0 ]] || fail "no netlists given"
[[ ${#bench[@]} -gt 0 ]] || fail "no bench sources given"
[[ -n ${workload_vcd:-} && -n ${idle_vcd:-} ]] || fail "both VCDs must be named"
for file in "$@" "${models[@]}" "${bench[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
mkdir -p "$out"
rm -f "$workload_vcd" "$idle_vcd"

# build
source "$here/kit_models.sh"
libraries=$(kit_models "$out/cells" verilator) || fail "cell models not found under $FLOW_HOME"
start=$SECONDS
rm -rf "$out/obj"
# Only cell outputs are traced (see kit_models.sh), and most cells have names like _22487_,
# which Verilator leaves out of a trace without --trace-underscore. The declarations of the
# traced signals are most of the C++ and run once, so they are compiled without optimization.
# shellcheck disable=SC2086
timeout "$limit" verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTITOP -j "$jobs" -Mdir "$out/obj" -o gtpu_gates -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${bench[@]}" "$here/power_window.sv" "$@" "${models[@]}" $libraries > "$out/build.log" 2>&1
status=$?
[[ $status -ne 124 ]] || fail "Verilator build timed out after $limit s"
if [[ $status -ne 0 || ! -x $out/obj/gtpu_gates ]]; then
  grep -E "^%Error" "$out/build.log" | head -10
  fail "Verilator could not build the netlists (log $out/build.log)"
fi
echo "INFO activity: built in $((SECONDS - start)) s"

# simulate NAME LOG PLUSARGS...: one run of the bench, which must end in BENCH PASS unless
# the window stops it
simulate() {
  local name=$1 log=$2
  shift 2
  local begin=$SECONDS
  (cd "$out" && timeout "$limit" obj/gtpu_gates "$@") > "$log" 2>&1
  local status=$?
  [[ $status -ne 124 ]] || fail "$name timed out after $limit s (log $log)"
  [[ $status -eq 0 ]] || fail "$name crashed (exit $status, log $log)"
  echo "INFO activity: $name took $((SECONDS - begin)) s"
}

passed() {
  grep -qE "BENCH FAIL|%Error|Assertion failed" "$1" && return 1
  [[ $(grep -vE "^- |^\s*$" "$1" | tail -1) == "BENCH PASS" ]]
}

# further runs of the bench that must pass on the netlists
for test in "${extra[@]}"; do
  simulate "$test run" "$out/${test}.log" +test="$test"
  passed "$out/${test}.log" || fail "the $test run fails on the netlists (log $out/${test}.log)"
  echo "PASS activity: the $test run passes on the netlists"
done

# workload window
simulate "workload run" "$out/workload_full.log" +test=workload
passed "$out/workload_full.log" || fail "the workload run fails on the netlists (log $out/workload_full.log)"
from=$(awk '$1 == "FIGURE" && $2 == "workload_start_ns" { print $3 }' "$out/workload_full.log")
to=$(awk '$1 == "FIGURE" && $2 == "workload_end_ns" { print $3 }' "$out/workload_full.log")
[[ -n $from && -n $to ]] || fail "the workload run printed no window (log $out/workload_full.log)"
simulate "workload dump" "$out/workload_dump.log" +test=workload +dump_from_ns="$from" +dump_to_ns="$to" \
  +dump_file=workload.vcd
grep -q "^WINDOW" "$out/workload_dump.log" || fail "the workload dump ended before its window"

# idle window
# The idle run has no quiet stretch as long as the workload window, and its longest busy
# stretch holds back-pressure with partitions awake. We take its longest quiet stretch at
# the ports instead, less 20 ns at the start so that the last clock gates have closed.
simulate "idle run" "$out/idle_full.log" +test=idle
passed "$out/idle_full.log" || fail "the idle run fails on the netlists (log $out/idle_full.log)"
read -r idle_from idle_to < <(awk -v margin=$margin_ns '$1 == "QUIET" && $3 - $2 > best {
    best = $3 - $2; from = $2 + margin; to = $3 } END { if (best > 0) print from, to }' "$out/idle_full.log")
[[ -n ${idle_from:-} ]] || fail "the idle run has no quiet stretch of 100 ns (log $out/idle_full.log)"
simulate "idle dump" "$out/idle_dump.log" +test=idle +dump_from_ns="$idle_from" +dump_to_ns="$idle_to" \
  +dump_file=idle.vcd
grep -q "^WINDOW" "$out/idle_dump.log" || fail "the idle dump ended before its window"

mkdir -p "$(dirname "$workload_vcd")" "$(dirname "$idle_vcd")"
mv "$out/workload.vcd" "$workload_vcd" && mv "$out/idle.vcd" "$idle_vcd" || fail "cannot move the VCDs"
echo "INFO activity: workload window $from to $to ns in $workload_vcd"
echo "INFO activity: idle window $idle_from to $idle_to ns in $idle_vcd"
echo "PASS activity: both runs pass on the netlists, $(( ${to%.*} - ${from%.*} )) ns of workload and" \
  "$(awk -v a="$idle_from" -v b="$idle_to" 'BEGIN { printf "%.0f", b - a }') ns of idle dumped"
