#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Power breakdown of a layout without one root gate
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

source=build/own_checks/power_breakdown
work=build/tests/power_breakdown_gate_missing
mkdir -p "$work"
for file in "$source/idle_typical.tsv" "$source/idle_typical.log"; do
  [ -f "$file" ] || { echo "CASE FAIL: no $file, run make power-breakdown first"; exit 1; }
done

# The ingress root gate is taken out, so its branch would fall to the root.
grep -v -P '^u_gate_ig\.u_icg\t' "$source/idle_typical.tsv" > "$work/idle.tsv"
[ "$(wc -l < "$work/idle.tsv")" -lt "$(wc -l < "$source/idle_typical.tsv")" ] ||
  { echo "CASE FAIL: the ingress root gate is not in $source/idle_typical.tsv"; exit 1; }

status=0
python3 scripts/power_breakdown.py --run idle "$work/idle.tsv" "$source/idle_typical.log" > "$work/check.log" 2>&1 || status=$?
tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q '^BREAKDOWN FAIL root gates not in the layout: u_gate_ig.u_icg$' "$work/check.log"; then
  echo "CASE FAIL: a missing root gate was not caught"
  exit 1
fi
echo "CASE PASS"
