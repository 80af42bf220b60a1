#!/usr/bin/env python3
"""Compare the pins and die outline of a layout with a reference.

Either side can be a DEF or a LEF abstract (a file ending in .lef). Every pin
is compared by name and by the layer, position and size of each of its
shapes, and the die by its outline. Coordinates count from the die's lower
left corner, or from the abstract's origin. Every difference is printed, and
any difference, or an input that cannot be read, fails the check.
"""

import argparse
import sys
from collections import Counter

from abstract import Unreadable, read_abstract
from layout import Def

LEF_UNITS = 1000


class Layout:
    def __init__(self, path, macro=None):
        self.path = path
        if path.endswith(".lef"):
            self._read_abstract(macro)
        else:
            self._read_def()

    def _read_def(self):
        design = Def(self.path)
        x0, y0, x1, y1 = design.die
        self.units = design.units
        self.outline = (0, 0, x1 - x0, y1 - y0)
        self.pins = {}
        for name, pin in design.pins.items():
            shapes = [(layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in pin["shapes"]]
            self.pins[name] = {"use": pin["use"], "shapes": Counter(shapes)}

    def _read_abstract(self, macro):
        self.units = LEF_UNITS
        macros = read_abstract(self.path, LEF_UNITS)
        if macro is None:
            if len(macros) != 1:
                raise Unreadable("%s holds %d macros, name one with --macro" % (self.path, len(macros)))
            macro = next(iter(macros))
        if macro not in macros:
            raise Unreadable("%s has no macro %s" % (self.path, macro))
        entry = macros[macro]
        if entry["size"] is None:
            raise Unreadable("%s: macro %s has no size" % (self.path, macro))
        dx, dy = entry["origin"]
        self.outline = (0, 0) + entry["size"]
        self.pins = {}
        for name, pin in entry["pins"].items():
            shapes = [(layer, a + dx, b + dy, c + dx, d + dy) for layer, a, b, c, d in pin["shapes"]]
            self.pins[name] = {"use": pin["use"], "shapes": Counter(shapes)}


def microns(box, units):
    return "(%s)" % " ".join("%.3f" % (value / units) for value in box)


def shape_text(shape, units):
    layer, *box = shape
    return "%s %s" % (layer, microns(box, units))


def compare(layout, reference, signal_only):
    differences = []
    if layout.units != reference.units:
        raise Unreadable("units differ: %d and %d per micron" % (layout.units, reference.units))
    units = layout.units
    if layout.outline != reference.outline:
        differences.append("outline: %s, reference %s" % (microns(layout.outline, units),
                                                          microns(reference.outline, units)))

    def kept(pins):
        return {name for name, pin in pins.items() if not signal_only or pin["use"] not in ("POWER", "GROUND")}

    names = kept(layout.pins)
    reference_names = kept(reference.pins)
    for name in sorted(reference_names - names):
        differences.append("pin %s: missing" % name)
    for name in sorted(names - reference_names):
        differences.append("pin %s: not in the reference" % name)
    for name in sorted(names & reference_names):
        shapes = layout.pins[name]["shapes"]
        reference_shapes = reference.pins[name]["shapes"]
        extra = sorted((shapes - reference_shapes).elements())
        missing = sorted((reference_shapes - shapes).elements())
        if len(extra) == 1 and len(missing) == 1:
            differences.append("pin %s: %s, reference %s" % (name, shape_text(extra[0], units),
                                                             shape_text(missing[0], units)))
            continue
        for shape in extra:
            differences.append("pin %s: shape %s not in the reference" % (name, shape_text(shape, units)))
        for shape in missing:
            differences.append("pin %s: reference shape %s missing" % (name, shape_text(shape, units)))
    return differences, len(names & reference_names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="DEF or LEF abstract to check")
    parser.add_argument("reference", help="DEF or LEF abstract whose pins and outline must be kept")
    parser.add_argument("--macro", help="macro of a LEF abstract, where it holds more than one")
    parser.add_argument("--signal-only", action="store_true", help="leave out supply pins")
    args = parser.parse_args()
    try:
        layout = Layout(args.layout, args.macro)
        reference = Layout(args.reference, args.macro)
        differences, matched = compare(layout, reference, args.signal_only)
    except (OSError, Unreadable, AttributeError, ValueError) as error:
        print("pins: FAIL, %s" % error)
        return 1
    for line in differences:
        print(line)
    if not reference.pins or not matched:
        print("pins: FAIL, no pin to compare")
        return 1
    verdict = "FAIL" if differences else "PASS"
    print("pins: %s, %d differences, %d pins of %s against %s" % (verdict, len(differences), matched,
                                                                  args.layout, args.reference))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
