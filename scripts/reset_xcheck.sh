#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh
# Unknown control outputs after a minimum reset
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${RESET_RTL:-rtl}
work=${RESET_WORK:-build/own_checks/reset_xcheck}

fail() {
  echo "FAIL  reset_xcheck  $*"
  exit 1
}

[ -n "${SIM_RTL:-}" ] || fail "no simulation command in SIM_RTL"
mkdir -p "$work"

# The design's files, with the RTL taken from $rtl
files=$(python3 -c "
import json, os, sys
for name in json.load(open('design.json'))['files']:
    print(os.path.join(sys.argv[1], os.path.basename(name)) if name.startswith('rtl/') else name)
" "$rtl") || fail "design.json unreadable"
for file in $files; do
  [ -f "$file" ] || fail "no source $file"
done

# shellcheck disable=SC2086
$SIM_RTL $files macros/ICGx1_ASAP7_75t_R.sv scripts/reset_xcheck_tb.sv > "$work/xcheck.log" 2>&1
status=$?

grep '^XCHECK ' "$work/xcheck.log" | grep -v '^XCHECK DONE'
done_line=$(grep '^XCHECK DONE' "$work/xcheck.log") ||
  fail "simulation ended without a result (exit $status, $work/xcheck.log)"
read -r outputs unknown start end <<< "$(sed -E 's/^XCHECK DONE outputs ([0-9]+) unknown ([0-9]+) from ([0-9.]+) to ([0-9.]+) ns$/\1 \2 \3 \4/' <<< "$done_line")"
[[ "$unknown" =~ ^[0-9]+$ ]] || fail "unparsed result: $done_line"
[ "$status" -eq 0 ] || fail "simulator exit $status, $work/xcheck.log"

if [ "$unknown" -ne 0 ]; then
  names=$(awk '/^XCHECK .* is / { printf "%s%s", sep, $2; sep = ", " }' "$work/xcheck.log")
  first=$(awk '/^XCHECK .* is / { print $(NF - 1); exit }' "$work/xcheck.log")
  fail "$unknown of $outputs control outputs unknown after the reset ($names), first at $first ns"
fi
echo "PASS  reset_xcheck  all $outputs control outputs known from $start to $end ns"
