#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Power breakdown of idle at SS against workload at TT
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

source=build/own_checks/power_breakdown
work=build/tests/power_breakdown_corner_mixed
mkdir -p "$work"
for file in "$source"/{idle_slow,workload_typical}.{tsv,log}; do
  [ -f "$file" ] || { echo "CASE FAIL: no $file, run make power-breakdown first"; exit 1; }
done

status=0
python3 scripts/power_breakdown.py --run idle "$source/idle_slow.tsv" "$source/idle_slow.log" \
  --run workload "$source/workload_typical.tsv" "$source/workload_typical.log" > "$work/check.log" 2>&1 || status=$?
tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q '^BREAKDOWN FAIL runs of different corners: idle slow, workload typical$' "$work/check.log"; then
  echo "CASE FAIL: runs of two corners were taken into one table"
  exit 1
fi
echo "CASE PASS"
