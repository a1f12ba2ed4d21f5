#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_keep_points.py
# Sorts the points of a miter into equal and changed
# ----------------------------------------------------------------------------

import argparse
import random
import re
import subprocess
import sys

from eco_equiv_verdict import names

WIDTH = 1024


def read_aiger(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header, rest = data.split(b"\n", 1)
    fields = header.split()
    if fields[0] != b"aig":
        sys.exit("not a binary AIGER file: %s" % path)
    maximum, inputs, latches, count, ands = (int(field) for field in fields[1:6])
    if latches:
        sys.exit("the miter has latches: %s" % path)
    outputs = []
    position = 0
    for _ in range(count):
        end = rest.index(b"\n", position)
        outputs.append(int(rest[position:end]))
        position = end + 1
    start = position
    gates = []
    for index in range(ands):
        values = []
        for _ in range(2):
            value = shift = 0
            while True:
                byte = rest[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            values.append(value)
        left = 2 * (inputs + index + 1)
        first = left - values[0]
        gates.append((first, first - values[1]))
    return {"max": maximum, "inputs": inputs, "outputs": outputs, "gates": rest[start:position]}, gates


def write_aiger(path, aiger, outputs):
    with open(path, "wb") as handle:
        handle.write(b"aig %d %d 0 %d %d\n" % (aiger["max"], aiger["inputs"], len(outputs),
                                                aiger["max"] - aiger["inputs"]))
        handle.write(b"".join(b"%d\n" % literal for literal in outputs))
        handle.write(aiger["gates"])


def simulate(aiger, gates, rounds, seed):
    """Outputs that differ under random inputs, by index."""
    generator = random.Random(seed)
    mask = (1 << WIDTH) - 1
    differ = set()
    for _ in range(rounds):
        values = [0] * (aiger["max"] + 1)
        for variable in range(1, aiger["inputs"] + 1):
            values[variable] = generator.getrandbits(WIDTH)
        variable = aiger["inputs"] + 1
        for first, second in gates:
            one = values[first >> 1] ^ (mask if first & 1 else 0)
            two = values[second >> 1] ^ (mask if second & 1 else 0)
            values[variable] = one & two
            variable += 1
        for index, literal in enumerate(aiger["outputs"]):
            if values[literal >> 1] ^ (mask if literal & 1 else 0):
                differ.add(index)
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("miter")
    parser.add_argument("mapping")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--simulate-only", action="store_true")
    args = parser.parse_args()

    aiger, gates = read_aiger(args.miter)
    labels = names(args.mapping)
    if len(labels) != len(aiger["outputs"]):
        sys.exit("FAIL: %d outputs against %d names" % (len(aiger["outputs"]), len(labels)))

    # Constant outputs need no solver, and random inputs find most changes
    open_points = [index for index, literal in enumerate(aiger["outputs"]) if literal != 0]
    if any(aiger["outputs"][index] == 1 for index in open_points):
        sys.exit("FAIL: a point differs in every state")
    different = simulate(aiger, gates, args.rounds, 1)
    open_points = [index for index in open_points if index not in different]
    print("points %d, differ under random inputs %d, left to the solver %d"
          % (len(labels), len(different), len(open_points)))

    # The solver stops at its first difference, which is taken out before the next call
    undecided = []
    calls = 0
    if args.simulate_only:
        undecided = open_points
        open_points = []
    while open_points:
        calls += 1
        path = "%s/open.aig" % args.work
        write_aiger(path, aiger, [aiger["outputs"][index] for index in open_points])
        try:
            run = subprocess.run(["yosys-abc", "-c", "read_aiger %s; strash; iprove; write_aiger %s/proved.aig"
                                  % (path, args.work)], capture_output=True, text=True, timeout=args.budget)
        except subprocess.TimeoutExpired:
            undecided = open_points
            break
        with open("%s/abc_%d.log" % (args.work, calls), "w") as handle:
            handle.write(run.stdout + run.stderr)
        found = re.search(r"SATISFIABLE \(output = (\d+)\)", run.stdout)
        if found and "UNSATISFIABLE" not in run.stdout:
            different.add(open_points.pop(int(found.group(1))))
            continue
        if run.returncode != 0:
            sys.exit("FAIL: the solver stopped with status %d" % run.returncode)
        proved, _ = read_aiger("%s/proved.aig" % args.work)
        undecided = [index for index, literal in zip(open_points, proved["outputs"]) if literal != 0]
        # A call over many points can leave a few that the same solver then
        # proves alone, so those are tried again while the set shrinks.
        if undecided and len(undecided) < len(open_points):
            open_points = undecided
            undecided = []
            continue
        break

    for index in sorted(different):
        print("different %s" % labels[index])
    for index in [] if args.simulate_only else undecided:
        print("not proved %s" % labels[index])
    print("points %d, equal %d, different %d, not proved %d, solver calls %d"
          % (len(labels), len(labels) - len(different) - len(undecided), len(different), len(undecided), calls))
    return 1 if undecided and not args.simulate_only else 0


if __name__ == "__main__":
    sys.exit(main())
