#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_distance.py
# Distance from logic cells to the nearest spares
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

import numpy

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FUNCTION = re.compile(r"^([A-Z0-9]+?)(x\d+p?\d*|xp\d+)(f)?_ASAP7_75t_(R|L|SL)$")
TIES = ("TIELO", "TIEHI")


def fail(text):
    print(f"FAIL  spare_distance  {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def planned_types(path):
    """Functions of the masters in the spare_group setting"""
    with open(path) as handle:
        block = re.search(r"^set spare_group\s+\{(.*?)\}\}", handle.read(), re.M | re.S)
    if not block:
        fail(f"no spare_group in {path}")
    types = set()
    for master in re.findall(r"\S+_ASAP7_75t_\S+", block.group(1)):
        match = FUNCTION.match(master)
        if not match:
            fail(f"planned spare master {master} has no known function")
        types.add(match.group(1))
    return types


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.M | re.S)
    if len(entries) != int(section.group(1)):
        fail(f"{len(entries)} components read of {section.group(1)} declared")
    components = []
    for name, master, rest in entries:
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if not place:
            fail(f"component {name} is not placed")
        components.append((name, master, int(place.group(2)) / scale, int(place.group(3)) / scale))
    return components


# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------

def nearest(points, spares):
    """Manhattan distance from each point to the nearest spare"""
    best = numpy.empty(len(points))
    for start in range(0, len(points), 8192):
        chunk = points[start:start + 8192]
        distance = (numpy.abs(chunk[:, None, 0] - spares[None, :, 0])
                    + numpy.abs(chunk[:, None, 1] - spares[None, :, 1]))
        best[start:start + 8192] = distance.min(axis=1)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or final DEF")
    parser.add_argument("--max-um", type=float, required=True,
                        help="distance that no logic cell may exceed to a spare of any type")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with spare_group")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell sizes")
    options = parser.parse_args()

    if not os.path.isfile(options.layout):
        fail(f"no layout {options.layout}")
    lefs = options.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    sizes = lef_sizes(lefs)
    if not sizes:
        fail("no cell sizes in the LEF files")

    logic = []
    spares = {}
    for name, master, x, y in def_components(options.layout):
        if master not in sizes or PHYSICAL.match(master):
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        if name.startswith(options.prefix):
            match = FUNCTION.match(master)
            if not match:
                fail(f"spare {name} has master {master} of no known function")
            if match.group(1) not in TIES:
                spares.setdefault(match.group(1), []).append(centre)
        else:
            logic.append((name, centre))

    if not spares:
        fail(f"no spare cells named {options.prefix}* in {options.layout}")
    missing = planned_types(options.settings) - set(spares)
    if missing:
        fail(f"no spare of the planned types {', '.join(sorted(missing))}")
    if not logic:
        fail(f"no logic cells in {options.layout}")

    points = numpy.array([centre for _, centre in logic])
    print(f"{len(logic)} logic cells, {sum(len(v) for v in spares.values())} spares of {len(spares)} types, "
          f"limit {options.max_um:.1f} um")
    print(f"{'type':<8} {'spares':>7} {'p99 (um)':>9} {'worst (um)':>11}  farthest cell")
    over = []
    worst_all = 0.0
    for function in sorted(spares):
        distance = nearest(points, numpy.array(spares[function]))
        index = int(distance.argmax())
        worst = float(distance[index])
        worst_all = max(worst_all, worst)
        print(f"{function:<8} {len(spares[function]):>7} {numpy.percentile(distance, 99):>9.1f} "
              f"{worst:>11.1f}  {logic[index][0]}")
        if worst > options.max_um:
            over.append(f"{function} {worst:.1f} um at {logic[index][0]}")

    if over:
        fail(f"{len(over)} types beyond {options.max_um:.1f} um: " + ", ".join(over))
    print(f"PASS  spare_distance  every type within {worst_all:.1f} um of every logic cell, "
          f"limit {options.max_um:.1f} um")


if __name__ == "__main__":
    main()
