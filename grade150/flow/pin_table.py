#!/usr/bin/env python3
"""Write the block's pin table from a floorplan DEF.

The grade places its pins from this table, so that it takes exactly the pins
of release 1.0: name, layer, shape and status, in database units.
"""

import argparse
import re
import sys


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("%s: no PINS section" % path)
    rows = []
    for record in section.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit("%s: pin record not read: %s" % (path, " ".join(words[:6])))
        name = words[1]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", record)
        if record.count("+ LAYER") != 1 or not shape or not place or place.group(4) != "N":
            sys.exit("%s: pin %s is not a single placed shape in orientation N" % (path, name))
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        status, x, y = place.group(1), int(place.group(2)), int(place.group(3))
        rows.append((name, direction.group(1) if direction else "INPUT", layer, x + x1, y + y1, x + x2, y + y2, status))
    if len(rows) != int(section.group(1)):
        sys.exit("%s: %d pin records for PINS %s" % (path, len(rows), section.group(1)))
    return units, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    units, rows = read_pins(args.def_file)
    with open(args.output, "w") as handle:
        handle.write("# written by grade150/flow/pin_table.py from %s\n" % args.def_file)
        handle.write("# units %d\n" % units)
        handle.write("# name\tdirection\tlayer\txmin\tymin\txmax\tymax\tstatus\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print("pin_table: %d pins from %s to %s" % (len(rows), args.def_file, args.output))


if __name__ == "__main__":
    main()
