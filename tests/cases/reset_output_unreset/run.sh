#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Reset check against an output register without reset
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
: "${SIM_RTL:?give the simulation command, as the Makefile does}"

work=build/tests/reset_output_unreset
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch --quiet -d "$work/rtl" -p1 < tests/cases/reset_output_unreset/no_reset.patch

status=0
RESET_RTL="$work/rtl" RESET_WORK="$work/run" scripts/reset_xcheck.sh > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -q '^FAIL  reset_xcheck  .*[(, ]hub_out_last[,)]'; then
  echo "CASE FAIL: hub_out_last without reset was not caught"
  exit 1
fi
echo "CASE PASS"
