#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Timing gap table against a flow list short of one endpoint
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

gap=${GAP_DIR:-build/timing_gap}
signoff=${SIGNOFF_TIMING:-build/signoff/u3ta/timing/func}
work=build/tests/timing_gap_end_missing
mkdir -p "$work"

# The flow's worst setup end is taken out of its list, so the sign-off's
# worst hundred name an end that the flow lacks.
[ -f "$gap/flow_setup.txt" ] && [ -f "$gap/flow_hold.txt" ] ||
  { echo "CASE FAIL: no flow lists in $gap, run make timing-gap first"; exit 1; }
worst=$(awk '/\((MET|VIOLATED)\) *$/ && (best == "" || $(NF - 1) < low) { low = $(NF - 1); best = $1 }
             END { print best }' "$gap/flow_setup.txt")
[ -n "$worst" ] || { echo "CASE FAIL: no endpoint in $gap/flow_setup.txt"; exit 1; }
grep -vF "$worst " "$gap/flow_setup.txt" > "$work/flow_setup.txt"
cp "$gap/flow_hold.txt" "$work/flow_hold.txt"

status=0
python3 scripts/timing_gap.py --signoff "$signoff" --flow "$work" > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -q 'endpoints missing on one side'; then
  echo "CASE FAIL: the missing endpoint was not caught"
  exit 1
fi
echo "CASE PASS"
