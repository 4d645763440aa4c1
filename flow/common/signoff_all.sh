#!/usr/bin/env bash
# make signoff: both databases of every level from a clean checkout, the sign-off command on
# each, and the project's own checks on each.
#
#   A0 (0.96 GHz): the partitions' routed bases and the top's closure round (close1)
#   B0 (1.0 GHz):  the ECO rounds, lane and parser round 1, the top's rounds 1 and 2
#
# Steps that do not need each other's results run side by side, in four phases:
#   1  lane and parser to their views
#   2  the top to its routed base and closure round, then its ECO rounds; beside it, each
#      partition's A0 sign-off, its ECO round and its B0 sign-off
#   3  the top's A0 and B0 sign-offs (they read the partitions' reports of phase 2), and the
#      own checks on A0 and then on B0
#   4  the hand-off views of both databases
# A step whose input failed is not started; every other step runs. Each step's output is in
# build/signoff-all/STEP.log and its verdict in build/signoff-all/steps.txt. The script fails
# at the end if any step failed.
#
# SIGNOFF_ARGS (default --record --release) goes to every sign-off run; SIGNOFF_JOBS_LEVEL
# (3) and SIGNOFF_JOBS_TOP (6) are the cores each sign-off run uses.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
make=${MAKE:-make}
read -r -a signoff_args <<< "${SIGNOFF_ARGS:---record --release}"
jobs_level=${SIGNOFF_JOBS_LEVEL:-3}
jobs_top=${SIGNOFF_JOBS_TOP:-6}
log=build/signoff-all
mkdir -p "$log"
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

# signoff_step NAME CONFIG OUT JOBS [VARS...]: the sign-off command on one level
signoff_step() {
  local name=$1 config=$2 out=$3 jobs=$4
  shift 4
  step "$name" signoff run "$config" --out "$out" -j "$jobs" "${signoff_args[@]}" "$@"
}

# phase 1
step lane-views $make --no-print-directory lane-views &
step parser-views $make --no-print-directory parser-views &
wait

lane_views=$root/build/gtpu_lane/views
parser_views=$root/build/gtpu_parser/views
# phase 2
(
  step top-finish $make --no-print-directory top-finish \
    top_ORFS_ARGS="LANE_VIEWS=$lane_views PARSER_VIEWS=$parser_views" &&
    step top-close1 $make --no-print-directory top-close1 &&
    step top-eco1 $make --no-print-directory top-eco1 &&
    step top-eco2 $make --no-print-directory top-eco2
) &
for level in lane parser; do
  (
    signoff_step "signoff-$level" "signoff/gtpu_$level.toml" "build/signoff-$level" "$jobs_level"
    step "$level-eco1" $make --no-print-directory "$level-eco1" &&
      signoff_step "signoff-$level-eco1" "signoff/gtpu_${level}_eco.toml" "build/signoff-$level-eco1" "$jobs_level"
  ) &
done
wait

# phase 3
signoff_step signoff-top signoff/gtpu_top.toml build/signoff-top "$jobs_top" &
signoff_step signoff-top-eco2 signoff/gtpu_top_eco.toml build/signoff-top-eco2 "$jobs_top" -D variant=eco2 &
(
  step checks $make --no-print-directory checks
  step checks-eco $make --no-print-directory checks-eco
) &
wait

# phase 4
step handoff $make --no-print-directory handoff

if grep -q " FAIL " "$log/steps.txt"; then
  echo "signoff: failed:$(grep " FAIL " "$log/steps.txt" | awk '{printf " %s", $4}')"
  exit 1
fi
echo "signoff: every level of both databases and every check passed"
