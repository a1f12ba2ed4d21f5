#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Tracker high-water check against an entry limit of 1
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
: "${HIGH_WATER_BUILD:?give the bench build command, as the Makefile does}"
: "${HIGH_WATER_BENCH:?give the bench that the build command makes}"

work=${ENTRY_CASE_DIR:-build/tests/entry_limit_low}
mkdir -p "$work"

# The live limit is the tracker size, so only the entry limit can fail.
status=0
HIGH_WATER_DIR="$work/run" ENTRY_LIMIT=1 LIVE_LIMIT=32 \
  scripts/entry_high_water.sh > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" |
     grep -q '^FAIL  entry_high_water  highest entry \([2-9]\|[1-9][0-9]\+\) in .*, limit 1, live entries [0-9]* in .*, limit 32$'; then
  echo "CASE FAIL: a tracker entry above 1 was not caught"
  exit 1
fi
echo "CASE PASS"
