#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# SLVT share of the standard cells
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram_256x128", "fakeregfile_128x64"}


def fail(text):
    print(f"FAIL  slvt_share  {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Masters of a DEF or a Verilog netlist
# ----------------------------------------------------------------------------

def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail(f"{len(masters)} components read of {section.group(1)} declared")
    return masters


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            fail(f"unparsed statement: {' '.join(words)[:80]}")
        masters.append(match.group(1))
    return masters


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="final DEF or netlist")
parser.add_argument("--max-pct", type=float, default=35.0)
arguments = parser.parse_args()

try:
    with open(arguments.layout) as channel:
        text = channel.read()
except OSError as error:
    fail(f"cannot read {arguments.layout}: {error.strerror}")

masters = def_masters(text) if arguments.layout.endswith(".def") else verilog_masters(text)

flavours = {"R": 0, "L": 0, "SL": 0}
for master in masters:
    if master in MACROS or PHYSICAL.match(master):
        continue
    flavour = CELL.search(master)
    if not flavour:
        fail(f"cell {master} is neither a kit cell nor a macro")
    flavours[flavour.group(1)] += 1

total = sum(flavours.values())
if total == 0:
    fail(f"no standard cells in {arguments.layout}")
share = 100.0 * flavours["SL"] / total
print(f"{'flavour':<8} {'cells':>7}")
for name, count in flavours.items():
    print(f"{name:<8} {count:>7}")

figure = f"{share:.1f} % SLVT ({flavours['SL']} of {total} cells), limit {arguments.max_pct:g} %"
if share > arguments.max_pct:
    fail(figure)
print(f"PASS  slvt_share  {figure}")
