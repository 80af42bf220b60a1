#!/usr/bin/env python3
"""Hold the LEF abstract of the block to its final layout.

The keep-out and the reserved Metal5 tracks are read from the layout's DEF,
never from the abstract. A shape of any layer in the keep-out, a reserved
track that a minimum-width wire cannot take, a pin that differs from the
layout or leaves its edge, a shape on a layer of the chip, and a layout shape
that no shape of the abstract covers are faults. An input that is missing or
cannot be read fails the check as well.
"""

import argparse
import bisect
import sys
from collections import defaultdict

from layout import Def, Lef, kit_lefs

RESERVED_LAYER = "Metal5"
CHIP_LAYERS = ("TopVia2", "TopMetal2")
BUCKET = 50.0


class Unreadable(Exception):
    pass


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


def read_abstract(path, units):
    with open(path) as handle:
        text = "\n".join(line.split("#")[0] for line in handle)
    tokens = text.replace(";", " ; ").split()
    position = 0
    macros = {}

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("%s ends inside a statement" % path)
        token = tokens[position]
        position += 1
        return token

    def skip_statement():
        while take() != ";":
            pass

    def value(token):
        try:
            return round(float(token) * units)
        except ValueError:
            raise Unreadable("%s: '%s' is not a number" % (path, token))

    def geometry():
        shapes = []
        rules = []
        layer = None
        while True:
            token = take()
            if token == "END":
                return shapes, rules
            if token == "LAYER":
                layer = take()
                rule = None
                word = take()
                if word in ("DESIGNRULEWIDTH", "SPACING"):
                    rule = (word, value(take()))
                    word = take()
                if word != ";":
                    raise Unreadable("%s: LAYER %s %s is not read" % (path, layer, word))
            elif token == "RECT":
                words = []
                while True:
                    word = take()
                    if word == ";":
                        break
                    words.append(word)
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if len(words) != 4 or layer is None:
                    raise Unreadable("%s: RECT %s is not read" % (path, " ".join(words)))
                x1, y1, x2, y2 = (value(word) for word in words)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                rules.append(rule)
            elif token in ("POLYGON", "PATH", "VIA"):
                raise Unreadable("%s: %s shapes are not read" % (path, token))
            else:
                skip_statement()

    def pin(name):
        entry = {"direction": None, "use": "SIGNAL", "shapes": [], "rules": []}
        while True:
            token = take()
            if token == "END":
                if take() != name:
                    raise Unreadable("%s: PIN %s is not closed" % (path, name))
                return entry
            if token == "PORT":
                shapes, rules = geometry()
                entry["shapes"].extend(shapes)
                entry["rules"].extend(rules)
            elif token in ("DIRECTION", "USE"):
                entry[token.lower()] = take()
                skip_statement()
            else:
                skip_statement()

    def macro(name):
        entry = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": [], "rules": []}
        while True:
            token = take()
            if token == "END":
                if take() != name:
                    raise Unreadable("%s: MACRO %s is not closed" % (path, name))
                return entry
            if token == "PIN":
                pin_name = take()
                entry["pins"][pin_name] = pin(pin_name)
            elif token == "OBS":
                shapes, rules = geometry()
                entry["obstructions"].extend(shapes)
                entry["rules"].extend(rules)
            elif token == "SIZE":
                width, _, height = take(), take(), take()
                entry["size"] = (value(width), value(height))
                skip_statement()
            elif token == "ORIGIN":
                entry["origin"] = (value(take()), value(take()))
                skip_statement()
            else:
                skip_statement()

    while position < len(tokens):
        token = take()
        if token == "MACRO":
            name = take()
            macros[name] = macro(name)
        elif token == "END":
            take()
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            while take() != "END":
                pass
            take()
        else:
            skip_statement()
    return macros


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def union_area(boxes, clip=None):
    if clip is not None:
        boxes = [(max(box[0], clip[0]), max(box[1], clip[1]), min(box[2], clip[2]), min(box[3], clip[3]))
                 for box in boxes]
        boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    if not boxes:
        return 0
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def keep_out_box(design, routing_layers, faults):
    corner = defaultdict(list)
    for blockage in design.blockages:
        box = blockage["box"]
        if blockage["kind"] == "routing" and box[2] >= design.die[2] and box[3] >= design.die[3]:
            corner[blockage["layer"]].append(box)
    boxes = set()
    for layer in routing_layers:
        if len(corner[layer]) != 1:
            faults.add("layout: %d obstructions on %s at the northeast corner, not 1" % (len(corner[layer]), layer))
        boxes.update(corner[layer])
    if len(boxes) != 1:
        raise Unreadable("no single keep-out rectangle in the layout: %s" % sorted(boxes))
    return boxes.pop()


def reserved_tracks(design, lef):
    units = design.units
    width = round(lef.layers[RESERVED_LAYER]["width"] * units)
    centres = sorted((blockage["box"][1] + blockage["box"][3]) // 2 for blockage in design.blockages
                     if blockage["kind"] == "routing" and blockage["layer"] == RESERVED_LAYER
                     and blockage["box"][3] - blockage["box"][1] == width
                     and blockage["box"][0] <= design.die[0] and blockage["box"][2] >= design.die[2])
    grid = [track for track in design.tracks if track[0] == "Y" and track[4] == RESERVED_LAYER]
    if len(centres) < 2 or not grid:
        raise Unreadable("the layout holds %d reserved %s tracks and %d track grids"
                         % (len(centres), RESERVED_LAYER, len(grid)))
    _, start, count, step, _ = grid[0]
    every = (centres[1] - centres[0]) // step
    expected = [start + index * step for index in range(0, count, max(every, 1))]
    if every < 1 or centres != expected:
        raise Unreadable("the reserved %s obstructions do not follow every %d-th track of the grid"
                         % (RESERVED_LAYER, every))
    return centres, every


def pin_edge(die, box):
    touching = []
    if box[0] <= die[0]:
        touching.append("west")
    if box[2] >= die[2]:
        touching.append("east")
    if box[1] <= die[1]:
        touching.append("south")
    if box[3] >= die[3]:
        touching.append("north")
    return touching


def check_outline(macro, design, keep_out, faults):
    die = design.die
    units = design.units
    if macro["size"] != (die[2] - die[0], die[3] - die[1]) or macro["origin"] != (0, 0):
        faults.add("size %s at origin %s, layout die %s" % (macro["size"], macro["origin"], die))
    overlap = [box[1:] for box in macro["obstructions"] if box[0] == "OVERLAP"]
    outline_area = (die[2] - die[0]) * (die[3] - die[1]) - (keep_out[2] - keep_out[0]) * (keep_out[3] - keep_out[1])
    covered = union_area(overlap, die) - union_area(overlap, keep_out)
    if covered != outline_area:
        faults.add("OVERLAP shapes cover %.1f um2 of the outline's %.1f um2"
                   % (covered / units ** 2, outline_area / units ** 2))


def check_shapes(macro, design, keep_out, centres, lef, faults):
    units = design.units
    die = design.die
    half_wire = round(lef.layers[RESERVED_LAYER]["width"] * units) / 2
    shapes = [("obstruction", box, rule) for box, rule in zip(macro["obstructions"], macro["rules"])]
    for name, pin in macro["pins"].items():
        shapes.extend(("pin " + name, box, rule) for box, rule in zip(pin["shapes"], pin["rules"]))
    for owner, (layer, x1, y1, x2, y2), rule in shapes:
        box = (x1, y1, x2, y2)
        where = "%s %s (%.3f %.3f) (%.3f %.3f)" % (owner, layer, x1 / units, y1 / units, x2 / units, y2 / units)
        if overlaps(box, keep_out):
            faults.add("%s lies in the keep-out" % where)
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            faults.add("%s lies outside the block" % where)
        if layer in CHIP_LAYERS:
            faults.add("%s is on a layer of the chip" % where)
        if layer == RESERVED_LAYER:
            # a declared rule width or spacing stands for the shape's own width
            width = min(x2 - x1, y2 - y1)
            if rule and rule[0] == "DESIGNRULEWIDTH":
                width = rule[1]
            spacing = lef.spacing(layer, width / units, (x2 - x1) / units) * units
            if rule and rule[0] == "SPACING":
                spacing = rule[1]
            low = y1 - spacing - half_wire
            high = y2 + spacing + half_wire
            index = bisect.bisect_right(centres, low)
            closed = bisect.bisect_left(centres, high) - index
            if closed > 0:
                faults.add("%s closes %d reserved %s tracks from y = %.3f"
                           % (where, closed, RESERVED_LAYER, centres[index] / units))


def check_pins(macro, design, faults):
    units = design.units
    pins = macro["pins"]
    for name in sorted(set(design.pins) - set(pins)):
        faults.add("pin %s of the layout is missing" % name)
    for name in sorted(set(pins) - set(design.pins)):
        faults.add("pin %s is not in the layout" % name)
    for name in sorted(set(pins) & set(design.pins)):
        drawn = design.pins[name]
        pin = pins[name]
        if sorted(pin["shapes"]) != sorted(drawn["shapes"]):
            faults.add("pin %s differs from the layout" % name)
        if pin["use"] != drawn["use"]:
            faults.add("pin %s is USE %s, the layout has %s" % (name, pin["use"], drawn["use"]))
        if drawn["use"] in ("POWER", "GROUND"):
            continue
        edges = {edge for shape in drawn["shapes"] for edge in pin_edge(design.die, shape[1:])}
        for layer, *box in pin["shapes"]:
            if not edges & set(pin_edge(design.die, box)):
                faults.add("pin %s %s (%.3f %.3f) does not touch its %s edge"
                           % (name, layer, box[0] / units, box[1] / units, "/".join(sorted(edges)) or "missing"))


class Cover:
    def __init__(self, boxes, units):
        self.boxes = boxes
        self.size = round(BUCKET * units)
        self.buckets = defaultdict(list)
        for index, box in enumerate(boxes):
            for key in self.keys(box):
                self.buckets[key].append(index)

    def keys(self, box):
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                yield column, row

    def covers(self, box, extra=()):
        found = set()
        for key in self.keys(box):
            found.update(self.buckets.get(key, ()))
        candidates = [self.boxes[index] for index in found if overlaps(self.boxes[index], box)]
        candidates += [other for other in extra if overlaps(other, box)]
        for candidate in candidates:
            if candidate[0] <= box[0] and candidate[1] <= box[1] and candidate[2] >= box[2] and candidate[3] >= box[3]:
                return True
        return union_area(candidates, box) == (box[2] - box[0]) * (box[3] - box[1])


def check_cover(macro, design, lef, faults):
    units = design.units
    routing = [name for name, layer in lef.layers.items() if layer["type"] == "ROUTING"]
    by_layer = defaultdict(list)
    for layer, *box in macro["obstructions"]:
        by_layer[layer].append(tuple(box))
    pin_boxes = defaultdict(list)
    for name, pin in macro["pins"].items():
        for layer, *box in pin["shapes"]:
            by_layer[layer].append(tuple(box))
            spacing = round(lef.spacing(layer, 0, 0) * units)
            pin_boxes[(design.pins.get(name, {}).get("net", name), layer)].append(
                (box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing))
    covers = {layer: Cover(by_layer[layer], units) for layer in routing}
    uncovered = defaultdict(int)
    examples = {}
    for nets in (design.special_nets, design.nets):
        for net, layer, box in design.shapes(lef, nets, set(routing)):
            # a net may reach its own pin inside the room left free around it
            if box[0] >= box[2] or box[1] >= box[3] or covers[layer].covers(box, pin_boxes.get((net, layer), ())):
                continue
            uncovered[layer] += 1
            examples.setdefault(layer, "%s (%.3f %.3f) (%.3f %.3f)" % (net, box[0] / units, box[1] / units,
                                                                       box[2] / units, box[3] / units))
    for name, component in design.components.items():
        master = lef.macros.get(component["master"])
        if master is None:
            raise Unreadable("cell %s of the layout is not in the LEF" % component["master"])
        width, height = round(master["width"] * units), round(master["height"] * units)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if not covers["Metal1"].covers(box):
            uncovered["Metal1 cells"] += 1
            examples.setdefault("Metal1 cells", "%s (%.3f %.3f)" % (name, box[0] / units, box[1] / units))
    for layer, count in sorted(uncovered.items()):
        faults.add("%d layout shapes on %s lie outside the abstract's shapes, such as %s"
                   % (count, layer, examples[layer]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("abstract")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--list", type=int, default=10, help="faults to print")
    args = parser.parse_args()

    faults = Faults()
    try:
        lef = Lef(args.lef or kit_lefs())
        design = Def(args.def_file)
        routing = [name for name, layer in lef.layers.items() if layer["type"] == "ROUTING"]
        if RESERVED_LAYER not in routing:
            raise Unreadable("the LEF has no %s" % RESERVED_LAYER)
        keep_out = keep_out_box(design, routing, faults)
        centres, every = reserved_tracks(design, lef)
        macros = read_abstract(args.abstract, design.units)
        if len(macros) != 1:
            raise Unreadable("%s holds %d macros, not 1" % (args.abstract, len(macros)))
        name, macro = next(iter(macros.items()))
        check_outline(macro, design, keep_out, faults)
        check_shapes(macro, design, keep_out, centres, lef, faults)
        check_pins(macro, design, faults)
        check_cover(macro, design, lef, faults)
    except (OSError, ValueError, KeyError, IndexError, AttributeError, Unreadable) as error:
        print("abstract: cannot check %s against %s: %s" % (args.abstract, args.def_file, error))
        print("ABSTRACT FAIL")
        return 2

    units = design.units
    for text in faults.items[: args.list]:
        print("  " + text)
    print("abstract: macro %s, %d pins, %d obstruction shapes; keep-out (%.3f %.3f) (%.3f %.3f) um; "
          "%d reserved %s tracks, every %d-th from y = %.3f um"
          % (name, len(macro["pins"]), len(macro["obstructions"]), keep_out[0] / units, keep_out[1] / units,
             keep_out[2] / units, keep_out[3] / units, len(centres), RESERVED_LAYER, every, centres[0] / units))
    print("abstract: %d faults" % len(faults.items))
    print("ABSTRACT FAIL" if faults.items else "ABSTRACT PASS")
    return 1 if faults.items else 0


if __name__ == "__main__":
    sys.exit(main())
