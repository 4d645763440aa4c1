#!/usr/bin/env bash
# Hold slack at the partition pins of gtpu_top, flat against the partitions' views
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=build/checks/boundary
count=20
modes="func shift"
corners="FF SS"
jobs=3
while getopts "n:p:v:c:o:m:k:j:" option; do
  case $option in
    n) read -r top_netlist parser_netlist lane_netlist <<< "$OPTARG" ;;
    p) read -r top_spef parser_spef lane_spef <<< "$OPTARG" ;;
    v) view_dirs=$OPTARG ;;
    c) sdc_prefix=$OPTARG ;;
    o) out=$OPTARG ;;
    m) modes=$OPTARG ;;
    k) corners=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) echo "FAIL boundary: unknown option"; exit 1 ;;
  esac
done

fail() {
  echo "FAIL boundary: $*"
  exit 1
}

command -v sta >/dev/null || fail "missing tool sta"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ -n ${lane_netlist:-} && -n ${lane_spef:-} && -n ${view_dirs:-} && -n ${sdc_prefix:-} ]] ||
  fail "netlists, parasitics, view folders and constraints must be given"
mkdir -p "$out"

flat_spefs=". $top_spef u_parser $parser_spef"
for lane in 0 1 2 3; do
  flat_spefs="$flat_spefs u_lane$lane $lane_spef"
done

# one session for each model, mode and corner
session() {
  local model=$1 mode=$2 corner=$3 netlists spefs views=""
  local view=slow
  [[ $corner == FF ]] && view=fast
  if [[ $model == flat ]]; then
    netlists="$top_netlist $parser_netlist $lane_netlist"
    spefs=$flat_spefs
  else
    netlists=$top_netlist
    spefs=". $top_spef"
    for folder in $view_dirs; do
      views="$views $(ls "$folder"/*_$view.lib)"
    done
  fi
  BOUNDARY_MODEL=$model BOUNDARY_MODE=$mode BOUNDARY_CORNER=$corner BOUNDARY_NETLISTS="$netlists" \
    BOUNDARY_SPEFS="$spefs" BOUNDARY_VIEWS="$views" BOUNDARY_SDC="$sdc_prefix$mode.sdc" \
    BOUNDARY_OUT="$out/${model}_${mode}_$corner.csv" \
    sta -no_init -no_splash -threads 1 -exit "$here/boundary_hold.tcl" > "$out/${model}_${mode}_$corner.log" 2>&1 ||
    echo "FAIL boundary $model $mode $corner: OpenSTA stopped (log $out/${model}_${mode}_$corner.log)"
}
export -f session
export here out top_netlist parser_netlist lane_netlist top_spef flat_spefs view_dirs sdc_prefix

for mode in $modes; do
  for corner in $corners; do
    for model in flat views; do
      echo "$model $mode $corner"
    done
  done
done | xargs -P "$jobs" -L 1 bash -c 'session "$@"' _ | tee "$out/failures.txt"
[[ -s $out/failures.txt ]] && exit 1

# the worst partition pins each way, flat against views
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner: partition pin, flat hold slack, views hold slack, views less flat (ps)"
    join -t, -a 1 -e none -o 0,1.2,2.2 \
      <(awk -F, '{ print $1 "/" $2 "," $3 ":" $4 }' "$out/flat_${mode}_$corner.csv" | sort -t, -k1,1) \
      <(awk -F, '{ print $1 "/" $2 "," $4 }' "$out/views_${mode}_$corner.csv" | sort -t, -k1,1) |
      awk -F, -v count="$count" '
        { split($2, flat, ":"); if (flat[2] == "unconstrained") next
          side = ($1 ~ /^u_parser/ ? "parser " : "lane ") flat[1]
          difference = ($3 ~ /^-?[0-9.]+$/) ? sprintf("%+.1f", $3 - flat[2]) : "-"
          print side "," flat[2] "," $1 "," $3 "," difference }' |
      sort -t, -k1,1 -k2,2g |
      awk -F, -v count="$count" '{ if (++seen[$1] <= count) printf "  %-14s %-28s %8s %14s %8s\n", $1, $3, $2, $4, $5 }'
  done
done
