#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Clock skew check against a limit of 1 ps
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
: "${PNR_CMD:?give the layout command, as the Makefile does}"

results=${FLOW_RESULTS:-build/flow}
database=${SKEW_DB:-$(ls "$results"/[456]_*.odb 2>/dev/null | sort | tail -1)}
[ -n "$database" ] || { echo "CASE FAIL: no database with a clock tree in $results"; exit 1; }
work=build/tests/skew_threshold
mkdir -p "$work"

status=0
SKEW_DB=$database SKEW_MAX_PS=1 SKEW_WORK="$work/run" scripts/clock_skew.sh > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -q '^FAIL  clock_skew  [0-9.]* ps at .*, limit 1 ps$'; then
  echo "CASE FAIL: a skew over 1 ps was not caught"
  exit 1
fi
echo "CASE PASS"
