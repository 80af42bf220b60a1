"""Draw where the release 1.3 ECO placed its new cells on the release 1.2 layout.

A new cell is a component of the ECO DEF that the start DEF lacks, filler aside.
"""

import argparse
import collections
import os
import re
import sys

FILLER_PREFIXES = ("FILLER", "sg13g2_fill_")
CLOCK_PREFIXES = ("clkbuf_", "clkload")
REPAIR_PREFIXES = ("hold", "rebuffer", "fanout", "load_slew", "max_cap", "max_length", "split", "wire", "input",
                   "output")
FLOP_MASTERS = ("sg13g2_sdf", "sg13g2_dfr", "sg13g2_dlh", "sg13g2_dll")

KINDS = [
    ("flop", "scan flops", 0x1F5FBF),
    ("gate", "gates", 0x2CA02C),
    ("clock", "clock buffer", 0xE0201B),
    ("repair", "repair and hold buffers", 0xF2A900),
    ("other", "other new cells", 0xFF00FF),
]

SIDES = [(f"fifo{index}", f"u_fifo{index}", (f"u_fifo{index}.", f"clkbuf_leaf_held{index}_clk_core"))
         for index in range(4)]

METALS = [
    ("Metal1", 0x6E8FB5),
    ("Metal2", 0xB5446E),
    ("Metal3", 0x3F9F8F),
    ("Metal4", 0x8A5CC2),
    ("Metal5", 0x7A5A2A),
    ("TopMetal1", 0x505050),
    ("TopMetal2", 0x303030),
]

SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
WINDOW = 120.0
MARGIN = 10.0


def kit_lefs():
    if not os.environ.get("PDK_ROOT"):
        raise ValueError("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return (os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(kit, "sg13g2_sram", "lef", SRAM_MASTER + ".lef")])


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_widths(path):
    widths = {}
    layer = None
    routing = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and words[1:2] == [layer]:
                layer = None
    return widths


def read_def(path, start=None):
    """Components, net pins and, for the nets on cells that start lacks, the routed wires."""
    design = {"components": {}, "nets": {}, "routes": {}, "keep_out": [], "new": []}
    keep = set()
    section = None
    closed = set()
    record = ""
    net = None
    pins = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                closed.add(section)
                if section == "COMPONENTS" and start is not None:
                    design["new"] = sorted(name for name, (master, _, _, _) in design["components"].items()
                                           if name not in start and not is_filler(name, master))
                    keep = set(design["new"])
                section = None
            elif section == "COMPONENTS":
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                     record)
                    if found:
                        name, master, x, y, orient = found.groups()
                        design["components"][name] = (master, int(x), int(y), orient)
                    record = ""
            elif section == "BLOCKAGES":
                found = re.match(r"\s*-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 line)
                if found:
                    design["keep_out"].append(tuple(int(value) for value in found.groups()))
            elif section == "NETS":
                # the pins end at the first option; only kept nets hold on to their wiring
                if words[0] == "-":
                    net = words[1]
                    record = line
                    pins = None
                elif net:
                    if pins is None or net in design["routes"]:
                        record += line
                if net and pins is None and ("+" in record or ";" in record):
                    head = re.split(r"[+;]", record, maxsplit=1)[0]
                    pins = [pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if pin[0] not in ("PIN", "*")]
                    design["nets"][net] = pins
                    if any(name in keep for name, _ in pins):
                        design["routes"][net] = None
                if net and line.rstrip().endswith(";"):
                    if net in design["routes"]:
                        design["routes"][net] = read_wires(record)
                    net = None
                    record = ""
    for key in ("units", "die"):
        if key not in design:
            raise ValueError(f"{path}: no {key}")
    for name in ("COMPONENTS", "NETS"):
        if name not in closed:
            raise ValueError(f"{path}: no complete {name} section")
    if not design["components"]:
        raise ValueError(f"{path}: no placed component")
    return design


def read_wires(record):
    wires = []
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", record)[1:]:
        statement = re.split(r"[+;]", statement, maxsplit=1)[0]
        if "RECT" in statement or "VIRTUAL" in statement:
            continue
        words = statement.split()
        if not words:
            continue
        points = []
        x = y = None
        for found in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)", statement):
            x = x if found.group(1) == "*" else int(found.group(1))
            y = y if found.group(2) == "*" else int(found.group(2))
            points.append((x, y, found.group(3)))
        if len(points) >= 2:
            wires.append((words[0], points))
    return wires


def is_filler(name, master):
    return name.startswith(FILLER_PREFIXES) or master.startswith(FILLER_PREFIXES)


def kind_of(name, master):
    if master.startswith(FLOP_MASTERS):
        return "flop"
    if name.startswith(CLOCK_PREFIXES):
        return "clock"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    if master.startswith("sg13g2_") and any(name.startswith(prefixes) for _, _, prefixes in SIDES):
        return "gate"
    return "other"


def box_of(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design["units"]
    return x, y, x + round(width * scale), y + round(height * scale)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def find_sides(design, sizes, new):
    """Group new cells by side, and place a window over each side's named cells."""
    named = {}
    for key, _, prefixes in SIDES:
        named[key] = [name for name in new if name.startswith(prefixes)]
        if not named[key]:
            raise ValueError(f"no new cell of the {key} side ({', '.join(prefixes)})")
    middles = {key: centre(bounds([box_of(design, sizes, name) for name in names])) for key, names in named.items()}

    # repair buffers and anything unnamed go with the nearest side
    side = {}
    for name in new:
        x, y = centre(box_of(design, sizes, name))
        owner = [key for key, names in named.items() if name in names]
        side[name] = owner[0] if owner else min(middles, key=lambda key: (middles[key][0] - x) ** 2 +
                                                (middles[key][1] - y) ** 2)

    scale = design["units"]
    die = design["die"]
    windows = {}
    for key, names in named.items():
        outer = bounds([box_of(design, sizes, name) for name in names])
        size = max(WINDOW * scale, outer[2] - outer[0] + 2 * MARGIN * scale, outer[3] - outer[1] + 2 * MARGIN * scale)
        x = min(max(centre(outer)[0] - size / 2, die[0]), die[2] - size)
        y = min(max(centre(outer)[1] - size / 2, die[1]), die[3] - size)
        windows[key] = tuple(round(value) for value in (x, y, x + size, y + size))
    return side, windows


class Picture:
    def __init__(self, units):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}

    def style(self, key, fill, frame, pattern, width=1):
        self.layers[key] = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((key, fill, frame, pattern, width))

    def box(self, key, box):
        self.top.shapes(self.layers[key]).insert(self.db.Box(*box))

    def region(self, key, region):
        self.top.shapes(self.layers[key]).insert(region)

    def text(self, key, words, x, y, letter):
        generator = self.db.TextGenerator.default_generator()
        glyphs = generator.text(words.upper(), self.layout.dbu, letter * self.layout.dbu / 0.8)
        glyphs.move(x, y)
        self.region(key, glyphs)

    def legend(self, rows, x, y, letter, columns):
        pitch = 2 * letter
        per_column = -(-len(rows) // columns)
        for row, (key, label) in enumerate(rows):
            left = x + (row // per_column) * letter * 26
            bottom = y - (row % per_column + 1) * pitch
            self.box(key, (left, bottom, left + 2 * letter, bottom + letter))
            self.text("text", label, left + 3 * letter, bottom, letter)
        return y - per_column * pitch

    def save(self, path, pixels, area):
        import klayout.lay as lay
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        # the view paints its last layer over the others
        for key, fill, frame, pattern, width in reversed(self.styles):
            info = self.layout.get_info(self.layers[key])
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        box = self.db.DBox(*[value * self.layout.dbu for value in area])
        height = round(pixels * box.height() / box.width())
        view.save_image_with_options(path, pixels, height, 0, 3, 0, box, False)
        return height


def wire_region(db, wires, widths, scale, fixed=None):
    region = db.Region()
    for layer, points in wires:
        width = round((fixed if fixed else widths.get(layer, 0.2)) * scale)
        begin = int(points[0][2]) if points[0][2] is not None else width // 2
        end = int(points[-1][2]) if points[-1][2] is not None else width // 2
        region.insert(db.Path([db.Point(x, y) for x, y, _ in points], width, begin, end))
    return region


def edges(box):
    return box.left, box.bottom, box.right, box.top


def draw_side(key, label, design, sizes, widths, new, kinds, side, window, path, pixels):
    scale = design["units"]
    picture = Picture(scale)
    db = picture.db

    # listed first is drawn on top
    picture.style("text", 0x000000, 0x000000, 0)
    picture.style("label", 0xFFFFFF, 0xFFFFFF, 0)
    for kind, _, colour in KINDS:
        picture.style(kind, colour, 0x000000, 0)
    for metal, colour in METALS:
        picture.style(metal, colour, colour, 0)
    picture.style("linked", 0xDCDCDC, 0x707070, 0)
    picture.style("start", 0xFFFFFF, 0xC0C0C0, 1)
    picture.style("macro", 0xB0B0B0, 0x808080, 5)
    picture.style("frame", 0xFFFFFF, 0x000000, 1)

    # start cells
    linked = {name for net in design["routes"] for name, _ in design["nets"][net]}
    clip = db.Box(*window)
    for name, (master, _, _, _) in design["components"].items():
        if name in new or is_filler(name, master):
            continue
        box = db.Box(*box_of(design, sizes, name))
        if not box.overlaps(clip):
            continue
        layer = "macro" if master == SRAM_MASTER else "linked" if name in linked else "start"
        picture.box(layer, edges(box & clip))

    # new cells, with the flops named
    size = window[2] - window[0]
    letter = size // 60
    inside = collections.Counter()
    for name in new:
        box = db.Box(*box_of(design, sizes, name))
        if not box.overlaps(clip):
            continue
        picture.box(kinds[name], edges(box & clip))
        if side[name] == key:
            inside[kinds[name]] += 1
        if kinds[name] == "flop" and box.inside(clip):
            short = re.sub(r"\$.*", "", name.replace("\\", "")).split(".")[-1]
            picture.text("label", short, box.left + letter // 3, box.center().y - letter * 3 // 10, letter * 6 // 10)

    # wires of the nets on new cells, by layer
    by_layer = collections.defaultdict(list)
    for net, wires in design["routes"].items():
        for wire in wires or []:
            by_layer[wire[0]].append(wire)
    for metal, _ in METALS:
        if by_layer[metal]:
            picture.region(metal, wire_region(db, by_layer[metal], widths, scale) & db.Region(clip))
    picture.box("frame", window)

    # title and legend
    count = sum(side[name] == key for name in new)
    title = f"{label}, {count} new cells, {count - sum(inside.values())} of them outside"
    corner = f"{size / scale:.0f} x {size / scale:.0f} um from ({window[0] / scale:.1f}, {window[1] / scale:.1f})"
    picture.text("text", title, window[0], window[3] + 2 * letter + letter // 2, letter)
    picture.text("text", corner, window[0], window[3] + letter // 2, letter)
    rows = [(kind, text) for kind, text, _ in KINDS if any(kinds[name] == kind for name in new if side[name] == key)]
    rows += [("start", "start cells"), ("linked", "start cells on new cell nets")]
    rows += [(metal, metal + " of new cell nets") for metal, _ in METALS if by_layer[metal]]
    bottom = picture.legend(rows, window[0], window[1] - letter, letter, 2)
    area = (window[0] - letter, bottom - letter, window[2] + letter, window[3] + 4 * letter)
    height = picture.save(path, pixels, area)
    return height, count, count - sum(inside.values())


def draw_overview(design, sizes, widths, new, kinds, windows, labels, added, path, pixels):
    scale = design["units"]
    picture = Picture(scale)
    db = picture.db
    die = design["die"]
    dot = (die[2] - die[0]) // 110

    picture.style("text", 0x000000, 0x000000, 0)
    picture.style("window", 0xFFFFFF, 0x000000, 1, 2)

    # the dots overlap, so the rarest kind goes on top and the one clock buffer shows
    counts = collections.Counter(kinds.values())
    for kind, _, colour in sorted(KINDS, key=lambda entry: counts[entry[0]]):
        picture.style(kind, colour, 0x000000, 0)
    picture.style("wire", 0x707070, 0x707070, 0)
    picture.style("macro", 0xB0B0B0, 0x808080, 5)
    picture.style("keep_out", 0xC8C8C8, 0x808080, 3)
    picture.style("frame", 0xFFFFFF, 0x000000, 1)

    for name, (master, _, _, _) in design["components"].items():
        if master == SRAM_MASTER:
            picture.box("macro", box_of(design, sizes, name))
    for box in design["keep_out"]:
        picture.box("keep_out", box)

    # nets that the ECO added, drawn wider than life so that a long buffer chain shows
    wires = [wire for net in added for wire in design["routes"][net] or []]
    picture.region("wire", wire_region(db, wires, widths, scale, fixed=dot / 5 / scale))
    for name in new:
        x, y = centre(box_of(design, sizes, name))
        picture.box(kinds[name], (round(x - dot / 2), round(y - dot / 2), round(x + dot / 2), round(y + dot / 2)))

    letter = (die[2] - die[0]) // 80
    for key, window in windows.items():
        grown = (window[0] - dot, window[1] - dot, window[2] + dot, window[3] + dot)
        picture.box("window", grown)
        picture.text("text", labels[key], grown[2] + letter // 2, grown[3] - letter, letter)
    picture.box("frame", die)

    rows = [(kind, text) for kind, text, _ in KINDS if kind in set(kinds.values())]
    rows += [("wire", "nets added by the ECO"), ("macro", "SRAM macros"), ("keep_out", "keep-out"),
             ("window", "zoomed windows")]
    bottom = picture.legend(rows, die[0], die[1] - letter, letter, 3)
    area = (die[0] - letter, bottom - letter, die[2] + letter, die[3] + letter)
    return picture.save(path, pixels, area)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start_def", help="release 1.2 DEF")
    parser.add_argument("eco_def", help="DEF after the ECO")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()
    if args.width < 200:
        parser.error("--width must be at least 200 pixels")

    try:
        tech, cell_lefs = kit_lefs()
        sizes = read_sizes(cell_lefs)
        widths = read_widths(tech)
        start = read_def(args.start_def)
        design = read_def(args.eco_def, start=start["components"])
        new = design["new"]
        if not new:
            raise ValueError(f"{args.eco_def}: no cell that {args.start_def} lacks")
        missing = sorted({design["components"][name][0] for name in design["components"]
                          if not is_filler(name, design["components"][name][0])} - set(sizes))
        if missing:
            raise ValueError(f"no size for {', '.join(missing)}")
        kinds = {name: kind_of(name, design["components"][name][0]) for name in new}
        side, windows = find_sides(design, sizes, new)
    except (OSError, ValueError) as error:
        print(f"picture: {error}", file=sys.stderr)
        return 1
    unknown = sorted(name for name in new if kinds[name] == "other")
    if unknown:
        print(f"picture: {len(unknown)} new cells of no known kind, first {unknown[0]}", file=sys.stderr)
    unrouted = sorted(net for net, wires in design["routes"].items() if not wires)
    if unrouted:
        print(f"picture: {len(unrouted)} nets on new cells have no wiring, first {unrouted[0]}", file=sys.stderr)

    os.makedirs(args.out, exist_ok=True)
    labels = {key: label for key, label, _ in SIDES}
    for key, label, _ in SIDES:
        path = os.path.join(args.out, f"eco_{key}.png")
        height, count, outside = draw_side(key, label, design, sizes, widths, set(new), kinds, side, windows[key],
                                           path, args.width)
        print(f"picture: {path} {args.width} x {height}, {label}, {count} new cells, {outside} outside the window")
    path = os.path.join(args.out, "eco_overview.png")
    added = sorted(set(design["routes"]) - set(start["nets"]))
    height = draw_overview(design, sizes, widths, new, kinds, windows, labels, added, path, args.width)
    print(f"picture: {path} {args.width} x {height}, whole die, {len(design['routes'])} nets on new cells, "
          f"{len(added)} of them added")

    # new cells by kind and master
    counts = collections.Counter((kinds[name], design["components"][name][0], side[name]) for name in new)
    keys = [key for key, _, _ in SIDES]
    print(f"{'kind':<26}{'master':<20}" + "".join(f"{key:>7}" for key in keys) + f"{'total':>7}")
    for kind, text, _ in KINDS:
        for master in sorted({master for found, master, _ in counts if found == kind}):
            row = [counts[(kind, master, key)] for key in keys]
            print(f"{text:<26}{master:<20}" + "".join(f"{cells:>7}" for cells in row) + f"{sum(row):>7}")
    print(f"{'all':<46}" + "".join(f"{sum(side[name] == key for name in new):>7}" for key in keys) + f"{len(new):>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
