#!/usr/bin/env bash
# make signoff: both databases of every level from a clean checkout, the sign-off command on
# each, the project's own checks on each, and the hand-off of both.
#
#   A0 (0.96 GHz): the partitions' routed bases and the top's closure round (close1)
#   B0 (1.0 GHz):  the ECO rounds on A0, lane and parser round 1, the top's rounds 1 and 2
#
# The sign-off command compares a release's figures with runs/signoff.csv, and records them
# only in a run that is not a release. So each configuration whose name has rows in
# runs/signoff.csv gets a release run (--release), and one without gets a run that records
# its figures (--record) and then a release run against them. SIGNOFF_ARGS, when set,
# replaces that choice for every run, and no second run follows.
#
# Steps that do not need each other's results run side by side:
#   1  lane and parser to their A0 views, which the top's base reads
#   2  the top to its routed base and its closure round; then the own checks on A0, the
#      top's A0 sign-off (once the partitions' are done) and its hand-off views, and the
#      top's ECO rounds once the partitions' B0 views are there, its B0 sign-off and, beside
#      that, the own checks on B0 and its hand-off views. Beside the top, each partition's
#      A0 sign-off, and its ECO round, B0 views and B0 sign-off
#   3  the hand-off of both databases, and the release runs of the configurations that were
#      recorded in this run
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
step lane-views $make --no-print-directory lane-views &
step parser-views $make --no-print-directory parser-views &
wait

lane_views=$root/build/gtpu_lane/views
parser_views=$root/build/gtpu_parser/views
# phase 2
(
  if step top-finish $make --no-print-directory top-finish \
      top_ORFS_ARGS="LANE_VIEWS=$lane_views PARSER_VIEWS=$parser_views" &&
    step top-close1 $make --no-print-directory top-close1; then
    step checks $make --no-print-directory checks &
    (
      wait_for "$log/done-signoff-lane" "$log/done-signoff-parser"
      signoff_step signoff-top signoff/gtpu_top.toml build/signoff-top "$jobs_top"
      touch "$log/done-signoff-top"
    ) &
    step handoff-views-a0 $make --no-print-directory top-close1-views &
    wait_for "$log/done-lane-eco1-views" "$log/done-parser-eco1-views"
    if grep -q " pass lane-eco1-views\$" "$log/steps.txt" && grep -q " pass parser-eco1-views\$" "$log/steps.txt" &&
      step top-eco1 $make --no-print-directory top-eco1 &&
      step top-eco2 $make --no-print-directory top-eco2 &&
      step top-eco2-report $make --no-print-directory top-eco2-report; then
      (
        wait_for "$log/done-signoff-lane-eco1" "$log/done-signoff-parser-eco1"
        signoff_step signoff-top-eco2 signoff/gtpu_top_eco.toml build/signoff-top-eco2 "$jobs_top"
        touch "$log/done-signoff-top-eco2"
      ) &
      step checks-eco $make --no-print-directory checks-eco &
      step handoff-views-b0 $make --no-print-directory top-eco2-views &
    fi
    wait
  fi
  touch "$log/done-signoff-top" "$log/done-signoff-top-eco2"
) &
for level in lane parser; do
  (
    signoff_step "signoff-$level" "signoff/gtpu_$level.toml" "build/signoff-$level" "$jobs_level"
    touch "$log/done-signoff-$level"
  ) &
  (
    if step "$level-eco1" $make --no-print-directory "$level-eco1" &&
      step "$level-eco1-report" $make --no-print-directory "$level-eco1-report"; then
      # the top's ECO rounds take the partition from these views, whose GDS is the one that
      # the partition's sign-off judges
      step "$level-eco1-views" $make --no-print-directory "$level-eco1-views"
      touch "$log/done-$level-eco1-views"
      signoff_step "signoff-$level-eco1" "signoff/gtpu_${level}_eco.toml" "build/signoff-$level-eco1" "$jobs_level"
    fi
    touch "$log/done-$level-eco1-views" "$log/done-signoff-$level-eco1"
  ) &
done
wait

# phase 3: the hand-off of both databases from the views built above and the sign-offs'
# extraction, and a release run of each configuration recorded above, whose record run passed
if grep -q " pass handoff-views-a0\$" "$log/steps.txt" && grep -q " pass signoff-top\$" "$log/steps.txt"; then
  step handoff-a0 $make --no-print-directory handoff-A0-copy &
fi
if grep -q " pass handoff-views-b0\$" "$log/steps.txt" && grep -q " pass signoff-top-eco2\$" "$log/steps.txt"; then
  step handoff-b0 $make --no-print-directory handoff-B0-copy &
fi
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
echo "signoff: every level of both databases and every check passed"
