#!/usr/bin/env python3
# deliberate test fault: the right neighbour of one padded cell is moved a site
# to the left to abut it, and the filler in the pad takes its place on the right

import os
import re
import sys

MINIMUM_PINS = 5
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;.*)$")


def read_cells(path):
    cells = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            cells[name] = {"width": 0, "signals": 0}
        elif name and words[:1] == ["SIZE"]:
            cells[name]["width"] = round(float(words[1]) * 1000)
        elif name and words[:1] == ["USE"] and words[1] == "SIGNAL":
            cells[name]["signals"] += 1
    return cells


def main():
    path = sys.argv[1]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = read_cells(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    with open(path) as handle:
        lines = handle.read().split("\n")
    site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+)", "\n".join(lines[:200]), re.M).group(1))

    by_row = {}
    for index, line in enumerate(lines):
        found = PLACED.match(line)
        if found and found.group(3) in cells:
            x, y = int(found.group(4)), int(found.group(5))
            by_row.setdefault(y, []).append((x, x + cells[found.group(3)]["width"], found.group(3), index))

    def padded(master):
        return not master.startswith(FILLERS) and cells[master]["signals"] >= MINIMUM_PINS

    def move(index, x):
        found = PLACED.match(lines[index])
        lines[index] = "%s%d %s%s" % (found.group(1), x, found.group(5), found.group(6))

    # a padded cell, a one-site filler, then a cell that is not padded
    for y in sorted(by_row):
        row = sorted(by_row[y])
        for left, gap, right in zip(row, row[1:], row[2:]):
            if not padded(left[2]) or gap[2] != "sg13g2_fill_1" or right[2].startswith(FILLERS) or padded(right[2]):
                continue
            if gap[0] != left[1] or right[0] != left[1] + site:
                continue
            move(right[3], left[1])
            move(gap[3], left[1] + right[1] - right[0])
            with open(path, "w") as handle:
                handle.write("\n".join(lines))
            print("%s moved against %s at y %d" % (lines[right[3]].split()[1], lines[left[3]].split()[1], y))
            return 0
    print("no padded cell with a one-site filler and a cell on its right in %s" % path)
    return 1


if __name__ == "__main__":
    sys.exit(main())
