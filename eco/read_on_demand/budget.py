#!/usr/bin/env python3
"""Cells of the patched synthesis that serve the read on demand change.

The ECO attaches its logic to registers, whose names the layout keeps, so the
budget counts each new register and the cells of its fan-in back to
registers and ports, and the growth of read_enable's fan-in against release
1.2's synthesis.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                driven[net] = name
    return driven


def register(cells, name):
    found = [cell for cell in cells if re.sub(r"\$.*$", "", cell.lstrip("\\")) == name]
    if len(found) != 1:
        sys.exit(f"register {name}: {len(found)} matches")
    return found[0]


def cone(cells, driven, net):
    """Combinational cells behind a net, back to registers and ports."""
    seen = set()
    stack = [net]
    while stack:
        cell = driven.get(stack.pop())
        if cell is None or cell in seen:
            continue
        master, pins = cells[cell]
        if "CLK" in pins:
            continue
        seen.add(cell)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="release 1.2 synthesis netlist")
    parser.add_argument("patched", help="patched synthesis netlist")
    args = parser.parse_args()
    release = read_netlist(args.release)
    patched = read_netlist(args.patched)
    release_driven = drivers(release)
    patched_driven = drivers(patched)
    total = {"registers": 0, "held fan-in": 0, "read_enable growth": 0}
    for fifo in range(4):
        held = register(patched, f"u_fifo{fifo}.held")
        held_cone = cone(patched, patched_driven, patched[held][1]["D"])
        new_enable = patched[register(patched, f"u_fifo{fifo}.read_enable")][1]["D"]
        old_enable = release[register(release, f"u_fifo{fifo}.read_enable")][1]["D"]
        # the part of read_enable's fan-in that the held fan-in does not hold already
        new_cone = cone(patched, patched_driven, new_enable) - held_cone
        old_cone = cone(release, release_driven, old_enable)
        growth = max(0, len(new_cone) - len(old_cone))
        print(f"u_fifo{fifo}: held 1 register, fan-in {len(held_cone)} cells; "
              f"read_enable fan-in {len(old_cone)} -> {len(new_cone)} cells outside held's")
        total["registers"] += 1
        total["held fan-in"] += len(held_cone)
        total["read_enable growth"] += growth
    for part, cells in total.items():
        print(f"{part}: {cells}")
    print(f"synthesis share: {sum(total.values())}")


if __name__ == "__main__":
    main()
