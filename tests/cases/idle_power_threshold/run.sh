#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Idle power check against a limit of 0.1 %
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
: "${SIM_ACTIVITY:?give the activity simulation command, as the Makefile does}"
: "${PNR_CMD:?give the layout command, as the Makefile does}"

results=${FLOW_RESULTS:-build/flow}
netlist=$results/6_final.v
[ -f "$netlist" ] || netlist=$results/3_3_detail_place.v
work=build/tests/idle_power_threshold
mkdir -p "$work"

status=0
POWER_NETLIST="$netlist" POWER_MAX_PCT=0.1 POWER_WORK="$work/run" \
  scripts/idle_power.sh > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -q '^FAIL  idle_power  idle .* is [0-9.]* % of workload .*, limit 0.1 %$'; then
  echo "CASE FAIL: idle power over 0.1 % was not caught"
  exit 1
fi
echo "CASE PASS"
