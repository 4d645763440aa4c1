#!/usr/bin/env bash
# Four-state reset check of gtpu_top in Icarus, on RTL or on netlists
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=build/checks/xprop
limit=900
run_cycles=600
level=rtl
while getopts "go:t:r:" option; do
  case $option in
    g) level=gates ;;
    o) out=$OPTARG ;;
    t) limit=$OPTARG ;;
    r) run_cycles=$OPTARG ;;
    *) echo "FAIL xprop: unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[[ $# -gt 0 ]] || fail "no source files given"
for file in "$@"; do
  [[ -f $file ]] || fail "missing source $file"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

source "$here/kit_models.sh"
mkdir -p "$out"
libraries=$(kit_models "$out/cells" $level) || fail "cell models not found under $FLOW_HOME"

# build
# -g2012 for the RTL; Icarus skips the cells' specify blocks and copies the delayed signals
# of their timing checks, so the netlists simulate without delays.
# shellcheck disable=SC2086
if ! iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" "$here/xprop_tb.sv" "$@" $libraries \
    > "$out/build.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/build.log" | grep -E "error|sorry: [^c]" | sort -u | head -20
  fail "Icarus could not build gtpu_top ($(grep -c "error" "$out/build.log") errors, log $out/build.log)"
fi

# both release orders
passed=0
failed=0
for order in core_first reg_first; do
  timeout "$limit" vvp -n "$out/xprop.vvp" +order=$order +run=$run_cycles > "$out/$order.log" 2>&1
  status=$?
  verdict=$(grep -E "^XPROP (PASS|FAIL)" "$out/$order.log" | tail -1)
  grep -E "^  " "$out/$order.log"
  if [[ $status -eq 124 ]]; then
    echo "FAIL xprop $order: timed out after $limit s"
    failed=$((failed + 1))
  elif [[ $status -ne 0 || -z $verdict ]]; then
    echo "FAIL xprop $order: simulation ended without a verdict (exit $status, log $out/$order.log)"
    failed=$((failed + 1))
  elif [[ $verdict == "XPROP PASS"* ]]; then
    echo "PASS xprop ${verdict#XPROP PASS }"
    passed=$((passed + 1))
  else
    echo "FAIL xprop ${verdict#XPROP FAIL }"
    failed=$((failed + 1))
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "FAIL xprop: $failed of 2 release orders failed"
  exit 1
fi
echo "PASS xprop: both release orders"
