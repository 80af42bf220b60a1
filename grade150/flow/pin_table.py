#!/usr/bin/env python3
"""Write the block's pin table from a floorplan DEF.

The grade places its pins from this table, so that it takes exactly the pins
of release 1.0: name, layer, shape and status, in database units. With
--supply it writes the shapes of the supply pins instead, which the grid
stage draws.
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


# supply pins have one shape per strap, all on one port
def read_supply_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("%s: no PINS section" % path)
    rows = []
    for record in section.group(1).split(";"):
        use = re.search(r"\+\s+USE\s+(POWER|GROUND)", record)
        if not use:
            continue
        name = record.split()[1]
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", record)
        if record.count("+ PORT") != 1 or not place or place.group(4) != "N":
            sys.exit("%s: supply pin %s is not one placed port in orientation N" % (path, name))
        x, y = int(place.group(2)), int(place.group(3))
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        for layer, x1, y1, x2, y2 in sorted(shapes, key=lambda shape: (int(shape[1]), int(shape[2]))):
            rows.append((name, use.group(1), layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    if not rows:
        sys.exit("%s: no supply pins" % path)
    return units, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--supply", action="store_true", help="the supply pins' shapes, from the grid's DEF")
    args = parser.parse_args()
    if args.supply:
        units, rows = read_supply_pins(args.def_file)
        columns = "name\tuse\tlayer\txmin\tymin\txmax\tymax"
    else:
        units, rows = read_pins(args.def_file)
        columns = "name\tdirection\tlayer\txmin\tymin\txmax\tymax\tstatus"
    with open(args.output, "w") as handle:
        handle.write("# written by grade150/flow/pin_table.py from %s\n" % args.def_file)
        handle.write("# units %d\n" % units)
        handle.write("# %s\n" % columns)
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print("pin_table: %d %s from %s to %s" % (len(rows), "supply pin shapes" if args.supply else "pins",
                                              args.def_file, args.output))


if __name__ == "__main__":
    main()
