#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_skew.sh
# core_clk skew at every corner
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

database=${SKEW_DB:-}
corners=${SKEW_CORNERS:-slow fast}
limit=${SKEW_MAX_PS:-80}
work=${SKEW_WORK:-build/own_checks/clock_skew}

fail() {
  echo "FAIL  clock_skew  $*"
  exit 1
}

[ -n "${PNR_CMD:-}" ]  || fail "no layout command in PNR_CMD"
[ -n "$database" ]     || fail "no database with a clock tree (SKEW_DB)"
[ -f "$database" ]     || fail "no database $database"
[[ "$limit" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "limit '$limit' is not a number of ps"
mkdir -p "$work"

worst=""
for corner in $corners; do
  SKEW_DB=$database CORNERS=$corner $PNR_CMD scripts/clock_skew.tcl > "$work/$corner.log" 2>&1
  status=$?
  line=$(grep -m1 '^SKEW ' "$work/$corner.log")
  case "$line" in
    "SKEW $corner sinks "*) echo "$line" ;;
    "SKEW ERROR "*)         fail "$corner: ${line#SKEW ERROR }" ;;
    *)                      fail "$corner: no result (exit $status, $work/$corner.log)" ;;
  esac
  [ "$status" -eq 0 ] || fail "$corner: layout tool exit $status, $work/$corner.log"
  spread=$(sed -E 's/.* spread ([0-9.]+) ps.*/\1/' <<< "$line")
  [[ "$spread" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "$corner: unparsed result: $line"
  if [ -z "$worst" ] || awk -v a="$spread" -v b="${worst%% *}" 'BEGIN { exit !(a > b) }'; then
    worst="$spread $corner"
  fi
done

figure="${worst%% *} ps at ${worst#* } over corners $corners, limit $limit ps"
awk -v a="${worst%% *}" -v b="$limit" 'BEGIN { exit !(a <= b) }' || fail "$figure"
echo "PASS  clock_skew  $figure"
