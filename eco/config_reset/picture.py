"""Draw the release 1.4 ECO on the release 1.3 layout: the die, the committed set and the synchronizer reset."""

import argparse
import collections
import os
import re
import sys

FILLER_PREFIXES = ("FILLER", "sg13g2_fill_")
TIE_PREFIX = "u_regs.eco_committed_tie"
INVERTER_PREFIXES = ("u_regs.eco_committed_d_inv", "u_regs.eco_committed_q_inv")
COMMITTED_PREFIX = "u_regs.cm_"
CLOCK_GATE = "u_regs.u_gate_committed.u_cell"
SYNC_BUFFER = "eco_sync_core_reset_buffer"

METALS = [
    ("Metal1", 0x6E8FB5),
    ("Metal2", 0xB5446E),
    ("Metal3", 0x3F9F8F),
    ("Metal4", 0x8A5CC2),
    ("Metal5", 0x7A5A2A),
    ("TopMetal1", 0x505050),
    ("TopMetal2", 0x303030),
]

COMMITTED_WINDOW = 150.0
RESET_WINDOW = 80.0
MARGIN = 10.0


def sram_master():
    if not os.environ.get("SRAM_MASTER"):
        raise ValueError("SRAM_MASTER is not set")
    return os.environ["SRAM_MASTER"]


def kit_lefs(sram):
    if not os.environ.get("PDK_ROOT"):
        raise ValueError("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return (os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef")])


def read_macros(paths):
    """Sizes and output pins of the cells."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif not macro:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1:2] == ["OUTPUT"]:
                    outputs[macro].add(pin)
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, outputs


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


def is_filler(name, master):
    return name.startswith(FILLER_PREFIXES) or master.startswith(FILLER_PREFIXES)


def read_def(path, start=None, outputs=None):
    """Components, and with a start design also the changes, net pins and the wires of nets that added cells drive."""
    design = {"components": {}, "nets": {}, "routes": {}, "keep_out": [], "added": [], "removed": []}
    section = None
    closed = set()
    record = ""
    net = None
    pins = None
    drivers = set()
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
                section = None
                if start is None and "COMPONENTS" in closed:
                    break
                if "COMPONENTS" in closed and not design["added"]:
                    now = design["components"]
                    design["added"] = sorted(name for name, (master, _, _, _) in now.items()
                                             if name not in start and not is_filler(name, master))
                    design["removed"] = sorted(name for name, (master, _, _, _) in start.items()
                                               if name not in now and not is_filler(name, master))
                    drivers = {(name, pin) for name in design["added"] for pin in outputs[now[name][0]]}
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
                elif net and (pins is None or net in design["routes"]):
                    record += line
                if net and pins is None and ("+" in record or ";" in record):
                    head = re.split(r"[+;]", record, maxsplit=1)[0]
                    pins = [pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if pin[0] not in ("PIN", "*")]
                    design["nets"][net] = pins
                    if drivers.intersection(pins):
                        design["routes"][net] = None
                if net and line.rstrip().endswith(";"):
                    if net in design["routes"]:
                        design["routes"][net] = read_wires(record)
                    net = None
                    record = ""
    for key in ("units", "die"):
        if key not in design:
            raise ValueError(f"{path}: no {key}")
    for name in ("COMPONENTS",) if start is None else ("COMPONENTS", "NETS"):
        if name not in closed:
            raise ValueError(f"{path}: no complete {name} section")
    if not design["components"]:
        raise ValueError(f"{path}: no placed component")
    return design


def read_wires(record):
    """Wire paths, patches and via points of one net, each with its layer."""
    wires = {"paths": [], "patches": [], "vias": []}
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", record)[1:]:
        statement = re.split(r"[+;]", statement, maxsplit=1)[0]
        words = statement.split()
        if not words or "VIRTUAL" in statement:
            continue
        layer = words[0]
        patch = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        if patch:
            x, y, left, bottom, right, top = (int(value) for value in patch.groups())
            wires["patches"].append((layer, (x + left, y + bottom, x + right, y + top)))
            continue
        points = []
        x = y = None
        for found in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)", statement):
            x = x if found.group(1) == "*" else int(found.group(1))
            y = y if found.group(2) == "*" else int(found.group(2))
            points.append((x, y, found.group(3)))
        if len(points) >= 2:
            wires["paths"].append((layer, points))
        via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", statement)
        if points and via and via.group(1) not in ("MASK", "STYLE"):
            wires["vias"].append((layer, points[-1][:2]))
    return wires


def wire_lengths(wires, scale):
    lengths = collections.Counter()
    for layer, points in wires["paths"]:
        for first, second in zip(points, points[1:]):
            lengths[layer] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / scale
    return lengths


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


def wire_boxes(wires):
    boxes = [box for _, box in wires["patches"]]
    for _, points in wires["paths"]:
        xs = [x for x, _, _ in points]
        ys = [y for _, y, _ in points]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def window_around(design, boxes, least):
    """The boxes with a margin, grown to a square of least um when both sides are shorter, and kept on the die."""
    scale = design["units"]
    die = design["die"]
    outer = bounds(boxes)
    width = outer[2] - outer[0] + 2 * MARGIN * scale
    height = outer[3] - outer[1] + 2 * MARGIN * scale
    if max(width, height) < least * scale:
        width = height = least * scale
    x = min(max(centre(outer)[0] - width / 2, die[0]), die[2] - width)
    y = min(max(centre(outer)[1] - height / 2, die[1]), die[3] - height)
    return tuple(round(value) for value in (x, y, x + width, y + height))


def short_name(name):
    return re.sub(r"\$.*", "", name.replace("\\", ""))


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

    def glyphs(self, words, letter):
        generator = self.db.TextGenerator.default_generator()
        return generator.text(words.upper(), self.layout.dbu, letter * self.layout.dbu / 0.8)

    def text(self, key, words, x, y, letter, backing=None):
        glyphs = self.glyphs(words, letter)
        glyphs.move(x - glyphs.bbox().left, y - glyphs.bbox().bottom)
        if backing:
            frame = glyphs.bbox().enlarged(letter // 5, letter // 5)
            self.box(backing, (frame.left, frame.bottom, frame.right, frame.top))
        self.region(key, glyphs)

    def text_width(self, words, letter):
        return self.glyphs(words, letter).bbox().width()

    def legend(self, rows, x, y, letter, columns, spacing=26):
        pitch = 2 * letter
        per_column = -(-len(rows) // columns)
        for row, (key, label) in enumerate(rows):
            left = x + (row // per_column) * letter * spacing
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


def edges(box):
    return box.left, box.bottom, box.right, box.top


def draw_window(title, window, design, start, sizes, widths, groups, nets, note, path, pixels):
    """One zoomed window: the groups of cells, the places of removed cells and the nets' wires by layer.

    Each group is (key, legend text, fill, frame, names, label of a name or None).
    """
    scale = design["units"]
    picture = Picture(scale)
    db = picture.db
    size = window[2] - window[0]
    letter = size // 60
    pixel = size / pixels
    sram = sram_master()

    # listed first is drawn on top
    picture.style("text", 0x000000, 0x000000, 0)
    picture.style("backing", 0xFFFFFF, 0xFFFFFF, 0)
    picture.style("removed", 0xFFFFFF, 0xE0201B, 1, 2)
    picture.style("via", 0x000000, 0x000000, 0)
    for metal, colour in METALS:
        picture.style(metal, colour, colour, 0)
    for key, _, fill, frame, _, _ in groups:
        picture.style(key, fill, frame, 0, 2)
    picture.style("other", 0xFFFFFF, 0xC0C0C0, 1)
    picture.style("macro", 0xB0B0B0, 0x808080, 5)
    picture.style("frame", 0xFFFFFF, 0x000000, 1)

    # other cells
    clip = db.Box(*window)
    grouped = {name for _, _, _, _, names, _ in groups for name in names}
    for name, (master, _, _, _) in design["components"].items():
        if name in grouped or is_filler(name, master):
            continue
        box = db.Box(*box_of(design, sizes, name))
        if box.overlaps(clip):
            picture.box("macro" if master == sram else "other", edges(box & clip))

    # wires by layer, drawn at two pixels at least so that Metal1 stubs show
    by_layer = collections.defaultdict(db.Region)
    vias = db.Region()
    dot = max(round(3 * pixel), 1)
    for net in nets:
        wires = design["routes"][net]
        for layer, points in wires["paths"]:
            width = max(round(widths.get(layer, 0.2) * scale), round(2 * pixel))
            begin = int(points[0][2]) if points[0][2] is not None else width // 2
            end = int(points[-1][2]) if points[-1][2] is not None else width // 2
            by_layer[layer].insert(db.Path([db.Point(x, y) for x, y, _ in points], width, begin, end))
        for layer, box in wires["patches"]:
            by_layer[layer].insert(db.Box(*box))
        for _, (x, y) in wires["vias"]:
            vias.insert(db.Box(x - dot // 2, y - dot // 2, x + dot // 2, y + dot // 2))
    for metal, _ in METALS:
        if metal in by_layer:
            picture.region(metal, by_layer[metal] & db.Region(clip))
    picture.region("via", vias & db.Region(clip))

    # grouped cells, and the places of removed cells
    marked = []
    labels = []
    for key, _, _, _, names, label in groups:
        for name in names:
            box = db.Box(*box_of(design, sizes, name))
            if not box.overlaps(clip):
                continue
            picture.box(key, edges(box & clip))
            marked.append(box)
            if label and box.inside(clip):
                labels.append((box, *label(name)))
    removed = 0
    for name in design["removed"]:
        box = db.Box(*box_of(start, sizes, name))
        if not clip.contains(box.center()):
            continue
        removed += 1
        picture.box("removed", edges(box & clip))
        marked.append(box)
        labels.append((box, short_name(name), "beside"))
    picture.box("frame", window)

    # a label beside its cell goes where it covers the fewest marked cells, other labels and wires
    wiring = vias.dup()
    for region in by_layer.values():
        wiring += region
    gap = letter // 5
    placed = []
    for box, words, place in sorted(labels, key=lambda entry: entry[2] != "inside"):
        if place == "inside":
            size = min(letter, box.height() * 6 // 10)
            extent = picture.glyphs(words, size).bbox()
            bottom = box.center().y - extent.height() // 2
            spots = [(box.left + size // 2, bottom), (box.right - size // 2 - extent.width(), bottom)]
            x, y = min(spots, key=lambda spot: (wiring & db.Region(db.Box(spot[0], spot[1], spot[0] + extent.width(),
                                                                              spot[1] + extent.height()))).area())
            picture.text("text", words, x, y, size)
            continue
        size = min(letter * 3 // 4, box.height() * 6 // 10)
        extent = picture.glyphs(words, size).bbox()
        width, height = extent.width(), extent.height()
        middle = box.center()
        spots = [(box.right + gap, middle.y - height // 2), (box.left - gap - width, middle.y - height // 2),
                 (middle.x - width // 2, box.top + gap), (middle.x - width // 2, box.bottom - gap - height),
                 (box.right + gap, box.top + gap), (box.left - gap - width, box.top + gap),
                 (box.right + gap, box.bottom - gap - height), (box.left - gap - width, box.bottom - gap - height)]

        def cost(spot):
            frame = db.Box(spot[0], spot[1], spot[0] + width, spot[1] + height).enlarged(gap, gap)
            hits = sum(frame.overlaps(other) for other in marked if other != box)
            hits += 10 * sum(frame.overlaps(other) for other in placed)
            hits += 0.5 * (not (wiring & db.Region(frame)).is_empty())
            return hits + 100 * (not frame.inside(clip))

        x, y = min(spots, key=cost)
        picture.text("text", words, x, y, size, backing="backing")
        placed.append(db.Box(x, y, x + width, y + height).enlarged(gap, gap))

    # title and legend
    corner = (f"{(window[2] - window[0]) / scale:.0f} x {(window[3] - window[1]) / scale:.0f} um "
              f"from ({window[0] / scale:.1f}, {window[1] / scale:.1f})")
    picture.text("text", title, window[0], window[3] + 2 * letter + letter // 2, letter)
    picture.text("text", corner, window[0], window[3] + letter // 2, letter)
    rows = [(key, text) for key, text, _, _, names, _ in groups if names]
    if removed:
        rows.append(("removed", "places of removed cells"))
    rows.append(("other", "other cells"))
    rows += [(metal, metal) for metal, _ in METALS if metal in by_layer]
    rows.append(("via", "vias"))
    bottom = picture.legend(rows, window[0], window[1] - letter, letter, 2, spacing=34)
    if note:
        bottom -= 2 * letter
        picture.text("text", note, window[0], bottom, letter)
    area = (window[0] - letter, bottom - letter, window[2] + letter, window[3] + 4 * letter)
    return picture.save(path, pixels, area)


def draw_overview(design, start, sizes, windows, path, pixels):
    scale = design["units"]
    picture = Picture(scale)
    die = design["die"]
    dot = (die[2] - die[0]) // 120
    letter = (die[2] - die[0]) // 80
    sram = sram_master()

    picture.style("text", 0x000000, 0x000000, 0)
    picture.style("removed", 0xFFFFFF, 0xE0201B, 1, 2)
    picture.style("added", 0x2CA02C, 0x000000, 0)
    picture.style("window", 0xFFFFFF, 0x000000, 1, 2)
    picture.style("macro", 0xB0B0B0, 0x808080, 5)
    picture.style("keep_out", 0xC8C8C8, 0x808080, 3)
    picture.style("frame", 0xFFFFFF, 0x000000, 1)

    for name, (master, _, _, _) in design["components"].items():
        if master == sram:
            picture.box("macro", box_of(design, sizes, name))
    for box in design["keep_out"]:
        picture.box("keep_out", box)

    # a removed cell's ring is wider than an added cell's dot, so a cell put in its place still shows both
    for name in design["added"]:
        x, y = centre(box_of(design, sizes, name))
        picture.box("added", (round(x - dot / 2), round(y - dot / 2), round(x + dot / 2), round(y + dot / 2)))
    for name in design["removed"]:
        x, y = centre(box_of(start, sizes, name))
        picture.box("removed", (round(x - 0.8 * dot), round(y - 0.8 * dot), round(x + 0.8 * dot), round(y + 0.8 * dot)))

    # names beside the top corners, the leftmost window's on its left so that the names do not meet
    order = sorted(windows, key=lambda entry: entry[1][0])
    for index, (label, window) in enumerate(order):
        picture.box("window", window)
        if index == 0 and len(order) > 1:
            x = window[0] - picture.text_width(label, letter) - letter // 2
            y = window[3] - letter
        else:
            x = window[2] + letter // 2
            y = window[3] - letter
        picture.text("text", label, x, y, letter)
    picture.box("frame", die)

    rows = [("added", f"cells added by the ECO ({len(design['added'])})"),
            ("removed", f"places of removed cells ({len(design['removed'])})"),
            ("window", "zoomed windows"), ("macro", "SRAM macros"), ("keep_out", "keep-out")]
    bottom = picture.legend(rows, die[0], die[1] - letter, letter, 2, spacing=36)
    area = (die[0] - letter, bottom - letter, die[2] + letter, die[3] + letter)
    return picture.save(path, pixels, area)


def register_field(name):
    found = re.fullmatch(r"(\w+?)\[(\d+)\]", short_name(name)[len(COMMITTED_PREFIX):])
    return found.groups() if found else (short_name(name)[len(COMMITTED_PREFIX):], "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start_def", help="release 1.3 DEF")
    parser.add_argument("eco_def", help="release 1.4 DEF")
    parser.add_argument("--out", default="build/eco/config_reset/pictures", help="folder for the pictures")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()
    if args.width < 200:
        parser.error("--width must be at least 200 pixels")

    try:
        tech, cell_lefs = kit_lefs(sram_master())
        sizes, outputs = read_macros(cell_lefs)
        widths = read_widths(tech)
        start = read_def(args.start_def)
        design = read_def(args.eco_def, start=start["components"], outputs=outputs)
        components = design["components"]
        masters = {master for master, _, _, _ in list(components.values()) + list(start["components"].values())}
        missing = sorted(master for master in masters if master not in sizes and not master.startswith(FILLER_PREFIXES))
        if missing:
            raise ValueError(f"no size for {', '.join(missing)}")

        # cells of the two windows
        ties = sorted(name for name in design["added"] if name.startswith(TIE_PREFIX))
        inverters = sorted(name for name in design["added"] if name.startswith(INVERTER_PREFIXES))
        committed = sorted(name for name in components if name.startswith(COMMITTED_PREFIX))
        if not ties:
            raise ValueError(f"{args.eco_def}: no added cell named {TIE_PREFIX}*")
        if not committed:
            raise ValueError(f"{args.eco_def}: no register named {COMMITTED_PREFIX}*")
        if SYNC_BUFFER not in design["added"]:
            raise ValueError(f"{args.eco_def}: {SYNC_BUFFER} is not an added cell")
        driven = {}
        for net, wires in design["routes"].items():
            driver = [name for name, pin in design["nets"][net]
                      if name in design["added"] and pin in outputs[components[name][0]]]
            driven[driver[0]] = net
            if not wires or not wires["paths"]:
                raise ValueError(f"{args.eco_def}: net {net} of {driver[0]} has no wiring")
        unconnected = [name for name in ties + [SYNC_BUFFER] if name not in driven]
        if unconnected:
            raise ValueError(f"{args.eco_def}: {', '.join(unconnected)} drives no net")
        tie_nets = [driven[name] for name in ties]
        reset_net = driven[SYNC_BUFFER]
        flops = sorted(name for name, _ in design["nets"][reset_net] if name != SYNC_BUFFER)
        gates = [CLOCK_GATE] if CLOCK_GATE in components else []
    except (OSError, ValueError) as error:
        print(f"picture: {error}", file=sys.stderr)
        return 1

    # the changes, for the run record
    scale = design["units"]
    for name in design["added"]:
        x, y = centre(box_of(design, sizes, name))
        print(f"added   {name:<30}{components[name][0]:<18}({x / scale:.1f}, {y / scale:.1f}) um")
    for name in design["removed"]:
        x, y = centre(box_of(start, sizes, name))
        print(f"removed {name:<30}{start['components'][name][0]:<18}({x / scale:.1f}, {y / scale:.1f}) um")
    for net in tie_nets + [reset_net]:
        lengths = wire_lengths(design["routes"][net], scale)
        layers = ", ".join(f"{metal} {lengths[metal]:.1f}" for metal, _ in METALS if lengths[metal])
        sinks = len(design["nets"][net]) - 1
        print(f"net {net}: {sinks} sinks, {sum(lengths.values()):.1f} um of wire ({layers})")
    tied = {name for net in tie_nets for name, _ in design["nets"][net]}
    print(f"committed set: {len(committed)} registers, {len(tied & set(committed))} of them on the tie nets")
    for gate in gates:
        enable = [net for net, pins in design["nets"].items() if (gate, "GATE") in pins]
        print(f"clock gate {gate}: GATE on {', '.join(enable) or 'no net'}")

    # windows
    committed_window = window_around(
        design, [box_of(design, sizes, name) for name in ties + inverters + committed]
        + [box for net in tie_nets for box in wire_boxes(design["routes"][net])], COMMITTED_WINDOW)
    reset_window = window_around(
        design, [box_of(design, sizes, name) for name in flops + [SYNC_BUFFER]]
        + wire_boxes(design["routes"][reset_net]), RESET_WINDOW)

    # registers go by the initials of their field where these tell the fields apart
    fields = sorted({register_field(name)[0] for name in committed})
    initials = {field: "".join(word[0] for word in field.split("_")) for field in fields}
    if len(set(initials.values())) < len(fields):
        initials = {field: field for field in fields}
    note = ", ".join(f"{initials[field]} {field}" for field in fields if initials[field] != field)

    def register_label(name):
        field, bit = register_field(name)
        return initials[field] + bit, "inside"

    groups = [
        ("tie", "added tie cells", 0x2CA02C, 0x000000, ties,
         lambda name: (f"tie{name[len(TIE_PREFIX):]}", "beside")),
        ("inverter", "added inverters, D and Q", 0x9B59B6, 0x000000, inverters,
         lambda name: (("d" if "_d_inv" in name else "q") + name[-1], "beside")),
        ("gate", "clock gate of the committed set", 0xF2A900, 0x7A5A00, gates, lambda name: ("clock gate", "beside")),
        ("register", f"committed set registers ({len(committed)})", 0xD6E4F5, 0x1F5FBF, committed, register_label),
    ]
    os.makedirs(args.out, exist_ok=True)
    title = f"committed set, {len(ties)} tie cells on {len(committed)} registers, {len(inverters)} inverters"
    path = os.path.join(args.out, "eco_committed_set.png")
    height = draw_window(title, committed_window, design, start, sizes, widths, groups, tie_nets, note, path,
                         args.width)
    print(f"picture: {path} {args.width} x {height}, {len(tie_nets)} tie nets by layer")

    groups = [
        ("buffer", "added reset buffer", 0x2CA02C, 0x000000, [SYNC_BUFFER], lambda name: ("buffer", "beside")),
        ("flop", f"synchronizer second stages ({len(flops)})", 0xD6E4F5, 0x1F5FBF, flops,
         lambda name: (re.sub(r"^(u_error\.)?u_sync_", "", short_name(name)).replace(".sync_", " "), "inside")),
    ]
    title = f"second stages reset from {SYNC_BUFFER}, {len(flops)} flops"
    path = os.path.join(args.out, "eco_sync_reset.png")
    height = draw_window(title, reset_window, design, start, sizes, widths, groups, [reset_net], "", path, args.width)
    print(f"picture: {path} {args.width} x {height}, net {reset_net} by layer")

    path = os.path.join(args.out, "eco_overview.png")
    windows = [("committed set", committed_window), ("synchronizer reset", reset_window)]
    height = draw_overview(design, start, sizes, windows, path, args.width)
    print(f"picture: {path} {args.width} x {height}, whole die, {len(design['added'])} cells added, "
          f"{len(design['removed'])} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
