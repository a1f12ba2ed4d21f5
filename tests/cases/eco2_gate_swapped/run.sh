#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Second metal-only change with its port gate inverted
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

results=${ECO2_RESULTS:-build/eco2/flow}
plan=${ECO2_WORK:-build/eco2/metal}/plan.json
new=${ECO2_NETLIST:-build/eco2/synth/u3ta.synth.v}
work=build/tests/eco2_gate_swapped
mkdir -p "$work"

if [ ! -f "$plan" ] || [ ! -f "$results/6_final.v" ]; then
  echo "CASE FAIL: no plan or patched netlist, run make eco2-metal"
  exit 1
fi

# The spare that drives the port's buffer takes the master of the opposite
# polarity, which has the same pins.
python3 - "$plan" "$results/6_final.v" "$work/6_final.v" <<'PYTHON'
import json
import re
import sys

plan_path, netlist, copy = sys.argv[1:]
with open(plan_path) as listing:
    plan = json.load(listing)
net = plan['moves'][0]['net']
cell = next(item for item in plan['cells'] if net in item['pins'].values() and item['function'] != 'flop')
swaps = {'NAND': 'AND', 'AND': 'NAND', 'NOR': 'OR', 'OR': 'NOR'}
kind = re.match(r'[A-Z]+', cell['master']).group(0)
size = re.search(r'\d', cell['master']).group(0)
other = {('AND', '2'): 'AND2x2', ('NAND', '2'): 'NAND2x1', ('OR', '2'): 'OR2x2', ('NOR', '2'): 'NOR2x1',
         ('AND', '3'): 'AND3x1', ('NAND', '3'): 'NAND3x1', ('OR', '3'): 'OR3x1', ('NOR', '3'): 'NOR3x1'}
master = other[(swaps[kind], size)] + '_ASAP7_75t_L'
with open(netlist) as listing:
    text = listing.read()
text, count = re.subn(rf'^(\s*){cell["master"]} {cell["spare"]} ', rf'\g<1>{master} {cell["spare"]} ', text,
                      flags=re.M)
if count != 1:
    sys.exit(f'{cell["spare"]} not found once in {netlist}')
with open(copy, 'w') as listing:
    listing.write(text)
print(f'{cell["spare"]}: {cell["master"]} made {master}')
PYTHON

status=0
python3 scripts/metal_cone.py check --patched "$work/6_final.v" --new "$new" --plan "$plan" \
  > "$work/check.log" 2>&1 || status=$?
tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -q '^METAL PATCH FAIL: .*tun_out_error'; then
  echo "CASE FAIL: the check did not fail at tun_out_error"
  exit 1
fi
echo "CASE PASS"
