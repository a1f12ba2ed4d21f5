#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Scan shift against a netlist with one chain link cut
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
: "${SIM_GATE:?give the netlist simulation command, as the Makefile does}"

results=${FLOW_RESULTS:-build/flow}
netlist=$results/6_final.v
[ -f "$netlist" ] || netlist=$results/3_3_detail_place.v
work=build/tests/scan_link_cut
mkdir -p "$work"

# The scan input of flop 1000 of chain 3 is tied low.
flop=$(awk -F'\t' '$1 == 3 && $2 == 1000 { gsub(/\\/, "", $4); print $4 }' "$results/reports/scan_order.tsv")
[ -n "$flop" ] || { echo "CASE FAIL: no flop 1000 on chain 3"; exit 1; }
FLOP=$flop awk '
  BEGIN { name = "\\" ENVIRON["FLOP"] " " }
  index($0, name) { inside = 1 }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut++ }
  inside && /;/ { inside = 0 }
  { print }
  END { if (cut != 1) exit 1 }' "$netlist" > "$work/netlist.v" ||
  { echo "CASE FAIL: the link of $flop was not cut"; exit 1; }

status=0
SCAN_NETLIST="$work/netlist.v" SCAN_REPORT="$results/reports/scan_chains.txt" SCAN_WORK="$work/run" \
  scripts/scan_shift.sh > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -q '^FAIL  scan_shift  chain 3 ('; then
  echo "CASE FAIL: the cut link was not caught"
  exit 1
fi
echo "CASE PASS"
