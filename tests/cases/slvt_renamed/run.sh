#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# SLVT share against a netlist renamed to SLVT
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

results=${FLOW_RESULTS:-build/flow}
netlist=$results/6_final.v
[ -f "$netlist" ] || netlist=$results/3_3_detail_place.v
work=build/tests/slvt_renamed
mkdir -p "$work"

# Every RVT cell of the netlist becomes its SLVT twin.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' "$netlist" > "$work/netlist.v"

status=0
python3 scripts/slvt_share.py "$work/netlist.v" > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -q '^FAIL  slvt_share  [0-9.]* % SLVT'; then
  echo "CASE FAIL: the SLVT netlist was not caught"
  exit 1
fi
echo "CASE PASS"
