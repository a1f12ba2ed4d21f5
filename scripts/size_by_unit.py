#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# size_by_unit.py
# Cells and registers of a flat netlist by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import gzip
import os
import re
import sys

# ----------------------------------------------------------------------------
# Pin directions from Liberty
# ----------------------------------------------------------------------------


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def read_netlist(path):
    text = open(path).read()
    body = re.split(r"\bendmodule\b", text)[0]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net
        instances.append((master, name.lstrip("\\"), connections))
    return instances


def unit_of(name):
    top = name.split(".")[0]
    top = re.sub(r"\[\d+\]$", "", top)
    return top if "." in name else None


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty-dir", required=True)
    arguments = parser.parse_args()

    libraries = glob.glob(os.path.join(arguments.liberty_dir, "*SS*")) + \
        glob.glob(os.path.join(arguments.liberty_dir, "fake*.lib"))
    directions = read_directions(libraries)
    instances = read_netlist(arguments.netlist)
    if not instances:
        sys.exit("no instances read from " + arguments.netlist)

    drivers = {}
    loads = collections.defaultdict(list)
    for index, (master, name, connections) in enumerate(instances):
        if master not in directions:
            sys.exit("no Liberty cell for " + master)
        for pin, net in connections.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = directions[master].get(pin, directions[master].get(base))
            if direction is None:
                sys.exit("no direction for %s/%s" % (master, pin))
            if direction == "output":
                drivers[net] = index
            else:
                loads[net].append(index)

    # Registers, clock gates and macros keep their unit in their names.
    # Every other cell goes to the unit of the nearest register or macro
    # that it drives, found breadth-first from all of them at once.
    label = [None] * len(instances)
    frontier = []
    for index, (master, name, connections) in enumerate(instances):
        unit = unit_of(name)
        if unit:
            label[index] = unit
            frontier.append(index)
    while frontier:
        following = []
        for index in frontier:
            master, name, connections = instances[index]
            for pin, net in connections.items():
                source = drivers.get(net)
                if source is None or label[source] is not None:
                    continue
                if directions[master].get(pin, "input") == "output":
                    continue
                label[source] = label[index]
                following.append(source)
        frontier = following

    cells = collections.Counter()
    registers = collections.Counter()
    for index, (master, name, connections) in enumerate(instances):
        unit = label[index] or "(top level)"
        cells[unit] += 1
        if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
            registers[unit] += 1

    print("%-22s %8s %10s" % ("Unit", "Cells", "Registers"))
    for unit, count in cells.most_common():
        print("%-22s %8d %10d" % (unit, count, registers[unit]))
    print("%-22s %8d %10d" % ("Total", sum(cells.values()), sum(registers.values())))


if __name__ == "__main__":
    main()
