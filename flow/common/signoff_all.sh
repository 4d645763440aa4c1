#!/usr/bin/env bash
# make signoff: release 1.1's B1 database of every level from a clean checkout, the sign-off
# command on each level, the project's own checks on the B1 hierarchy, and the hand-off.
#
# B1 rests on B0, which rests on A0, so both are rebuilt first:
#   A0 (0.96 GHz): the partitions' routed bases and the top's closure round (close1)
#   B0 (1.0 GHz):  the ECO rounds, lane and parser round 1, the top's rounds 1 and 2
#   B1 (1.0 GHz):  the parser's IPv4 options patch and every level's spare cells
# A0 and B0 were signed off with release 1.0 (run signoff-2) and are not judged again here.
#
# The sign-off command compares a release's figures with runs/signoff.csv, and records them
# only in a run that is not a release. So each configuration whose name has rows in
# runs/signoff.csv gets a release run (--release), and one without gets a run that records
# its figures (--record) and then a release run against them. SIGNOFF_ARGS, when set,
# replaces that choice for every run, and no second run follows.
#
# Steps that do not need each other's results run side by side:
#   1  lane and parser to their A0 views, which the top's base reads
#   2  the top to its routed base, its closure round and its ECO rounds, then its B1 once the
#      partitions' B1 views are there, its timing report, its sign-off and, beside that, the
#      own checks and the hand-off; beside the top, each partition's ECO round, its B1, its
#      timing report, its B1 views and its sign-off
#   3  the release runs of the configurations that were recorded in this run
# A step whose input failed is not started; every other step runs. Each step's output is in
# build/signoff-all/STEP.log and its verdict in build/signoff-all/steps.txt. The script fails
# at the end if any step failed. SIGNOFF_JOBS_LEVEL (3) and SIGNOFF_JOBS_TOP (6) are the
# cores that each sign-off run of a partition and of the top uses.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
make=${MAKE:-make}
jobs_level=${SIGNOFF_JOBS_LEVEL:-3}
jobs_top=${SIGNOFF_JOBS_TOP:-6}
log=build/signoff-all
mkdir -p "$log"
rm -f "$log"/steps.txt "$log"/done-* "$log"/recorded-*
: > "$log/steps.txt"

# step NAME COMMAND...: runs the command with its output in NAME.log and notes the verdict
step() {
  local name=$1
  shift
  echo "$(date +%F\ %T) start $name" | tee -a "$log/steps.txt"
  if "$@" > "$log/$name.log" 2>&1; then
    echo "$(date +%F\ %T) pass $name" | tee -a "$log/steps.txt"
  else
    echo "$(date +%F\ %T) FAIL $name (exit $?)" | tee -a "$log/steps.txt"
    return 1
  fi
}

# signoff_step NAME CONFIG OUT JOBS [VARS...]: the sign-off command on one level; a
# configuration without recorded figures is recorded, and noted for a release run later
signoff_step() {
  local name=$1 config=$2 out=$3 jobs=$4
  shift 4
  local config_name args
  config_name=$(basename "$config" .toml)
  if [[ -n ${SIGNOFF_ARGS+set} ]]; then
    read -r -a args <<< "$SIGNOFF_ARGS"
  elif grep -q "^$config_name," runs/signoff.csv; then
    args=(--release)
  else
    args=(--record)
    echo "$config $jobs $*" > "$log/recorded-$name"
  fi
  step "$name" signoff run "$config" --out "$out" -j "$jobs" "${args[@]}" "$@"
}

# wait_for FILE...: until each file exists (a step of another branch has ended)
wait_for() {
  local file
  for file in "$@"; do
    while [[ ! -e $file ]]; do sleep 30; done
  done
}

# phase 1
step b1-src $make --no-print-directory b1-src || exit 1
step lane-views $make --no-print-directory lane-views &
step parser-views $make --no-print-directory parser-views &
wait

lane_views=$root/build/gtpu_lane/views
parser_views=$root/build/gtpu_parser/views
# phase 2
(
  if step top-finish $make --no-print-directory top-finish \
      top_ORFS_ARGS="LANE_VIEWS=$lane_views PARSER_VIEWS=$parser_views" &&
    step top-close1 $make --no-print-directory top-close1 &&
    step top-eco1 $make --no-print-directory top-eco1 &&
    step top-eco2 $make --no-print-directory top-eco2; then
    wait_for "$log/done-lane-b1-views" "$log/done-parser-b1-views"
    if grep -q " pass lane-b1-views\$" "$log/steps.txt" && grep -q " pass parser-b1-views\$" "$log/steps.txt" &&
      step top-b1 $make --no-print-directory top-b1 &&
      step top-b1-report $make --no-print-directory top-b1-report; then
      (
        wait_for "$log/done-signoff-lane-b1" "$log/done-signoff-parser-b1"
        signoff_step signoff-top-b1 signoff/gtpu_top_b1.toml build/signoff-top-b1 "$jobs_top"
        touch "$log/done-signoff-top-b1"
      ) &
      step checks-b1 $make --no-print-directory checks-b1 &
      # The hand-off's views are built beside the sign-off, and the copy waits for its
      # extraction.
      (
        step handoff-views $make --no-print-directory top-b1-views &&
          wait_for "$log/done-signoff-top-b1" &&
          step handoff $make --no-print-directory handoff-B1-copy
      ) &
      wait
    fi
  fi
) &
for level in lane parser; do
  (
    if step "$level-eco1" $make --no-print-directory "$level-eco1" &&
      step "$level-b1" $make --no-print-directory "$level-b1" &&
      step "$level-b1-report" $make --no-print-directory "$level-b1-report"; then
      # the top's B1 takes the partition from these views, whose GDS is the one that the
      # partition's sign-off judges
      step "$level-b1-views" $make --no-print-directory "$level-b1-views"
      touch "$log/done-$level-b1-views"
      signoff_step "signoff-$level-b1" "signoff/gtpu_${level}_b1.toml" "build/signoff-$level-b1" "$jobs_level"
    fi
    touch "$log/done-$level-b1-views" "$log/done-signoff-$level-b1"
  ) &
done
wait

# phase 3: a release run of each configuration recorded above, whose record run passed
for recorded in "$log"/recorded-*; do
  [[ -e $recorded ]] || continue
  name=${recorded#"$log"/recorded-}
  grep -q " pass $name\$" "$log/steps.txt" || continue
  read -r config jobs vars < "$recorded"
  # shellcheck disable=SC2086
  step "release-$name" signoff run "$config" --out "build/release-${name#signoff-}" -j "$jobs" --release $vars &
done
wait

if grep -q " FAIL " "$log/steps.txt"; then
  echo "signoff: failed:$(grep " FAIL " "$log/steps.txt" | awk '{printf " %s", $4}')"
  exit 1
fi
echo "signoff: every level of B1 and every check passed"
