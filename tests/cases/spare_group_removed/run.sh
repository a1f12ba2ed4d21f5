#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Spare distance against a layout without its corner group
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

results=${FLOW_RESULTS:-build/flow}
layout=$results/6_final.def
[ -f "$layout" ] || layout=$results/3_3_detail_place.def
limit=${SPARE_MAX_UM:-32}
work=build/tests/spare_group_removed
mkdir -p "$work"

# The group nearest the south-west corner of the core goes, whole. The next
# group lies about a tile further, so the corner cells must then fail.
python3 - "$layout" "$work/spoiled.def" <<'PYTHON' || { echo "CASE FAIL: the DEF was not spoiled"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S)
entries = re.findall(r"^\s*-\s+.*?;\n", section.group(2), re.M | re.S)
place = re.compile(r"^\s*-\s+spare_(\d+)_\S+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
corner = {}
for entry in entries:
    match = place.match(entry)
    if match:
        corner.setdefault(match.group(1), []).append(int(match.group(2)) + int(match.group(3)))
if not corner:
    sys.exit(1)
group = min(corner, key=lambda name: (min(corner[name]), name))
kept = [entry for entry in entries if not entry.lstrip().startswith(f"- spare_{group}_")]
body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
open(sys.argv[2], "w").write(text[:section.start()] + body + text[section.start(2) + len(section.group(2)):])
print(f"group {group} removed, {len(entries) - len(kept)} cells")
PYTHON

status=0
python3 scripts/spare_distance.py "$work/spoiled.def" --max-um "$limit" > "$work/check.log" 2>&1 || status=$?

tail -1 "$work/check.log"
if [ "$status" -ne 1 ] || ! tail -1 "$work/check.log" | grep -q '^FAIL  spare_distance  [0-9]* types beyond'; then
  echo "CASE FAIL: the missing group was not caught"
  exit 1
fi
echo "CASE PASS"
