#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Model check against one clock-to-output arc scaled
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
: "${PNR_CMD:?give the layout command, as the Makefile does}"

results=${FLOW_RESULTS:-build/flow}
views=${VIEWS_RESULTS:-build/views}
work=${MODEL_CHECK_WORK:-build/tests/model_arc_scaled}
for view in u3ta.lef u3ta_slow.lib; do
  [ -f "$views/$view" ] || { echo "CASE FAIL: no $view in $views, run make views"; exit 1; }
done
mkdir -p "$work/views"
cp "$views/u3ta.lef" "$work/views/"

# The early rise of ring_out_valid, the first cell_rise table of its pin,
# becomes 10% slower. Every other arc keeps its value.
awk '
  /pin\("ring_out_valid"\)/ { pin = 1 }
  pin && /cell_rise\(/      { table = 1; pin = 0 }
  table && /values\(/       { values = 1 }
  values {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+\.?[0-9]*/)) {
      out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) * 1.1)
      line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
    if ($0 ~ /\);/) { values = 0; table = 0 }
  }
  { print }' "$views/u3ta_slow.lib" > "$work/views/u3ta_slow.lib"

if cmp -s "$views/u3ta_slow.lib" "$work/views/u3ta_slow.lib"; then
  echo "CASE FAIL: the arc of ring_out_valid was not found in the model"
  exit 1
fi

status=0
FLOW_RESULTS="$results" VIEWS_RESULTS="$work/views" MODEL_CHECK_WORK="$work/check" MODEL_CHECK_CORNERS=slow \
  python3 scripts/model_check.py > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! grep -q '^Over 5 ps or missing: ring_out_valid clock to output, min, rise, at slow' "$work/check.log" \
   || ! tail -1 "$work/check.log" | grep -q '^FAIL  model_check  '; then
  echo "CASE FAIL: the scaled arc of ring_out_valid was not caught"
  exit 1
fi
echo "CASE PASS"
