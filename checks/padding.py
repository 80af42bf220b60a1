#!/usr/bin/env python3
"""Count cells with five or more signal pins that lack a free site on each side.

The manufacturability rule pads every such cell by one site on its left and
right. A violation is a padded cell with another cell, macro or placement
edge overlap inside that site on its own row. Fill and decap cells are left
out, since they are placed after this rule is applied and may abut anything.
"""

import argparse
import bisect
import collections
import sys

from layout import Def, Lef, component_box, kit_lefs

MINIMUM_PINS = 5
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--list", type=int, default=10, help="violations to print")
    args = parser.parse_args()

    lef = Lef(args.lef or kit_lefs())
    design = Def(args.def_file)
    units = design.units
    site = round(min(row["step"] for row in design.rows)) if design.rows else round(0.48 * units)

    padded_masters = {name for name, macro in lef.macros.items()
                      if macro["class"] and macro["class"].startswith("CORE")
                      and len(lef.signal_pins(name)) >= MINIMUM_PINS}

    by_row = collections.defaultdict(list)
    blocks = []
    height = 0
    unplaced = 0
    for name, component in design.components.items():
        if component["master"].startswith(FILLERS):
            continue
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        box = component_box(lef, component, units)
        if lef.macros[component["master"]]["class"] == "BLOCK":
            blocks.append((name, box))
        else:
            by_row[box[1]].append((box[0], box[2], name, component["master"]))
            height = box[3] - box[1]

    violations = []
    checked = 0
    for y, cells in by_row.items():
        cells.sort()
        starts = [cell[0] for cell in cells]
        for index, (x1, x2, name, master) in enumerate(cells):
            if master not in padded_masters:
                continue
            checked += 1
            left = index > 0 and cells[index - 1][1] > x1 - site
            right = index + 1 < len(cells) and cells[index + 1][0] < x2 + site
            # a wide neighbour further left can still reach into the pad
            if not left:
                position = bisect.bisect_left(starts, x1) - 1
                while position >= 0 and starts[position] > x1 - 40 * site:
                    if cells[position][1] > x1 - site and cells[position][2] != name:
                        left = True
                        break
                    position -= 1
            for block, (bx1, by1, bx2, by2) in blocks:
                if by1 < y + height and by2 > y:
                    left = left or (bx1 < x1 and bx2 > x1 - site)
                    right = right or (bx2 > x2 and bx1 < x2 + site)
            if left or right:
                violations.append((name, master, x1, y, "left" if left else "right"))

    for name, master, x, y, side in violations[: args.list]:
        print("  %s (%s) at (%.2f %.2f): no free site on the %s" % (name, master, x / units, y / units, side))
    print("padding: %d padded cells of %d masters checked, %d unplaced cells, %d violations"
          % (checked, len(padded_masters), unplaced, len(violations)))
    return 1 if violations or unplaced else 0


if __name__ == "__main__":
    sys.exit(main())
