#!/usr/bin/env bash
# Scan shift through every chain of one level's netlist in Icarus
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=build/checks/scan
limit=7200
top=gtpu_top
count=12
models=()
while getopts "o:t:m:l:c:" option; do
  case $option in
    m) models+=("$OPTARG") ;;
    l) top=$OPTARG ;;
    c) count=$OPTARG ;;
    o) out=$OPTARG ;;
    t) limit=$OPTARG ;;
    *) echo "FAIL scan: unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))

fail() {
  echo "FAIL scan: $*"
  exit 1
}

for tool in iverilog vvp yosys python3 timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[[ $# -gt 0 ]] || fail "no netlists given"
for file in "$@" "${models[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
mkdir -p "$out"

# chains from the netlist
python3 "$here/scan_chains.py" --top "$top" --chains "$count" --workdir "$out" --wrapper "$out/scan_shift_dut.v" \
  "$@" > "$out/chains.txt"
status=$?
grep "^FAIL" "$out/chains.txt" && exit 1
[[ $status -eq 0 ]] || fail "chain trace crashed (exit $status)"
plusargs=()
while read -r tag chain length inverted; do
  [[ $tag == CHAIN ]] || continue
  plusargs+=("+length$chain=$length" "+invert$chain=$inverted")
done < "$out/chains.txt"
[[ ${#plusargs[@]} -eq $((2 * count)) ]] || fail "expected $count chains, traced $(( ${#plusargs[@]} / 2 ))"

# shift
source "$here/kit_models.sh"
libraries=$(kit_models "$out/cells" gates) || fail "cell models not found under $FLOW_HOME"
# shellcheck disable=SC2086
if ! iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS="$count" -o "$out/scan.vvp" "$here/scan_shift_tb.sv" \
    "$out/scan_shift_dut.v" "$@" "${models[@]}" $libraries \
    > "$out/build.log" 2>&1; then
  grep -E "error" "$out/build.log" | sort -u | head -20
  fail "Icarus could not build $top (log $out/build.log)"
fi
timeout "$limit" vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/shift.log" 2>&1
status=$?
grep -E "^  " "$out/shift.log"
[[ $status -ne 124 ]] || fail "timed out after $limit s"
[[ $status -eq 0 ]] || fail "simulation crashed (exit $status, log $out/shift.log)"

passed=$(grep -c "^SCAN PASS" "$out/shift.log")
sed -n 's/^SCAN \(PASS\|FAIL\) /\1 scan /p' "$out/shift.log"
if [[ $passed -ne $count ]]; then
  fail "$passed of $count chains of $top shift correctly"
fi
echo "PASS scan: $count of $count chains of $top shift correctly"
