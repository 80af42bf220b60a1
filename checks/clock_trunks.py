#!/usr/bin/env python3
"""Count clock trunk wires that lie on layers other than Metal4 and Metal5.

The manufacturability rule keeps every clock net above the leaf level on
Metal4 and Metal5. The clock network is traced from the clock ports through
buffers, inverters and clock gates. A net of it is a leaf net when it drives
at least one register or SRAM clock pin, and a trunk net when it drives tree
cells only. Every routed wire segment of a trunk net off the two layers counts,
pin access included. Vias and their landing pads are not wires and do not
count.

A layout without trunk nets, or whose trunk nets have no wires yet, cannot be
judged, and the check then fails.
"""

import argparse
import collections
import re
import sys

from layout import Def, Lef, kit_lefs

TRUNK_LAYERS = ("Metal4", "Metal5")
CLOCK_PORTS = ("clk_core", "clk_link", "clk_cfg")
TREE_CELL = re.compile(r"_(buf|inv)_|lgcp")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="layout after the clock tree, routed")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--list", type=int, default=10, help="wires to print")
    args = parser.parse_args()

    lef = Lef(args.lef or kit_lefs())
    design = Def(args.def_file)
    units = design.units

    pin_net = {}
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name

    def direction(instance, pin):
        master = design.components[instance]["master"]
        return lef.macros[master]["pins"].get(pin, {}).get("direction")

    # clock network by net, from each port down to the sinks
    trunks = {}
    leaves = 0
    for port in CLOCK_PORTS:
        if ("PIN", port) not in pin_net:
            print("clock_trunks: port %s drives no net" % port)
            return 2
        queue = collections.deque([pin_net[("PIN", port)]])
        seen = set(queue)
        while queue:
            net_name = queue.popleft()
            sinks = 0
            for instance, pin in design.nets[net_name]["connections"]:
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                master = design.components[instance]["master"]
                if not TREE_CELL.search(master):
                    sinks += 1
                    continue
                for other in lef.macros[master]["pins"]:
                    output = pin_net.get((instance, other))
                    if direction(instance, other) == "OUTPUT" and output and output not in seen:
                        seen.add(output)
                        queue.append(output)
            if sinks:
                leaves += 1
            else:
                trunks[net_name] = port

    routed = [name for name in trunks if any(item[0] == "wire" for item in design.nets[name]["routing"])]
    print("clock_trunks: %d trunk nets, %d of them routed, %d leaf nets" % (len(trunks), len(routed), leaves))
    if not trunks or not routed:
        print("clock_trunks: nothing to judge; run it on a routed layout after the clock tree")
        return 2

    wires = []
    by_layer = collections.Counter()
    for name in sorted(trunks):
        for kind, layer, x1, y1, x2, y2, _ in design.nets[name]["routing"]:
            if kind == "wire" and layer not in TRUNK_LAYERS:
                length = (abs(x2 - x1) + abs(y2 - y1)) / units
                wires.append((name, layer, x1 / units, y1 / units, x2 / units, y2 / units, length))
                by_layer[layer] += 1

    for name, layer, x1, y1, x2, y2, length in wires[: args.list]:
        print("  %s (%s tree): %s wire (%.2f %.2f) to (%.2f %.2f), %.2f um"
              % (name, trunks[name], layer, x1, y1, x2, y2, length))
    if by_layer:
        print("clock_trunks: by layer %s, longest %.2f um"
              % (", ".join("%s %d" % item for item in sorted(by_layer.items())), max(wire[6] for wire in wires)))
    print("clock_trunks: %d trunk wires off %s" % (len(wires), " and ".join(TRUNK_LAYERS)))
    return 1 if wires else 0


if __name__ == "__main__":
    sys.exit(main())
