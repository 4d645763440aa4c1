#!/usr/bin/env bash
# Utilization and channels of one placed database; settings come in CHECK_* variables
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
limit=${CHECK_TIMEOUT:-1800}
database=${CHECK_ODB:-}

fail() {
  echo "FAIL utilization $database: $*"
  exit 1
}

command -v openroad >/dev/null || fail "missing tool openroad"
[[ -f $database ]] || fail "missing placed database"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
timeout "$limit" openroad -no_init -no_splash -threads 1 -exit "$here/utilization.tcl" > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL|INFO|  )" "$log"
[[ $status -ne 124 ]] || fail "timed out after $limit s"
if [[ $status -ne 0 ]] && ! grep -q "^FAIL" "$log"; then
  tail -5 "$log"
  fail "OpenROAD stopped (exit $status)"
fi
grep -q "^FAIL" "$log" && exit 1
grep -qE "^(PASS|INFO) utilization" "$log" || fail "no figure in the report"
exit 0
