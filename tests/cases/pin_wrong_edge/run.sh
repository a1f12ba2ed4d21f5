#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Placed check against a hub pin moved east
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
: "${PNR_CMD:?give the layout command, as the Makefile does}"

results=${FLOW_RESULTS:-build/flow}
work=build/tests/pin_wrong_edge
mkdir -p "$work"

# hub_in_valid keeps its height and moves to the east edge of the die.
east=$(awk '/^DIEAREA/ { print $7 }' "$results/3_3_detail_place.def")
awk -v east="$east" '
  /^ *- hub_in_valid / { pin = 1 }
  pin && /PLACED/ { sub(/PLACED \( [0-9-]+ /, "PLACED ( " east " "); sub(/ [NSEW] ;/, " W ;"); pin = 0 }
  { print }' "$results/3_3_detail_place.def" > "$work/placed.def"

status=0
CHECK_PLACED="$work/placed.def" CHECK_FLOORPLAN="$results/2_1_floorplan.def" FLOW_RESULTS="$results" \
  $PNR_CMD scripts/check_placed.tcl > "$work/check.log" 2>&1 || status=$?

grep -E '^(PASS|FAIL|CHECK)' "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q '^FAIL  pin_sides' "$work/check.log"; then
  echo "CASE FAIL: the moved pin was not caught"
  exit 1
fi
echo "CASE PASS"
