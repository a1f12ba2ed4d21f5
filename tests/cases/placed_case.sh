# ----------------------------------------------------------------------------
# placed_case.sh
# Shared set-up and verdict of the placed check cases
# ----------------------------------------------------------------------------

# Sourced by a case's run.sh with CASE set to its folder name. The case
# writes $work/placed.def from $placed, then calls expect_fail.
set -euo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/../.."
: "${PNR_CMD:?give the layout command, as the Makefile does}"

results=${FLOW_RESULTS:-build/flow}
placed=$results/3_3_detail_place.def
work=build/tests/$CASE
mkdir -p "$work"

# expect_fail ITEM WHAT: the check must fail, and on ITEM
expect_fail() {
  local status=0
  CHECK_PLACED="$work/placed.def" CHECK_FLOORPLAN="$results/2_1_floorplan.def" FLOW_RESULTS="$results" \
    $PNR_CMD scripts/check_placed.tcl > "$work/check.log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL|CHECK)' "$work/check.log"
  if [ "$status" -ne 1 ] || ! grep -q "^FAIL  $1" "$work/check.log"; then
    echo "CASE FAIL: $2 was not caught"
    exit 1
  fi
  echo "CASE PASS"
}
