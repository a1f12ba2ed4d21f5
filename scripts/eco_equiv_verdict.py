#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_equiv_verdict.py
# Reads the reduced miter and names each unproved point
# ----------------------------------------------------------------------------

import sys


def outputs(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header, rest = data.split(b"\n", 1)
    fields = header.split()
    if fields[0] != b"aig":
        sys.exit("not a binary AIGER file: %s" % path)
    latches, count = int(fields[3]), int(fields[4])
    lines = rest.split(b"\n", latches + count)
    return [int(line.split()[0]) for line in lines[latches:latches + count]]


def names(path):
    found = {}
    for line in open(path):
        fields = line.split(None, 3)
        if fields and fields[0] == "output":
            found[int(fields[1])] = "%s[%s]" % (fields[3].strip().removeprefix("diff:"), fields[2])
    return found


def main():
    reduced, mapping = sys.argv[1], sys.argv[2]
    literals = outputs(reduced)
    labels = names(mapping)
    if len(literals) != len(labels):
        sys.exit("FAIL: %d outputs against %d names" % (len(literals), len(labels)))
    if not literals:
        sys.exit("FAIL: nothing compared")

    proved = 0
    for index, literal in enumerate(literals):
        if literal == 0:
            proved += 1
        elif literal == 1:
            print("different %s" % labels[index])
        else:
            print("not proved %s" % labels[index])

    print("points %d, proved %d, not proved %d" % (len(literals), proved, len(literals) - proved))
    print("PASS" if proved == len(literals) else "FAIL")
    return 0 if proved == len(literals) else 1


if __name__ == "__main__":
    sys.exit(main())
