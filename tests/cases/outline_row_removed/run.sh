#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Placed check against a core one row short
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
: "${PNR_CMD:?give the layout command, as the Makefile does}"

results=${FLOW_RESULTS:-build/flow}
work=build/tests/outline_row_removed
mkdir -p "$work"

# The top row of the placed DEF is left out, so the core is one row lower
# than the frozen outline.
top=$(awk '/^ROW / { if ($5 > top) top = $5 } END { print top }' "$results/3_3_detail_place.def")
awk -v top="$top" '!(/^ROW / && $5 == top) { print }' "$results/3_3_detail_place.def" > "$work/placed.def"

status=0
CHECK_PLACED="$work/placed.def" CHECK_FLOORPLAN="$results/2_1_floorplan.def" FLOW_RESULTS="$results" \
  $PNR_CMD scripts/check_placed.tcl > "$work/check.log" 2>&1 || status=$?

grep -E '^(PASS|FAIL|CHECK)' "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q '^FAIL  frozen_outline' "$work/check.log"; then
  echo "CASE FAIL: the short core was not caught"
  exit 1
fi
echo "CASE PASS"
