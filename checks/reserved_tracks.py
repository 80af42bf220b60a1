#!/usr/bin/env python3
"""Count the block's Metal5 shapes that intrude on a reserved track.

One Metal5 track in five, counted from the block's first Metal5 track, is kept
for the chip's own routing. A shape intrudes when it comes closer to a
minimum-width wire on such a track than the layer's spacing table allows, which
covers shapes lying on the track and shapes beside it. Wires, vias and patches
of signal and supply nets and the block's pins are counted. Routing blockages
are not, since they are the reservation itself.
"""

import argparse
import bisect
import sys

from layout import Def, Lef, kit_lefs

LAYER = "Metal5"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--every", type=int, default=5)
    parser.add_argument("--list", type=int, default=10, help="intrusions to print")
    args = parser.parse_args()

    lef = Lef(args.lef or kit_lefs())
    design = Def(args.def_file)
    units = design.units

    horizontal = [track for track in design.tracks if track[0] == "Y" and track[4] == LAYER]
    if not horizontal:
        print("reserved_tracks: no %s tracks in %s" % (LAYER, args.def_file))
        return 2
    _, start, count, step, _ = horizontal[0]
    reserved = [start + index * step for index in range(0, count, args.every)]
    half_wire = round(lef.layers[LAYER]["width"] * units) / 2

    shapes = []
    for net, layer, box in design.shapes(lef, design.special_nets, {LAYER}):
        shapes.append(("supply " + net, box))
    for net, layer, box in design.shapes(lef, design.nets, {LAYER}):
        shapes.append(("signal " + net, box))
    for name, pin in design.pins.items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer == LAYER:
                shapes.append(("pin " + name, (x1, y1, x2, y2)))

    intrusions = []
    for owner, (x1, y1, x2, y2) in shapes:
        width = min(x2 - x1, y2 - y1) / units
        length = (x2 - x1) / units
        spacing = lef.spacing(LAYER, width, length) * units
        low = y1 - spacing - half_wire
        high = y2 + spacing + half_wire
        index = bisect.bisect_right(reserved, low)
        if index < len(reserved) and reserved[index] < high:
            intrusions.append((owner, (x1, y1, x2, y2), reserved[index]))

    for owner, box, track in intrusions[: args.list]:
        print("  %s: (%.3f %.3f) (%.3f %.3f) near the reserved track at y = %.3f"
              % (owner, box[0] / units, box[1] / units, box[2] / units, box[3] / units, track / units))
    print("reserved_tracks: %d reserved tracks, %d %s shapes, %d on or beside a reserved track"
          % (len(reserved), len(shapes), LAYER, len(intrusions)))
    return 1 if intrusions else 0


if __name__ == "__main__":
    sys.exit(main())
