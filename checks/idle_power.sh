#!/usr/bin/env bash
# Idle standard-cell power of gtpu_top against full load, from two VCDs of the final netlists
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=build/checks/power
limit=3600
share_limit=15
annotated_min=95
while getopts "n:p:c:w:i:s:o:t:" option; do
  case $option in
    n) netlists=$OPTARG ;;
    p) read -r top_spef parser_spef lane_spef <<< "$OPTARG" ;;
    c) sdc=$OPTARG ;;
    w) workload_vcd=$OPTARG ;;
    i) idle_vcd=$OPTARG ;;
    s) scope=$OPTARG ;;
    o) out=$OPTARG ;;
    t) limit=$OPTARG ;;
    *) echo "FAIL power: unknown option"; exit 1 ;;
  esac
done

fail() {
  echo "FAIL power: $*"
  exit 1
}

command -v sta >/dev/null || fail "missing tool sta"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -n ${netlists:-} && -n ${lane_spef:-} && -n ${sdc:-} && -n ${scope:-} ]] || fail "netlists, parasitics, constraints and scope must be given"
[[ -n ${workload_vcd:-} && -n ${idle_vcd:-} ]] || fail "both VCDs must be given"
mkdir -p "$out"

spefs=". $top_spef u_parser $parser_spef"
for lane in 0 1 2 3; do
  spefs="$spefs u_lane$lane $lane_spef"
done

# The runs use OpenSTA itself, which OpenROAD embeds with the same read_vcd and report_power,
# because OpenROAD's link flattens the hierarchy and read_spef -path then finds no partition.
declare -A standard
for run in workload idle; do
  vcd=$workload_vcd
  [[ $run == idle ]] && vcd=$idle_vcd
  POWER_RUN=$run POWER_TOP=gtpu_top POWER_NETLISTS="$netlists" POWER_SPEFS="$spefs" POWER_SDC="$sdc" \
    POWER_VCD="$vcd" POWER_SCOPE="$scope" POWER_ANNOTATED_MIN=$annotated_min \
    timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$here/idle_power.tcl" > "$out/$run.log" 2>&1
  status=$?
  grep "^FAIL" "$out/$run.log" && exit 1
  [[ $status -ne 124 ]] || fail "$run run timed out after $limit s"
  line=$(grep "^POWER $run " "$out/$run.log")
  [[ $status -eq 0 && -n $line ]] || fail "$run run ended without a figure (exit $status, log $out/$run.log)"
  read -r _ _ _ value _ macro _ total _ annotated _ drivers <<< "$line"
  standard[$run]=$value
  printf "INFO power %s: standard cells %.3f mW, macros %.3f mW, %s of %s driving pins annotated from %s\n" \
    $run "$(awk "BEGIN { print $value * 1000 }")" "$(awk "BEGIN { print $macro * 1000 }")" "$annotated" "$drivers" "$vcd"
done

awk -v idle="${standard[idle]}" -v full="${standard[workload]}" -v limit=$share_limit 'BEGIN {
  if (full <= 0) { print "FAIL power: no standard-cell power under full load"; exit 1 }
  share = 100 * idle / full
  verdict = share <= limit ? "PASS" : "FAIL"
  printf "%s power: idle standard-cell power %.3f mW is %.1f%% of full load %.3f mW (limit at most %g%%)\n",
    verdict, idle * 1000, share, full * 1000, limit
  exit verdict == "PASS" ? 0 : 1
}'
