#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_equiv_miter.py
# Builds the register-level miter of two cut netlists
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PORT = re.compile(r"^\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)\s*$")


def ports(path, top):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1] == "\\" + top
                continue
            if not inside or not line.lstrip().startswith("wire"):
                continue
            match = PORT.match(line)
            if match:
                found[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return found


def register(name):
    return name.split("$", 1)[0] if ".cut." in name else None


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden")
    parser.add_argument("revised")
    parser.add_argument("--points", help="registers to compare, one a line")
    parser.add_argument("--rename", help="golden and revised register names that differ, a pair a line")
    parser.add_argument("--tie-low", default="scan_en")
    parser.add_argument("--drop", default="scan_out")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    golden = ports(args.golden, "golden")
    revised = ports(args.revised, "revised")

    # Register names that the two syntheses chose differently
    rename = {}
    if args.rename:
        for line in open(args.rename):
            fields = line.split()
            if len(fields) == 2:
                rename[fields[0]] = fields[1]

    # Registers are matched by name, whatever flop suffix synthesis gave them
    def key(name, renames):
        reg = register(name)
        if reg is None:
            return name
        return (renames.get(reg, reg), name.split(".cut.", 1)[1])

    by_key = {}
    for name in revised:
        by_key.setdefault(key(name, {}), []).append(name)
    doubled = [names for names in by_key.values() if len(names) > 1]
    if doubled:
        sys.exit("register names given twice in the revised netlist: %s" % doubled[0])

    def revised_name(name):
        names = by_key.get(key(name, rename))
        return names[0] if names else None

    points = None
    if args.points:
        points = set()
        for line in open(args.points):
            fields = line.split()
            if fields:
                points.add(fields[-1])

    # Compare points
    compared, missing = [], []
    for name, (direction, width) in sorted(golden.items()):
        if direction != "output" or name == args.drop:
            continue
        if points is not None and register(name) not in points:
            continue
        other = revised_name(name)
        if revised.get(other) == (direction, width):
            compared.append((name, other, width))
        else:
            missing.append(name)

    if points is not None:
        covered = {register(name) for name, _, _ in compared}
        for point in sorted(points - covered):
            missing.append(point)

    # Inputs, shared where both sides have them
    golden_inputs = {name: width for name, (direction, width) in golden.items() if direction == "input"}
    revised_inputs = {name: width for name, (direction, width) in revised.items() if direction == "input"}
    golden_to_revised = {name: revised_name(name) for name in golden_inputs}
    shared = {revised_name(name) for name in golden_inputs if revised_name(name) in revised_inputs}

    lines = ["module eco_miter ("]
    decls, golden_pins, revised_pins = [], [], []

    for name, width in sorted(golden_inputs.items()):
        pin = golden_to_revised[name]
        if name == args.tie_low:
            golden_pins.append(".%s(1'b0)" % escaped(name))
            continue
        wire = ("in:" + pin) if pin in shared else ("golden:" + name)
        decls.append("  input [%d:0] %s;" % (width - 1, escaped(wire)))
        golden_pins.append(".%s(%s)" % (escaped(name), escaped(wire)))

    for name, width in sorted(revised_inputs.items()):
        if name == args.tie_low:
            revised_pins.append(".%s(1'b0)" % escaped(name))
            continue
        wire = ("in:" + name) if name in shared else ("revised:" + name)
        if name not in shared:
            decls.append("  input [%d:0] %s;" % (width - 1, escaped(wire)))
        revised_pins.append(".%s(%s)" % (escaped(name), escaped(wire)))

    body = []
    for index, (name, other, width) in enumerate(compared):
        decls.append("  output [%d:0] %s;" % (width - 1, escaped("diff:" + name)))
        body.append("  wire [%d:0] %s, %s;" % (width - 1, escaped("g%d" % index), escaped("r%d" % index)))
        body.append("  assign %s = %s ^ %s;" % (escaped("diff:" + name), escaped("g%d" % index), escaped("r%d" % index)))
        golden_pins.append(".%s(%s)" % (escaped(name), escaped("g%d" % index)))
        revised_pins.append(".%s(%s)" % (escaped(other), escaped("r%d" % index)))

    port_names = [decl.split("] ", 1)[1].rstrip(";") for decl in decls]
    lines.append(",\n".join("  " + name for name in port_names))
    lines.append(");")
    lines.extend(decls)
    lines.extend(body)
    lines.append("  golden g (\n    " + ",\n    ".join(golden_pins) + "\n  );")
    lines.append("  revised r (\n    " + ",\n    ".join(revised_pins) + "\n  );")
    lines.append("endmodule")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("compared outputs %d, bits %d" % (len(compared), sum(width for _, _, width in compared)))
    print("golden inputs %d, revised inputs %d, shared %d" % (len(golden_inputs), len(revised_inputs), len(shared)))
    for name in missing:
        print("unmatched %s" % name)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
