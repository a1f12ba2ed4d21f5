#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# ECO change list against a moved cell and a rerouted untouched net
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

results=${FLOW_RESULTS:-build/flow}
work=build/tests/eco_cell_moved
mkdir -p "$work"

# The first placed component moves by one site, and the first wire of the
# first routed net, which the ECO does not touch, moves by one track.
awk '
  /^COMPONENTS / { components = 1 }
  /^END COMPONENTS/ { components = 0 }
  /^NETS / { nets = 1 }
  /^END NETS/ { nets = 0 }
  components && !moved && /\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/ {
    match($0, /\+ PLACED \( -?[0-9]+ /)
    x = substr($0, RSTART + 10, RLENGTH - 11) + 54
    $0 = substr($0, 1, RSTART + 9) x substr($0, RSTART + RLENGTH - 1)
    moved = 1
  }
  nets && !rerouted && /\+ ROUTED M[0-9] \( [0-9]+ [0-9]+ / {
    match($0, /ROUTED M[0-9] \( [0-9]+ /)
    x = substr($0, RSTART + 11, RLENGTH - 12) + 36
    $0 = substr($0, 1, RSTART + 10) x substr($0, RSTART + RLENGTH - 1)
    rerouted = 1
  }
  { print }
  END { if (!moved || !rerouted) exit 1 }' "$results/5_3_eco.def" > "$work/spoiled.def" ||
  { echo "CASE FAIL: the DEF was not spoiled"; exit 1; }

status=0
python3 scripts/eco_changes.py "$results/5_2_route.def" "$work/spoiled.def" > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -q '1 cells moved, 1 untouched nets rerouted'; then
  echo "CASE FAIL: the spoiled DEF was not caught"
  exit 1
fi
echo "CASE PASS"
