#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Macro place check against a macro moved by one site
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

reference=${MACRO_REFERENCE:-build/releases/1.3.2/build/flow/6_final.def}
layout=${MACRO_LAYOUT:-build/flow/6_final.def}
lefs=${MACRO_LEFS:?}
work=build/tests/macro_moved
macro=u_tx_queue.u_data_low.u_ram
mkdir -p "$work"

for def in "$reference" "$layout"; do
  if [ ! -f "$def" ]; then
    echo "CASE FAIL: no DEF $def"
    exit 1
  fi
done

# The macro moves one placement site (54 nm) to the right and keeps its
# orientation and status.
awk -v macro="$macro" '
  /^COMPONENTS / { components = 1 }
  /^END COMPONENTS/ { components = 0 }
  components && $1 == "-" && $2 == macro && match($0, /\( -?[0-9]+ /) {
    x = substr($0, RSTART + 2, RLENGTH - 3) + 54
    $0 = substr($0, 1, RSTART + 1) x substr($0, RSTART + RLENGTH - 1)
    moved++
  }
  { print }
  END { exit moved != 1 }
' "$layout" > "$work/6_final.def" || { echo "CASE FAIL: $macro is not placed once in $layout"; exit 1; }

status=0
python3 scripts/macro_places.py "$reference" "$work/6_final.def" --lef $lefs > "$work/check.log" 2>&1 || status=$?
grep -F "$macro " "$work/check.log" | grep -v '^MACRO PLACES' || true
tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -Eq "^MACRO PLACES FAIL: .*[:,] $macro(,|$)"; then
  echo "CASE FAIL: the check did not fail on $macro"
  exit 1
fi
echo "CASE PASS"
