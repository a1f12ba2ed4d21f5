#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation through every chain
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/flow/3_3_detail_place.v}
report=${SCAN_REPORT:-build/flow/reports/scan_chains.txt}
work=${SCAN_WORK:-build/own_checks/scan_shift}
chains=8

fail() {
  echo "FAIL  scan_shift  $*"
  exit 1
}

[ -n "${SIM_GATE:-}" ] || fail "no netlist simulation command in SIM_GATE"
[ -f "$netlist" ]      || fail "no netlist $netlist"
[ -f "$report" ]       || fail "no chain report $report"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# Rows of the report: chain, domain, flops, end cell, first flop
lengths=$(awk -v chains=$chains '
  NR == 1 { next }
  NF == 5 && $1 == NR - 2 && $3 ~ /^[0-9]+$/ { printf "+length%d=%d ", $1, $3; rows++; next }
  { print "unparsed: " $0; exit 1 }
  END { if (rows != chains) { print "rows: " rows; exit 1 } }' "$report") ||
  fail "chain report $report, $lengths"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

models=$(scripts/cell_models.sh "$work/cellmodels") || fail "no kit cell models"

# shellcheck disable=SC2086
$SIM_GATE $models macros/ICGx1_ASAP7_75t_R.sv macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv \
  "$netlist" scripts/scan_shift_tb.sv $lengths > "$work/shift.log" 2>&1
status=$?

grep -q '^SHIFT DONE' "$work/shift.log" || fail "simulation ended without a result (exit $status, $work/shift.log)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep '^SHIFT chain' "$work/shift.log"
summary=$(awk -v chains=$chains '
  /^SHIFT chain/ {
    rows++; bits += $7
    if ($9 != 0 || $7 < 256) bad = bad sprintf(" chain %d (%d of %d bits wrong, first at cycle %d)", $3, $9, $7, $11)
    if (min == "" || $5 < min) min = $5
    if ($5 > max) max = $5
    flops += $5
  }
  END {
    if (rows != chains) { print "FAIL " rows " chains reported"; exit }
    if (bad != "") { print "FAIL" bad; exit }
    printf "PASS %d chains of %d to %d flops (%d in all) shift in exactly their length, %d bits compared\n", rows, min, max, flops, bits
  }' "$work/shift.log")

verdict=${summary%% *}
detail=${summary#* }
[ "$verdict" = PASS ] || fail "$detail"
[ "$status" -eq 0 ] || fail "simulator exit $status, $work/shift.log"
echo "PASS  scan_shift  $detail"
