#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets.

Each rule below adds its faults to one count, which is printed with the
faults. The starting utilization is read from the floorplan checkpoint, since
scan, repair and the clock tree add cells after it. Its tolerance is 0.5 of
a point, which covers the snapping of the outline to whole rows and sites.

The targets are release 1.0's unless options give others. A grade with its
own floorplan can also pass them in FLOORPLAN_TARGETS, which is read ahead of
the command line, so that the flow's own check rules run unchanged.
"""

import argparse
import glob
import os
import re
import shlex
import sys

from layout import Def, Lef, component_box, kit_lefs

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.5
CHANNEL = (100.0, 140.0)
BACK_GAP = (16.0, 24.0)
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
ROUTING_LAYERS = SIGNAL_LAYERS + ("TopMetal1", "TopMetal2")
CHAINS = {"core": [0, 1, 2, 3, 4, 5], "link": [6], "cfg": [7]}
CLOCK_PORTS = {"clk_core": "core", "clk_link": "link", "clk_cfg": "cfg"}
MACRO_NAME = re.compile(r"^u_fifo([0-3])[./]u_sram_(lo|hi)[./]u_macro$")


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def keep_out_box(design):
    hard = [blockage["box"] for blockage in design.blockages
            if blockage["kind"] == "placement" and not blockage["soft"]]
    x2, y2 = design.die[2], design.die[3]
    corner = [box for box in hard if box[2] >= x2 - 30 * design.units and box[3] >= y2 - 30 * design.units]
    return max(corner, key=lambda box: (box[2] - box[0]) * (box[3] - box[1])) if corner else None


def check_utilization(floorplan, lef, target, faults):
    units = floorplan.units
    rows = floorplan.rows
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows),
            max(row["y"] for row in rows) + round(lef.macros and 3.78 * units))
    keep_out = keep_out_box(floorplan)
    keep_area = 0
    if keep_out:
        width = min(keep_out[2], core[2]) - max(keep_out[0], core[0])
        height = min(keep_out[3], core[3]) - max(keep_out[1], core[1])
        keep_area = max(width, 0) * max(height, 0)
    area = 0
    for component in floorplan.components.values():
        box = component_box(lef, component, units)
        area += (box[2] - box[0]) * (box[3] - box[1])
    usable = (core[2] - core[0]) * (core[3] - core[1]) - keep_area
    utilization = 100.0 * area / usable
    print("floorplan: starting utilization %.2f%% (cells and macros over the core less the keep-out)" % utilization)
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.add("starting utilization %.2f%%, target %.1f%% +- %.1f" % (utilization, target, UTILIZATION_TOLERANCE))


def check_outline(design, faults):
    units = design.units
    width = (design.die[2] - design.die[0]) / units
    height = (design.die[3] - design.die[1]) / units
    print("floorplan: die %.2f x %.2f um" % (width, height))
    if abs(width / height - ASPECT) > 0.005 * ASPECT:
        faults.add("die is %.4f:1, not 3:2" % (width / height))


def check_keep_out(design, lef, faults):
    units = design.units
    keep_out = keep_out_box(design)
    if keep_out is None:
        faults.add("no keep-out placement blockage at the northeast corner")
        return
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    width = keep_out[2] - keep_out[0]
    height = keep_out[3] - keep_out[1]
    if keep_out[2] < design.die[2] - 15 * units or keep_out[3] < design.die[3] - 15 * units:
        faults.add("keep-out does not reach the northeast corner")
    if abs(width - die_width / 5) > 15 * units or abs(height - die_height / 4) > 15 * units:
        faults.add("keep-out is %.1f x %.1f um, not a fifth by a quarter of the die" % (width / units, height / units))
    covered = {blockage["layer"] for blockage in design.blockages
               if blockage["kind"] == "routing" and blockage["box"][0] <= keep_out[0]
               and blockage["box"][1] <= keep_out[1] and blockage["box"][2] >= keep_out[2] and blockage["box"][3] >= keep_out[3]}
    for layer in ROUTING_LAYERS:
        if layer not in covered:
            faults.add("keep-out has no routing obstruction on %s" % layer)
    for name, component in design.components.items():
        if overlaps(component_box(lef, component, units), keep_out):
            faults.add("cell %s lies in the keep-out" % name)
    for row in design.rows:
        box = (row["x"], row["y"] - round(0.22 * units), row["x"] + row["count"] * row["step"], row["y"] + round(4.0 * units))
        if overlaps(box, keep_out):
            faults.add("row %s or its rail reaches the keep-out" % row["name"])
    for nets in (design.special_nets, design.nets):
        for net, layer, box in design.shapes(lef, nets):
            if overlaps(box, keep_out):
                faults.add("%s shape of %s lies in the keep-out" % (layer, net))
    for name, pin in design.pins.items():
        for layer, *box in pin["shapes"]:
            if overlaps(box, keep_out):
                faults.add("pin %s lies in the keep-out" % name)


def pin_side(design, box):
    x1, y1, x2, y2 = box
    if x1 <= design.die[0]:
        return "west"
    if x2 >= design.die[2]:
        return "east"
    if y1 <= design.die[1]:
        return "south"
    if y2 >= design.die[3]:
        return "north"
    return "inside"


def check_pins(design, faults):
    keep_out = keep_out_box(design)
    wanted = (("link_", "west", "Metal3"), ("out_", "east", "Metal3"), ("cfg_", "south", "Metal2"),
              ("clk_", "south", "Metal2"), ("rst_", "south", "Metal2"), ("scan_", "south", "Metal2"))
    counted = 0
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = [entry for entry in wanted if name.startswith(entry[0])]
        if not rule:
            faults.add("pin %s belongs to no interface" % name)
            continue
        _, side, layer = rule[0]
        for pin_layer, *box in pin["shapes"]:
            counted += 1
            if pin_side(design, box) != side:
                faults.add("pin %s is on the %s edge, not the %s" % (name, pin_side(design, box), side))
            if pin_layer != layer:
                faults.add("pin %s is on %s, not %s" % (name, pin_layer, layer))
            if side == "east" and keep_out and box[3] > keep_out[1]:
                faults.add("pin %s is not below the keep-out" % name)
    print("floorplan: %d signal pin shapes checked" % counted)


def check_macros(design, lef, gap_ranges, faults):
    units = design.units
    macros = {}
    for name, component in design.components.items():
        if lef.macros[component["master"]]["class"] == "BLOCK":
            found = MACRO_NAME.match(name.replace("\\", ""))
            if not found:
                faults.add("macro %s is not u_fifoS.u_sram_lo/hi.u_macro" % name)
                continue
            macros[(int(found.group(1)), found.group(2))] = (name, component, component_box(lef, component, units))
    if len(macros) != 8:
        faults.add("%d SRAM macros, not 8" % len(macros))
        return
    for (substream, half), (name, component, box) in macros.items():
        if component["status"] != "FIXED":
            faults.add("macro %s is %s, not FIXED" % (name, component["status"]))
        if component["x"] % 5 or component["y"] % 5:
            faults.add("macro %s is off the manufacturing grid" % name)
        orient = "N" if substream % 2 == 0 else "FS"
        if component["orient"] != orient:
            faults.add("macro %s faces %s, not %s" % (name, component["orient"], orient))
    for substream in range(4):
        lo, hi = macros[(substream, "lo")][2], macros[(substream, "hi")][2]
        if lo[1] != hi[1]:
            faults.add("row %d is not level" % substream)
        if lo[2] > hi[0]:
            faults.add("row %d: bits 31:0 are not west of bits 63:32" % substream)
    for half in ("lo", "hi"):
        if len({macros[(substream, half)][2][0] for substream in range(4)}) != 1:
            faults.add("the %s column is not aligned" % half)
    gaps = [(macros[(row, "lo")][2][1] - macros[(row + 1, "lo")][2][3]) / units for row in range(3)]
    print("floorplan: channel A %.1f um, back-to-back gap %.1f um, channel B %.1f um" % tuple(gaps))
    for label, gap, (low, high) in zip(("channel A", "rows 1 and 2", "channel B"), gaps, gap_ranges):
        if not low <= gap <= high:
            faults.add("%s is %.1f um, not %g to %g" % (label, gap, low, high))


def check_scan(design, lef, faults):
    drivers = {}
    pin_net = {}
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name
            if instance == "PIN":
                continue
            master = design.components[instance]["master"]
            if lef.macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net_name] = (instance, pin)

    def domain(instance):
        pin = "CLK"
        for _ in range(64):
            net = pin_net.get((instance, pin))
            if net is None:
                return None
            for other, other_pin in design.nets[net]["connections"]:
                if other == "PIN" and other_pin in CLOCK_PORTS:
                    return CLOCK_PORTS[other_pin]
            if net not in drivers:
                return None
            instance, _ = drivers[net]
            master = design.components[instance]["master"]
            if "lgcp" in master:
                pin = "CLK"
            elif re.search(r"_(buf|inv)_", master):
                pin = "A"
            else:
                return None
        return None

    scan_flops = {name for name, component in design.components.items()
                  if "SCD" in lef.macros[component["master"]]["pins"]}
    def forward(net):
        # the nets that one net reaches through buffers, inverters and hold
        # delay cells that repair inserted
        reached = [net]
        index = 0
        while index < len(reached):
            for instance, pin in design.nets[reached[index]]["connections"]:
                master = design.components[instance]["master"] if instance != "PIN" else ""
                if re.search(r"_(buf|inv|dlygate\w*)_", master):
                    output = pin_net.get((instance, "Y" if "_inv_" in master else "X"))
                    if output and output not in reached:
                        reached.append(output)
            index += 1
        return reached

    seen = set()
    for chain_domain, chains in CHAINS.items():
        for chain in chains:
            net = pin_net.get(("PIN", "scan_in[%d]" % chain))
            members = []
            while net is not None:
                reached = forward(net)
                loads = [(instance, pin) for reached_net in reached for instance, pin in design.nets[reached_net]["connections"]
                         if pin == "SCD" and instance in scan_flops]
                if len(loads) != 1:
                    if not any(("PIN", "scan_out[%d]" % chain) in design.nets[reached_net]["connections"] for reached_net in reached):
                        faults.add("chain %d breaks after %d flops (%d scan loads on %s)" % (chain, len(members), len(loads), net))
                    break
                instance = loads[0][0]
                if instance in seen:
                    faults.add("flop %s is in two chains" % instance)
                    break
                seen.add(instance)
                members.append(instance)
                net = pin_net.get((instance, "Q"))
            domains = {domain(member) for member in members}
            if domains != {chain_domain}:
                faults.add("chain %d holds domains %s, not only %s" % (chain, sorted(map(str, domains)), chain_domain))
            if members:
                last = members[-1]
                if pin_net.get(("PIN", "scan_out[%d]" % chain)) not in forward(pin_net.get((last, "Q"))):
                    faults.add("chain %d does not end on scan_out[%d]" % (chain, chain))
                source = drivers.get(pin_net.get((last, "D")))
                if source is not None:
                    master = design.components[source[0]]["master"]
                    if master.startswith("sg13g2_tie") or (source[0] in scan_flops and domain(source[0]) != chain_domain):
                        faults.add("chain %d ends on %s, a synchronizer's first stage" % (chain, last))
            print("floorplan: scan chain %d, %s domain, %d flops" % (chain, chain_domain, len(members)))
    for instance in sorted(scan_flops - seen)[:10]:
        faults.add("scan flop %s is in no chain" % instance)
    if len(scan_flops - seen) > 10:
        faults.add("%d more scan flops are in no chain" % (len(scan_flops - seen) - 10))


def check_layers(design, lef, flow_dir, faults):
    for net, layer, box in design.shapes(lef, design.nets):
        if layer in lef.layers and lef.layers[layer]["type"] == "ROUTING" and layer not in SIGNAL_LAYERS:
            faults.add("signal net %s has a wire on %s" % (net, layer))
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            text = handle.read()
        for low, high in re.findall(r"set_routing_layers[^\n]*?-(?:signal|clock)\s+(\w+)-(\w+)", text):
            if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
                faults.add("%s routes signals on %s-%s" % (os.path.basename(path), low, high))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed design")
    parser.add_argument("--floorplan", required=True, help="floorplan checkpoint DEF")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--list", type=int, default=20, help="faults to print")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="starting utilization, percent")
    parser.add_argument("--channel-a", type=float, nargs=2, default=CHANNEL, metavar=("LOW", "HIGH"),
                        help="height of channel A between rows 0 and 1, um")
    parser.add_argument("--back-gap", type=float, nargs=2, default=BACK_GAP, metavar=("LOW", "HIGH"),
                        help="gap between the back-to-back rows 1 and 2, um")
    parser.add_argument("--channel-b", type=float, nargs=2, default=CHANNEL, metavar=("LOW", "HIGH"),
                        help="height of channel B between rows 2 and 3, um")
    args = parser.parse_args(shlex.split(os.environ.get("FLOORPLAN_TARGETS", "")) + sys.argv[1:])

    lef = Lef(args.lef or kit_lefs())
    design = Def(args.def_file)
    faults = Faults()
    check_utilization(Def(args.floorplan), lef, args.utilization, faults)
    check_outline(design, faults)
    check_keep_out(design, lef, faults)
    check_pins(design, faults)
    check_macros(design, lef, (args.channel_a, args.back_gap, args.channel_b), faults)
    check_scan(design, lef, faults)
    check_layers(design, lef, args.flow, faults)

    for text in faults.items[: args.list]:
        print("  " + text)
    print("floorplan: %d faults" % len(faults.items))
    return 1 if faults.items else 0


if __name__ == "__main__":
    sys.exit(main())
