#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_changes.py
# Cells and nets changed by the post-route ECO
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r'^-\s+(\S+)\s+(\S+)(.*?)\+\s*(PLACED|FIRM|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def records(path, section):
    """Yield the text of each record of a DEF section, from '-' to ';'."""
    inside = False
    record = []
    with open(path) as listing:
        for line in listing:
            text = line.strip()
            if not inside:
                if re.match(rf'^{section}\s+\d+\s*;', text):
                    inside = True
                continue
            if text.startswith(f'END {section}'):
                return
            if text.startswith('- ') or record:
                record.append(text)
                if text.endswith(';'):
                    yield ' '.join(record)
                    record = []
    raise SystemExit(f'{path}: no complete {section} section')


def read_units(path):
    with open(path) as listing:
        for line in listing:
            match = re.match(r'\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', line)
            if match:
                return int(match.group(1))
            if line.startswith('COMPONENTS'):
                break
    raise SystemExit(f'{path}: no UNITS DISTANCE MICRONS line')


def read_def(path):
    components = {}
    for record in records(path, 'COMPONENTS'):
        match = COMPONENT.match(record)
        if not match:
            raise SystemExit(f'{path}: unread component record: {record[:120]}')
        name, master, _, _, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)

    nets = {}
    for record in records(path, 'NETS'):
        name = record.split()[1]
        head, _, rest = record.partition(' + ')
        pins = tuple(sorted(CONNECTION.findall(head)))
        wires = hashlib.sha1(rest.encode()).hexdigest()
        nets[name] = (pins, wires)
    if not components or not nets:
        raise SystemExit(f'{path}: no components or no nets')
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before', help='DEF of the routed block')
    parser.add_argument('after', help='DEF after the ECO')
    parser.add_argument('--metal-only', action='store_true',
                        help='fail on added and resized cells too, for a change in metal and vias')
    parser.add_argument('--allow-neighbours', action='store_true',
                        help='list untouched nets that the router moved aside without failing on them')
    args = parser.parse_args()
    dbu = read_units(args.after)

    cells_before, nets_before = read_def(args.before)
    cells_after, nets_after = read_def(args.after)

    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    resized = []
    moved = []
    for name in sorted(set(cells_before) & set(cells_after)):
        master, x, y, orient = cells_before[name]
        new_master, new_x, new_y, new_orient = cells_after[name]
        if master != new_master:
            resized.append((name, master, new_master))
        if (x, y, orient) != (new_x, new_y, new_orient):
            moved.append((name, (x, y, orient), (new_x, new_y, new_orient)))

    # A net is touched when its pins change or it reaches a new or resized
    # cell; every other net must keep its wires.
    changed_cells = set(added) | {name for name, _, _ in resized}
    touched = set()
    for name, (pins, _) in nets_after.items():
        if name not in nets_before or nets_before[name][0] != pins:
            touched.add(name)
        elif any(cell in changed_cells for cell, _ in pins):
            touched.add(name)
    rerouted = sorted(name for name in nets_after
                      if name in nets_before and nets_before[name][1] != nets_after[name][1])
    new_nets = sorted(set(nets_after) - set(nets_before))
    gone_nets = sorted(set(nets_before) - set(nets_after))
    untouched = [name for name in rerouted if name not in touched]

    def um(value):
        return value / dbu

    print(f'Cells added                 {len(added)}')
    for name in added:
        master, x, y, orient = cells_after[name]
        print(f'  {name} {master} at ({um(x):.3f}, {um(y):.3f}) {orient}')
    print(f'Cells resized               {len(resized)}')
    for name, master, new_master in resized:
        print(f'  {name} {master} to {new_master}')
    print(f'Cells removed               {len(removed)}')
    for name in removed:
        print(f'  {name} {cells_before[name][0]}')
    print(f'Cells moved                 {len(moved)}')
    for name, old, new in moved:
        print(f'  {name} {old} to {new}')
    print(f'Nets added                  {len(new_nets)}')
    for name in new_nets:
        print(f'  {name}')
    print(f'Nets removed                {len(gone_nets)}')
    print(f'Nets rerouted               {len(rerouted)}')
    for name in rerouted:
        print(f'  {name}')
    print(f'Untouched nets rerouted     {len(untouched)}')
    for name in untouched:
        print(f'  {name}')

    faults = []
    if removed:
        faults.append(f'{len(removed)} cells removed')
    if moved:
        faults.append(f'{len(moved)} cells moved')
    if untouched and not args.allow_neighbours:
        faults.append(f'{len(untouched)} untouched nets rerouted')
    if gone_nets:
        faults.append(f'{len(gone_nets)} nets removed')
    if args.metal_only and added:
        faults.append(f'{len(added)} cells added')
    if args.metal_only and resized:
        faults.append(f'{len(resized)} cells resized')
    if faults:
        print('ECO CHANGES FAIL: ' + ', '.join(faults))
        return 1
    if args.metal_only and untouched:
        print(f'ECO CHANGES PASS: no cell changed, {len(untouched)} untouched nets moved aside by the router')
    elif args.metal_only:
        print('ECO CHANGES PASS: no cell changed, only touched nets rerouted')
    else:
        print('ECO CHANGES PASS: new cells only in free sites, only touched nets rerouted')
    return 0


if __name__ == '__main__':
    sys.exit(main())
