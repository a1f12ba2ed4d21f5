#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_check.py
# Liberty model of u3ta against the routed block
# ----------------------------------------------------------------------------

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}

# Interfaces by port name, first match wins
INTERFACES = [
    ("hub_in", re.compile(r"hub_in_")),
    ("hub_out", re.compile(r"hub_out_")),
    ("tun_in", re.compile(r"tun_in_")),
    ("tun_out", re.compile(r"tun_out_")),
    ("ring", re.compile(r"ring_(in|out)_")),
    ("scan", re.compile(r"scan_")),
    ("resets", re.compile(r"(core|ring)_rst_n$")),
]

# Quantity, its label, and whether the worst is the largest. Each is read
# for rising and falling data.
QUANTITIES = [
    ("setup", "input setup", True),
    ("hold", "input hold", True),
    ("output_max", "clock to output, max", True),
    ("output_min", "clock to output, min", False),
]
EDGES = ["rise", "fall"]

SESSION_TIMEOUT_S = 1800


def fail(message):
    print(f"FAIL  model_check  {message}")
    sys.exit(1)


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return None


def write_shell(netlist, shell):
    """One-instance top with the block's ports passed straight through."""
    text = netlist.read_text()
    start = text.find("module u3ta (")
    if start < 0:
        fail(f"no module u3ta in {netlist}")
    body = text[start:text.index("endmodule", start)]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", body, re.M)
    if not declarations:
        fail(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module u3ta_shell ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  u3ta u_block (\n{connections}\n  );")
    lines.append("endmodule")
    shell.write_text("\n".join(lines) + "\n")


def run_session(command, side, corner, work):
    environment = dict(os.environ, CORNERS=corner, MODEL_CHECK_SIDE=side,
                       MODEL_CHECK_WORK=str(work))
    log = work / f"{side}_{corner}.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(command + ["scripts/model_check.tcl"], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        fail(f"{side} session at {corner} ran past {SESSION_TIMEOUT_S} s, see {log}")
    table = work / f"{side}_{corner}.tsv"
    if status != 0 or not table.exists():
        fail(f"{side} session at {corner} ended with {status}, see {log}")
    return read_table(table)


def read_table(path):
    rows = {}
    lines = path.read_text().splitlines()
    for line in lines[1:]:
        fields = line.split("\t")
        port, direction, clock = fields[:3]
        keys = [(quantity, edge) for quantity, _, _ in QUANTITIES for edge in EDGES]
        values = {}
        for key, field in zip(keys, fields[3:3 + len(keys)]):
            values[key] = None if field == "-" else float(field)
        register, arrival = fields[3 + len(keys):]
        rows[port] = (direction, clock, values, register, None if arrival == "-" else float(arrival))
    return rows


def worst(values, largest):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return max(values) if largest else min(values)


def number(value):
    return "n/a" if value is None else f"{value:.1f}"


def simple_table(heading, rows):
    widths = [max(len(line[column]) for line in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule, ""]


def main():
    if "PNR_CMD" not in os.environ:
        fail("PNR_CMD is not set; give the layout command, as the Makefile does")
    command = shlex.split(os.environ["PNR_CMD"])
    results = Path(os.environ.get("FLOW_RESULTS", "build/flow"))
    views = Path(os.environ.get("VIEWS_RESULTS", "build/views"))
    work = Path(os.environ.get("MODEL_CHECK_WORK", "build/model_check"))
    corners = os.environ.get("MODEL_CHECK_CORNERS", "slow fast").split()
    limit = float(os.environ.get("MODEL_CHECK_LIMIT_PS", "5"))

    needed = [results / "6_final.v", results / "6_final.spef", views / "u3ta.lef"]
    needed += [views / f"u3ta_{corner}.lib" for corner in corners]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))

    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.tsv"):
        stale.unlink()
    write_shell(results / "6_final.v", work / "u3ta_shell.v")

    # Block first, because the shell takes each port's clock from it
    tables = {}
    for corner in corners:
        block = run_session(command, "block", corner, work)
        model = run_session(command, "model", corner, work)
        tables[corner] = (block, model)

    problems = []
    largest = (0.0, None)
    summary = {}
    untimed = set()
    for corner, (block, model) in tables.items():
        for port in sorted(set(block) | set(model)):
            interface = interface_of(port)
            if interface is None:
                problems.append(f"{port} belongs to no interface")
                continue
            if port not in block or port not in model:
                problems.append(f"{port} is missing from the {'model' if port in block else 'block'} at {corner}")
                continue
            block_values = block[port][2]
            model_values = model[port][2]
            if all(value is None for value in block_values.values()) and \
               all(value is None for value in model_values.values()):
                untimed.add(port)
                continue
            for quantity, label, is_largest in QUANTITIES:
                for edge in EDGES:
                    ours, theirs = block_values[(quantity, edge)], model_values[(quantity, edge)]
                    if ours is None and theirs is None:
                        continue
                    name = f"{port} {label}, {edge}, at {corner}"
                    if ours is None or theirs is None:
                        side = "model" if theirs is None else "block"
                        problems.append(f"{name}: no path in the {side}")
                        continue
                    difference = theirs - ours
                    if abs(difference) > abs(largest[0]):
                        largest = (difference, name)
                    if abs(difference) > limit:
                        problems.append(f"{name}: block {ours:.1f} ps, model {theirs:.1f} ps")
                    entry = summary.setdefault((interface, quantity), {}).setdefault(corner, ([], []))
                    entry[0].append(ours)
                    entry[1].append(theirs)

    # Clock arrival at the registers behind the data ports, block side
    arrivals = {}
    for corner, (block, _) in tables.items():
        for port, (_, clock, _, register, arrival) in block.items():
            if arrival is None or interface_of(port) in (None, "resets"):
                continue
            arrivals.setdefault(clock, {}).setdefault(corner, {})[register] = arrival

    # Table by interface, for the integration notes
    heading = ["Interface", "Requirement"]
    for corner in corners:
        label = CORNER_NAMES.get(corner, corner)
        heading += [f"{label} block", f"{label} model", f"{label} diff"]
    rows = []
    for interface, _ in INTERFACES:
        for quantity, label, is_largest in QUANTITIES:
            if (interface, quantity) not in summary:
                continue
            row = [f"``{interface}``", label]
            for corner in corners:
                ours, theirs = summary[(interface, quantity)].get(corner, ([], []))
                ours, theirs = worst(ours, is_largest), worst(theirs, is_largest)
                difference = None if ours is None or theirs is None else theirs - ours
                row += [number(ours), number(theirs), number(difference)]
            rows.append(row)
    widths = [max(len(line[column]) for line in [heading] + rows) for column in range(len(heading))]
    text = simple_table(heading, rows)

    heading = ["Clock", "Registers"]
    for corner in corners:
        label = CORNER_NAMES.get(corner, corner)
        heading += [f"{label} mean", f"{label} min", f"{label} max"]
    rows = []
    for clock in sorted(arrivals):
        registers = {name for found in arrivals[clock].values() for name in found}
        row = [f"``{clock}``", str(len(registers))]
        for corner in corners:
            values = list(arrivals[clock].get(corner, {}).values())
            if values:
                row += [number(sum(values) / len(values)), number(min(values)), number(max(values))]
            else:
                row += ["n/a"] * 3
        rows.append(row)
    text += simple_table(heading, rows)
    if largest[1]:
        text.append(f"Largest difference over every port: {largest[0]:+.2f} ps ({largest[1]}).")
    if untimed:
        text.append(f"Untimed on both sides: {', '.join(sorted(untimed))}.")
    for problem in problems:
        text.append(f"Over {limit:g} ps or missing: {problem}")
    report = work / "model_check.rst"
    report.write_text("\n".join(text) + "\n")
    print("\n".join(text))

    if problems:
        fail(f"{len(problems)} differences over {limit:g} ps or missing, first: {problems[0]}")
    if largest[1] is None:
        fail("no port was timed")
    print(f"PASS  model_check  largest difference {largest[0]:+.2f} ps ({largest[1]}), limit {limit:g} ps")


if __name__ == "__main__":
    main()
