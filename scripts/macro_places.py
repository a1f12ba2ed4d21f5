#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_places.py
# Block macro placement of a layout against a reference
# ----------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)(.*)')
PLACEMENT = re.compile(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
UNPLACED = re.compile(r'\+\s+UNPLACED\b')


def fail(text):
    print(f'MACRO PLACES FAIL: {text}')
    sys.exit(1)


def block_masters(paths):
    """Names of the LEF macros of class BLOCK."""
    masters = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == 'MACRO':
                    name = fields[1]
                elif len(fields) >= 2 and fields[0] == 'CLASS' and name:
                    if fields[1] == 'BLOCK':
                        masters.add(name)
                    name = None
    return masters


def macro_places(path, masters):
    """Location in um, orientation and status of every block macro of a DEF."""
    places = {}
    units = None
    inside = False
    statement = ''
    try:
        listing = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    with listing:
        for line in listing:
            if not inside:
                fields = line.split()
                if fields[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = int(fields[3])
                elif fields[:1] == ['COMPONENTS']:
                    inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            statement += line
            if ';' not in line:
                continue
            match = COMPONENT.match(statement.strip())
            statement = ''
            if not match or match.group(2) not in masters:
                continue
            name, master, rest = match.groups()
            if units is None:
                fail(f'{path} gives no DEF units before its components')
            placed = PLACEMENT.search(rest)
            if placed:
                status, x, y, orient = placed.groups()
                places[name] = (master, round(int(x) / units, 4), round(int(y) / units, 4), orient, status)
            elif UNPLACED.search(rest) or '+' not in rest:
                places[name] = (master, None, None, None, 'UNPLACED')
            else:
                fail(f'{path}: cannot read the placement of {name}')
    if not inside:
        fail(f'{path} has no COMPONENTS section')
    return places


def describe(place):
    if place is None:
        return 'missing'
    master, x, y, orient, status = place
    if x is None:
        return f'{master} {status}'
    return f'{master} {status} ({x:.3f}, {y:.3f}) {orient}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference', help='DEF whose macro places are kept')
    parser.add_argument('layout', help='DEF to check')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files of the block macros')
    arguments = parser.parse_args()

    masters = block_masters(arguments.lef)
    if not masters:
        fail(f'no macro of class BLOCK in {" ".join(arguments.lef)}')
    reference = macro_places(arguments.reference, masters)
    layout = macro_places(arguments.layout, masters)
    if not reference:
        fail(f'{arguments.reference} holds no block macro')

    moved = []
    for name in sorted(set(reference) | set(layout)):
        before, after = reference.get(name), layout.get(name)
        if before != after:
            moved.append((name, before, after))

    print(f'{"Macro":<36} {"Reference":<48} Layout')
    for name in sorted(set(reference) | set(layout)):
        before, after = reference.get(name), layout.get(name)
        print(f'{name:<36} {describe(before):<48} {"same" if before == after else describe(after)}')
    if moved:
        fail(f'{len(moved)} of {len(reference)} macros moved against {arguments.reference}: '
             + ', '.join(name for name, _, _ in moved))
    print(f'MACRO PLACES PASS: {len(reference)} macros of {arguments.layout} as in {arguments.reference}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
