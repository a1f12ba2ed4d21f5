#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Standard-cell power of a layout by clock branch, kind of cell and component
# ----------------------------------------------------------------------------
"""Reads the instance lists that scripts/power_breakdown.tcl writes (one per
activity file) and sums their power by clock branch.

Branches follow the clock network from the clock ports: the tree above the
root gates ("core root"), the free-running branch, the ingress and egress
branches, the eight adapter branches and the ring domain. A register or macro
belongs to the branch that clocks it. A clock buffer or synthesized clock gate
belongs to the branch it sits in; a root gate to the branch it opens.
Combinational cells are shared among the branches of the registers and macros
that they feed (backwards from every data input through combinational logic,
split evenly); those that feed only output ports form the "ports" branch.
Every run must come from the same corner, which each total line names.

Power is the timer's figure for each instance: internal, switching (of the
nets that the instance drives) and leakage. Macros are reported apart and left
out of the standard-cell totals, as in the idle power check. The script stops
with an error on an unknown cell kind, a clock that ends in a logic cell, runs
of different corners, or a standard-cell total that differs from the timer's
summary line.
"""

import argparse
import collections
import re
import sys

ROOT_GATES = {
    "u_gate_free.u_icg": "free",
    "u_gate_ig.u_icg": "ingress",
    "u_gate_eg.u_icg": "egress",
}
for _a in range(4):
    # The layout database escapes the brackets of generate names.
    ROOT_GATES[f"adapter_gates\\[{_a}\\].u_gate_ig_adapter.u_icg"] = f"ingress adapter {_a}"
    ROOT_GATES[f"adapter_gates\\[{_a}\\].u_gate_eg_adapter.u_icg"] = f"egress adapter {_a}"

BRANCH_ORDER = (["core root", "free", "ingress", "egress"]
                + [f"ingress adapter {a}" for a in range(4)]
                + [f"egress adapter {a}" for a in range(4)]
                + ["ring", "ports", "constants", "spare"])
KINDS = ["clock", "register", "logic"]
CLOCK_PORTS = {"core_clk": "core root", "ring_clk": "ring"}

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|CKINV|HB)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE")

# Spare cells and their ties, whose clock and inputs are tied off
SPARE = re.compile(r"^spare_")
MACRO = re.compile(r"^fake")


def fail(message):
    print(f"BREAKDOWN FAIL {message}")
    sys.exit(1)


def read_instances(path):
    insts = {}
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line
                continue
            fields = line.split("\t")
            if len(fields) < 5:
                fail(f"unparsed line in {path}: {line[:80]}")
            name, master = fields[0], fields[1]
            try:
                power = [float(x) for x in fields[2:5]]
            except ValueError:
                fail(f"unparsed power in {path}: {line[:80]}")
            pins = []
            for pin in fields[5:]:
                parts = pin.split(":", 2)
                if len(parts) != 3:
                    fail(f"unparsed pin '{pin}' of {name}")
                pins.append(tuple(parts))
            insts[name] = (master, power, pins)
    if header is None:
        fail(f"no header in {path}")
    corner = re.match(r"#\s*corner\s+(\S+)", header)
    if not corner:
        fail(f"no corner in the header of {path}")
    return insts, header, corner.group(1)


def check_root_gates(insts):
    missing = [name for name in ROOT_GATES if name not in insts]
    if missing:
        fail(f"root gates not in the layout: {', '.join(missing)}")


def classify(insts):
    """Branch and kind of every cell (combinational cells get a branch set)."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, _, pins) in insts.items():
        for pin, direction, net in pins:
            if direction == "OUTPUT":
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    kind = {}
    branch = {}
    # Clock network, breadth first from each clock port
    for port, root in CLOCK_PORTS.items():
        todo = [(port, root)]
        while todo:
            net, current = todo.pop()
            for name, pin in loads.get(net, []):
                master = insts[name][0]
                if MACRO.match(master) or REGISTER.match(master):
                    if kind.get(name) == "register" and branch[name] != current:
                        fail(f"{name} is clocked from {branch[name]} and {current}")
                    kind[name] = "macro" if MACRO.match(master) else "register"
                    branch[name] = current
                    continue
                if not CLOCK_CELL.match(master):
                    fail(f"clock net {net} ends in logic cell {name} ({master}) at pin {pin}")
                if master.startswith("ICG") and pin != "CLK":
                    continue  # an enable that comes from a clock branch is data
                below = ROOT_GATES.get(name, current)
                kind[name] = "clock"
                branch[name] = below
                for pin2, direction, net2 in insts[name][2]:
                    if direction == "OUTPUT":
                        todo.append((net2, below))

    # Remaining cells
    for name, (master, _, _) in insts.items():
        if name in kind:
            continue
        if PHYSICAL.match(master):
            kind[name] = "physical"
        elif SPARE.match(name):
            kind[name] = "register" if REGISTER.match(master) else "logic"
            branch[name] = "spare" if REGISTER.match(master) else {"spare"}
        elif TIE.match(master):
            kind[name] = "logic"
            branch[name] = {"constants"}
        elif MACRO.match(master) or REGISTER.match(master):
            fail(f"{name} ({master}) has no clock from a clock port")
        else:
            kind[name] = "logic"
            branch[name] = set()

    # Combinational cells take the branches of the registers and macros that
    # they feed. A named net without a load instance is taken as an output
    # port.
    sinks = []
    for name, (master, _, pins) in insts.items():
        if kind[name] in ("register", "macro"):
            for pin, direction, net in pins:
                if direction != "OUTPUT" and net in drivers:
                    sinks.append((net, branch[name]))
    for net in drivers:
        if not loads.get(net) and not net.startswith("_"):
            sinks.append((net, "ports"))
    for branch_name in set(b for _, b in sinks):
        todo = [net for net, b in sinks if b == branch_name]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or kind[driver] != "logic" or "constants" in branch[driver]:
                continue
            branch[driver].add(branch_name)
            for pin, direction, net2 in insts[driver][2]:
                if direction != "OUTPUT":
                    todo.append(net2)
    return kind, branch


def summarise(insts, kind, branch):
    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    macros = [0.0, 0.0, 0.0]
    counts = collections.Counter()
    for name, (master, power, _) in insts.items():
        k = kind[name]
        if k == "macro":
            for i in range(3):
                macros[i] += power[i]
            continue
        if k == "physical":
            key = ("physical", "physical")
            for i in range(3):
                table[key][i] += power[i]
            counts[key] += 1
            continue
        owners = branch[name]
        if isinstance(owners, str):
            owners = {owners}
        if not owners:
            owners = {"unattributed"}
        share = 1.0 / len(owners)
        for owner in owners:
            key = (owner, k)
            for i in range(3):
                table[key][i] += power[i] * share
            counts[key] += share
    return table, macros, counts


def columns(power):
    """Internal, switching, leakage and total of one run, in uW."""
    return f" | {power[0]*1e6:10.1f} {power[1]*1e6:8.1f} {power[2]*1e6:8.1f} {sum(power)*1e6:8.1f}"


def timer_total(log):
    sums = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("Sequential", "Combinational", "Clock") and len(fields) >= 5:
                sums[fields[0]] = float(fields[4])
    if len(sums) != 3:
        fail(f"no power summary in {log}")
    return sum(sums.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "TSV", "LOG"), required=True,
                        help="activity name, instance list and the log with the timer's summary")
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of hold buffers")
    args = parser.parse_args()

    results = []
    corners = {}
    for run_name, tsv, log in args.run:
        insts, header, corners[run_name] = read_instances(tsv)
        # Idle power at SS is only a few percent below TT, so a run from the
        # other corner would pass for a change of the layout.
        if len(set(corners.values())) > 1:
            fail("runs of different corners: " + ", ".join(f"{name} {c}" for name, c in corners.items()))
        check_root_gates(insts)
        kind, branch = classify(insts)
        table, macros, counts = summarise(insts, kind, branch)
        total = sum(sum(v) for v in table.values())
        reference = timer_total(log)
        # The summary gives three digits a group: allow half a percent.
        if abs(total - reference) > 0.005 * reference + 1e-7:
            fail(f"{run_name}: standard cells sum to {total:.6g} W, the timer gives {reference:.6g} W")
        results.append((run_name, header, insts, kind, branch, table, macros, counts, total))

    corner = corners[args.run[0][0]]

    names = [r[0] for r in results]
    print(f"Standard-cell power at {corner} by clock branch and kind, in uW "
          "(internal / switching / leakage / total)")
    for r in results:
        print(f"  {r[0]}: {r[1].lstrip('# ')}")
    print()
    branches = [b for b in BRANCH_ORDER if any((b, k) in r[5] for r in results for k in KINDS)]
    extra = sorted({key[0] for r in results for key in r[5]} - set(BRANCH_ORDER) - {"physical"})
    head = f"{'branch':20s} {'kind':9s} {'cells':>7s}"
    for n in names:
        head += f" | {n + ' int':>10s} {'sw':>8s} {'leak':>8s} {'total':>8s}"
    print(head)
    grand = {n: [0.0] * 3 for n in names}
    for b in branches + extra + ["physical"]:
        kinds = ["physical"] if b == "physical" else KINDS
        branch_sum = {n: [0.0] * 3 for n in names}
        for k in kinds:
            key = (b, k)
            if not any(key in r[5] for r in results):
                continue
            line = f"{b:20s} {k:9s} {results[0][7][key]:7.0f}"
            for r in results:
                v = r[5].get(key, [0.0] * 3)
                for i in range(3):
                    branch_sum[r[0]][i] += v[i]
                    grand[r[0]][i] += v[i]
                line += columns(v)
            print(line)
        if b != "physical":
            line = f"{b:20s} {'all':9s} {'':7s}"
            for n in names:
                v = branch_sum[n]
                line += columns(v)
            print(line)
    line = f"{'standard cells':20s} {'all':9s} {'':7s}"
    for n in names:
        v = grand[n]
        line += columns(v)
    print(line)
    line = f"{'macros (apart)':20s} {'':9s} {'':7s}"
    for r in results:
        v = r[6]
        line += columns(v)
    print(line)

    # Leakage by threshold voltage, and the hold buffers
    print()
    print("Leakage by threshold voltage and kind, uW, first run's activity "
          "(leakage does not depend on it)")
    r = results[0]
    leak = collections.defaultdict(float)
    cells = collections.Counter()
    for name, (master, power, _) in r[2].items():
        k = r[3][name]
        if k in ("macro", "physical"):
            continue
        vt = master.rsplit("_", 1)[-1]
        group = "hold buffer" if name.startswith(args.hold_prefix) else k
        leak[(vt, group)] += power[2]
        cells[(vt, group)] += 1
    for key in sorted(leak):
        print(f"  {key[0]:3s} {key[1]:12s} {cells[key]:6d} cells {leak[key]*1e6:8.1f}")
    print()
    print("Hold buffers by branch of the registers they feed, with their power under each run (uW)")
    hold = collections.defaultdict(lambda: collections.defaultdict(float))
    hold_cells = collections.Counter()
    for r in results:
        for name, (master, power, _) in r[2].items():
            if not name.startswith(args.hold_prefix) or r[3][name] != "logic":
                continue
            owners = r[4][name] or {"unattributed"}
            share = 1.0 / len(owners)
            for owner in owners:
                hold[owner][r[0]] += sum(power) * share * 1e6
                if r is results[0]:
                    hold_cells[owner] += share
    for owner in sorted(hold, key=lambda o: -hold_cells[o]):
        print(f"  {owner:20s} {hold_cells[owner]:7.0f} cells " +
              " ".join(f"{n} {hold[owner][n]:8.1f}" for n in names))
    print()
    for r in results:
        print(f"TOTAL {r[0]} standard cells {r[8]*1e3:.3f} mW at {corner}")


if __name__ == "__main__":
    main()
