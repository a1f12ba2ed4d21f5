#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Placed check against one macro turned R180
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
: "${PNR_CMD:?give the layout command, as the Makefile does}"

results=${FLOW_RESULTS:-build/flow}
work=build/tests/macro_rotated
mkdir -p "$work"

# The first R0 data macro of the placed DEF is turned to R180 (DEF S).
awk '!done && /^ *- [^ ]+ fakeram_256x128 .* N ;$/ { sub(/ N ;$/, " S ;"); done = 1 } { print }' \
  "$results/3_3_detail_place.def" > "$work/placed.def"

status=0
CHECK_PLACED="$work/placed.def" CHECK_FLOORPLAN="$results/2_1_floorplan.def" FLOW_RESULTS="$results" \
  $PNR_CMD scripts/check_placed.tcl > "$work/check.log" 2>&1 || status=$?

grep -E '^(PASS|FAIL|CHECK)' "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q '^FAIL  macro_orientation' "$work/check.log"; then
  echo "CASE FAIL: the rotated macro was not caught"
  exit 1
fi
echo "CASE PASS"
