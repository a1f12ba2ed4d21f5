#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_places.py
# Pin places of a released layout as Tcl
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path):
    units = None
    pins = []
    inside = False
    entry = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    entry = {"name": match.group(1), "special": "SPECIAL" in match.group(3), "shapes": [], "at": None}
                    pins.append(entry)
                    continue
                for layer in LAYER.finditer(line):
                    entry["shapes"].append((layer.group(1), *map(int, layer.group(2, 3, 4, 5))))
                placed = PLACED.search(line)
                if placed:
                    entry["at"] = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
    if units is None or not pins:
        sys.exit(f"pin_places: no units or no PINS section in {path}")
    return units, pins


def main():
    parser = argparse.ArgumentParser(description="Write place_pin commands for the signal pins of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="name of the layout, for the header")
    args = parser.parse_args()

    units, pins = read_pins(args.def_file)
    lines = []
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["shapes"]) != 1 or pin["at"] is None or pin["at"][2] != "N":
            sys.exit(f"pin_places: {pin['name']} is not one shape placed north")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y, _ = pin["at"]
        centre_x = (x + (x0 + x1) / 2) / units
        centre_y = (y + (y0 + y1) / 2) / units
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {layer} "
                     f"-location {{{centre_x:.3f} {centre_y:.3f}}} -pin_size {{{(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f}}}")

    print("# " + "-" * 76)
    print("# pin_places.tcl")
    print(f"# Signal pins of {args.source}")
    print("# " + "-" * 76)
    print()
    print("# Written by scripts/pin_places.py (make pin-places); not edited by hand.")
    print()
    print("\n".join(lines))


if __name__ == "__main__":
    main()
