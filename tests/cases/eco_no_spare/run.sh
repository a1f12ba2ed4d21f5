#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Metal-only change with no spare cell in reach
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

results=${FLOW_RESULTS:-build/flow}
patch=${ECO_WORK:-build/eco/metal}/patch.json
work=build/tests/eco_no_spare
mkdir -p "$work"

if [ ! -f "$patch" ]; then
  echo "CASE FAIL: no derived patch in $patch, run make eco-metal-case"
  exit 1
fi

# Every spare group lies more than 1 um from the cells that the patch joins,
# so the map must stop on the first gate.
status=0
python3 scripts/metal_patch.py map --base "$results/6_final.v" --def "$results/6_final.def" --patch "$patch" \
  --reach 1 --out "$work/plan.json" --tcl "$work/plan.tcl" > "$work/map.log" 2>&1 || status=$?

tail -1 "$work/map.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/map.log" | grep -q '^METAL PATCH FAIL: no free .* spare within 1 um'; then
  echo "CASE FAIL: the map did not stop for want of a spare"
  exit 1
fi
if [ -s "$work/plan.tcl" ]; then
  echo "CASE FAIL: the map wrote a plan"
  exit 1
fi
echo "CASE PASS"
