#!/usr/bin/env bash
# Flat timing of gtpu_top with its partitions in OpenSTA, every mode at SS and FF
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=build/checks/flat
limit=3600
modes="func shift capture"
while getopts "n:p:c:k:o:t:m:" option; do
  case $option in
    n) read -r top_netlist parser_netlist lane_netlist <<< "$OPTARG" ;;
    p) read -r top_spef parser_spef lane_spef <<< "$OPTARG" ;;
    c) sdc_prefix=$OPTARG ;;
    k) capture_sdc=$OPTARG ;;
    o) out=$OPTARG ;;
    t) limit=$OPTARG ;;
    m) modes=$OPTARG ;;
    *) echo "FAIL flat: unknown option"; exit 1 ;;
  esac
done

fail() {
  echo "FAIL flat: $*"
  exit 1
}

command -v sta >/dev/null || fail "missing tool sta"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -n ${top_netlist:-} && -n ${lane_netlist:-} ]] || fail "three netlists must be given"
[[ -n ${top_spef:-} && -n ${lane_spef:-} ]] || fail "three parasitics files must be given"
[[ -n ${sdc_prefix:-} ]] || fail "no constraints given"
# Capture is timed by this check alone, so its constraints may sit apart from the modes' files.
capture_sdc=${capture_sdc:-${sdc_prefix}capture.sdc}
mkdir -p "$out"

# Every level's own parasitics go on its instances.
spefs=". $top_spef u_parser $parser_spef"
for lane in 0 1 2 3; do
  spefs="$spefs u_lane$lane $lane_spef"
done

failed=0
for mode in $modes; do
  for corner in SS FF; do
    log=$out/${mode}_$corner.log
    # Skew and insertion delay belong to the functional clock tree.
    tree=0
    [[ $mode == func ]] && tree=1
    sdc=$sdc_prefix$mode.sdc
    [[ $mode == capture ]] && sdc=$capture_sdc
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=gtpu_top \
      FLAT_NETLISTS="$top_netlist $parser_netlist $lane_netlist" FLAT_SPEFS="$spefs" \
      FLAT_SDC="$sdc" FLAT_CLOCK_TREE=$tree FLAT_SKEW_MAX=100 FLAT_LATENCY_MAX=595 FLAT_PIN_LATENCY_MAX=${FLAT_PIN_LATENCY_MAX:-300} \
      timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$here/flat_timing.tcl" > "$log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL|INFO) " "$log"
    if [[ $status -eq 124 ]]; then
      echo "FAIL flat $mode $corner: timed out after $limit s"
      failed=1
    elif [[ $status -ne 0 ]]; then
      grep -q "^FAIL" "$log" || echo "FAIL flat $mode $corner: OpenSTA stopped (exit $status, log $log)"
      failed=1
    elif ! grep -q "^PASS flat hold" "$log"; then
      echo "FAIL flat $mode $corner: no verdict in $log"
      failed=1
    fi
  done
done

if [[ $failed -ne 0 ]]; then
  echo "FAIL flat: see $out"
  exit 1
fi
echo "PASS flat: setup, hold, skew and insertion delay in every mode at SS and FF"
