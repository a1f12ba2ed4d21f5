#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_gap.py
# Flow slack against sign-off slack on the worst endpoints
# ----------------------------------------------------------------------------
"""Gap between the flow's and the sign-off's slack, flow minus sign-off, in ps.

Takes the worst endpoints of each side at SS setup and FF hold and fails on
an endpoint that the other side lacks or on a line that it cannot read.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

END_ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")
SKIPPED = re.compile(r"^(\s*$|max_delay/setup group |min_delay/hold group |\s+Required\s+Actual|Endpoint\s+Delay|-+$|No paths found\.)")

CHECKS = (
    # label, sign-off corner, sign-off side, flow list
    ("setup", "SS", "max", "flow_setup.txt"),
    ("hold", "FF", "min", "flow_hold.txt"),
)


class GapError(Exception):
    pass


def signoff_slacks(path, side):
    """Worst sign-off slack of each endpoint, in ps, from its facts file."""
    if not path.is_file():
        raise GapError(f"{path}: no sign-off facts")
    slacks = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7:
            raise GapError(f"{path}:{number}: slack line with {len(fields)} fields")
        value = float(fields[4]) * 1000.0
        pin = fields[5]
        slacks[pin] = min(value, slacks.get(pin, value))
    if not ended:
        raise GapError(f"{path}: no end line, the sign-off run was cut short")
    if not slacks:
        raise GapError(f"{path}: no {side} slack")
    return slacks


def flow_slacks(path):
    """Worst flow slack of each endpoint, in ps, from an end report."""
    if not path.is_file():
        raise GapError(f"{path}: no flow end list")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = END_ROW.match(line)
        if match:
            value = float(match.group(5))
            pin = match.group(1)
            slacks[pin] = min(value, slacks.get(pin, value))
        elif not SKIPPED.match(line):
            raise GapError(f"{path}:{number}: unread line: {line.strip()[:80]}")
    if not slacks:
        raise GapError(f"{path}: no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def compare(label, signoff, flow, count, window):
    signoff_worst = sorted(signoff, key=lambda pin: (signoff[pin], pin))[:count]
    flow_worst = sorted(flow, key=lambda pin: (flow[pin], pin))[:count]
    ends = sorted(set(signoff_worst) | set(flow_worst))

    missing = [pin for pin in ends if pin not in signoff]
    # The flow lists ends up to its window only.
    missing += [pin for pin in ends if pin not in flow and signoff[pin] < window - 50.0]
    if missing:
        raise GapError(f"{label}: {len(missing)} endpoints missing on one side, first {missing[0]}")
    ends = [pin for pin in ends if pin in flow]

    gaps = {pin: flow[pin] - signoff[pin] for pin in ends}
    values = list(gaps.values())
    lines = [
        f"{label}: {len(ends)} endpoints (worst {count} of each side)",
        f"  worst slack        flow {min(flow.values()):8.1f}   sign-off {min(signoff.values()):8.1f}",
        f"  gap (ps)           min {min(values):6.1f}   p10 {percentile(values, 0.10):6.1f}"
        f"   median {statistics.median(values):6.1f}   p90 {percentile(values, 0.90):6.1f}"
        f"   max {max(values):6.1f}",
        "  histogram (ps)",
    ]
    low = int(min(values) // 1)
    high = int(max(values) // 1)
    for start in range(low, high + 1):
        number = sum(1 for value in values if start <= value < start + 1)
        lines.append(f"    {start:4d} to {start + 1:4d}  {number:4d}  {'#' * number}")
    lines.append("  largest gaps, flow above sign-off")
    for pin in sorted(ends, key=lambda pin: -gaps[pin])[:5]:
        lines.append(f"    {gaps[pin]:6.1f}  flow {flow[pin]:7.1f}  sign-off {signoff[pin]:7.1f}  {pin}")
    lines.append("  largest gaps, flow below sign-off")
    for pin in sorted(ends, key=lambda pin: gaps[pin])[:5]:
        lines.append(f"    {gaps[pin]:6.1f}  flow {flow[pin]:7.1f}  sign-off {signoff[pin]:7.1f}  {pin}")
    return lines, gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off timing folder of the func mode")
    parser.add_argument("--flow", required=True, type=Path, help="folder of the flow's end lists")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--window", type=float, default=250.0, help="slack window of the flow's lists, ps")
    parser.add_argument("--tsv", type=Path, help="per-endpoint gaps")
    arguments = parser.parse_args()

    report = []
    rows = []
    try:
        for label, corner, side, listing in CHECKS:
            signoff = signoff_slacks(arguments.signoff / corner / "sta.tsv", side)
            flow = flow_slacks(arguments.flow / listing)
            lines, gaps = compare(label, signoff, flow, arguments.count, arguments.window)
            report += lines + [""]
            rows += [f"{label}\t{pin}\t{gap:.2f}" for pin, gap in sorted(gaps.items())]
    except GapError as error:
        print("\n".join(report))
        print(f"TIMING GAP FAIL: {error}")
        return 1

    print("\n".join(report).rstrip())
    if arguments.tsv:
        arguments.tsv.write_text("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
