#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Metal-only change on release 1.4 with no spare in reach
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

results=${FLOW_RESULTS:-build/flow}
work=${METAL_CASE_DIR:-build/tests/metal_no_spare}
case_dir=tests/cases/metal_no_spare
clock=("u_tx_queue.queue_out[*" "u_tx_queue.queue_count[*")
mkdir -p "$work"
rm -f "$work"/plan*.json "$work"/plan*.tcl

for file in "$results/6_final.v" "$results/6_final.def"; do
  if [ ! -f "$file" ]; then
    echo "CASE FAIL: no $file, run make gds"
    exit 1
  fi
done

# The changed netlist is the layout's own with one new register of the
# transmit queue, the AND of the first slot's cut mark and tun_out_ready,
# on the clock leaf of queue_out[0].
python3 - "$results/6_final.v" "$case_dir/change.v" "$work/u3ta.changed.v" <<'PYTHON'
import re
import sys

netlist, change, copy = sys.argv[1:]
with open(netlist) as listing:
    text = listing.read()


def pin(register, name):
    found = re.findall(rf'\\{re.escape(register)}\S*\s+\(([^;]*)\);', text)
    if len(found) != 1:
        sys.exit(f'{register} is not in {netlist} once')
    net = re.search(rf'\.{name}\(([^)]*)\)', found[0])
    if not net:
        sys.exit(f'{register} has no pin {name}')
    return net.group(1).strip()


with open(change) as listing:
    cells = listing.read()
cells = cells.replace('@CUT@', pin('u_tx_queue.queue_cut[0]', 'QN'))
cells = cells.replace('@CLOCK@', pin('u_tx_queue.queue_out[0]', 'CLK'))
end = text.rindex('endmodule')
with open(copy, 'w') as listing:
    listing.write(text[:end] + cells + text[end:])
PYTHON

python3 scripts/metal_cone.py derive --base "$results/6_final.v" --new "$work/u3ta.changed.v" \
  --register 'u_tx_queue.case_mark*' --clock "${clock[@]}" --port-delay 3 --out "$work/patch.json" \
  > "$work/derive.log" 2>&1 || { cat "$work/derive.log"; echo "CASE FAIL: the change was not derived"; exit 1; }

# At the stage's own reach the change maps, so the stop below is for want of
# a spare alone.
python3 scripts/metal_cone.py map --base "$results/6_final.v" --def "$results/6_final.def" --patch "$work/patch.json" \
  --clock "${clock[@]}" --out "$work/plan_reach.json" --tcl "$work/plan_reach.tcl" > "$work/map_reach.log" 2>&1 || \
  { tail -1 "$work/map_reach.log"; echo "CASE FAIL: the change does not map at the stage's reach"; exit 1; }
tail -1 "$work/map_reach.log"

status=0
python3 scripts/metal_cone.py map --base "$results/6_final.v" --def "$results/6_final.def" --patch "$work/patch.json" \
  --clock "${clock[@]}" --reach 1 --out "$work/plan.json" --tcl "$work/plan.tcl" > "$work/map.log" 2>&1 || status=$?
tail -1 "$work/map.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/map.log" | grep -q '^METAL PATCH FAIL: no free .* spare within 1 um'; then
  echo "CASE FAIL: the map did not stop for want of a spare"
  exit 1
fi
if [ -e "$work/plan.tcl" ] || [ -e "$work/plan.json" ]; then
  echo "CASE FAIL: the map wrote a plan"
  exit 1
fi
echo "CASE PASS"
