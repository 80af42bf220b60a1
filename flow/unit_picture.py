"""Draw the placed or routed layout with every unit of vdcm_edec in its own colour.

Flops, macros and named cells take the unit of their name's first part. Logic
that synthesis or timing repair named by a number has no unit in its name, so
it takes the unit that most of the cells it drives belong to, looking through
the buffers that repair inserted.
"""

import argparse
import collections
import os
import re
import sys

UNITS = [
    ("u_link_fifo", "link FIFO", 0x08519C),
    ("u_demux", "demultiplexer", 0x6BAED6),
    ("u_fifo0", "substream FIFOs 0 to 3", 0x006D2C),
    ("u_fifo1", None, 0x31A354),
    ("u_fifo2", None, 0x74C476),
    ("u_fifo3", None, 0xA1D99B),
    ("u_window0", "bit windows 0 to 3", 0xA63603),
    ("u_window1", None, 0xE6550D),
    ("u_window2", None, 0xFD8D3C),
    ("u_window3", None, 0xFDBE85),
    ("u_header", "header lane", 0x54278F),
    ("u_lane1", "component lanes 1 to 3", 0xCE1256),
    ("u_lane2", None, 0xE7298A),
    ("u_lane3", None, 0xDF65B0),
    ("u_sequencer", "block sequencer", 0x7570B3),
    ("u_output", "output stage", 0xE31A1C),
    ("u_regs", "register file", 0xE6AB02),
    ("reset", "reset synchronizers", 0x000000),
    ("sync", "synchronizers", 0x737373),
    ("gate", "clock gates", 0x01665E),
    ("clock", "clock tree", 0x00E5FF),
    ("hold", "hold buffers", 0xC6C6C6),
    ("repair", "repair and port buffers", 0xD9C89E),
    ("tie", "tie cells", 0x9E9EFF),
    ("other", "no unit found", 0xFF00FF),
]
FUNCTIONAL = [key for key, _, _ in UNITS[:17]] + ["reset"]

# flow cells by the name prefix that each step gives them
CLOCK_PREFIXES = ("clkbuf_", "clkload")
HOLD_PREFIXES = ("hold",)
BUFFER_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "max_length", "split", "wire", "input", "output",
                   "ANTENNA")
LOGIC_NAME = re.compile(r"^(_\d+_|remap\d+)$")
FILLER_PREFIXES = ("FILLER", "sg13g2_fill_", "sg13g2_decap_")

SRAM_MASTER = os.environ.get("SRAM_MASTER", "RM_IHPSG13_2P_512x32_c2_bm_bist")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# nets with more pins than this are controls and clocks, which say nothing of a unit
VOTE_FANOUT = 32


def plain(name):
    return name.replace("\\", "")


def named_unit(name, master):
    if master.startswith("sg13g2_slgcp"):
        return "gate"
    if master.startswith("sg13g2_tie"):
        return "tie"
    top = re.split(r"[./]", name, maxsplit=1)[0]
    if top.startswith("u_rst_"):
        return "reset"
    if top.startswith("u_sync_") or re.search(r"[./]u_sync_\w+[./]", name):
        return "sync"
    if top in FUNCTIONAL:
        return top
    if name.startswith(CLOCK_PREFIXES):
        return "clock"
    if name.startswith(HOLD_PREFIXES):
        return "hold"
    if name.startswith(BUFFER_PREFIXES):
        return "repair"
    return None


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "nets": [], "pins": [], "blockages": []}
    section = None
    closed = set()
    record = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "NETS", "PINS", "BLOCKAGES") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                closed.add(section)
                section = None
            elif section == "COMPONENTS":
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    read_component(design, record)
                    record = ""
            elif section == "NETS":
                # a net's pins may run over several lines, up to its first option or its end
                if words[0] == "-":
                    record = line
                elif record:
                    record += line
                if record and ("+" in line or ";" in line):
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"[+;]", record)[0])
                    design["nets"].append([pin for pin in pins if pin[0] != "PIN"])
                    record = ""
            elif section == "PINS":
                found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    design["pins"].append((int(found.group(1)), int(found.group(2))))
            elif section == "BLOCKAGES":
                found = re.search(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    design["blockages"].append(tuple(int(value) for value in found.groups()))
    for key in ("units", "die"):
        if key not in design:
            raise ValueError(f"{path}: no {key}")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in closed:
            raise ValueError(f"{path}: no complete {name} section")
    if not design["components"]:
        raise ValueError(f"{path}: no placed component")
    return design


def read_component(design, record):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
    if found:
        name, master, x, y, orient = found.groups()
        design["components"][name] = (master, int(x), int(y), orient)


def assign_units(design):
    components = design["components"]
    unit = {}
    logic = []
    for name, (master, _, _, _) in components.items():
        if master.startswith(FILLER_PREFIXES) or name.startswith(FILLER_PREFIXES):
            continue
        found = named_unit(plain(name), master)
        if found:
            unit[name] = found
        elif LOGIC_NAME.match(name):
            logic.append(name)
        else:
            unit[name] = "other"

    # repair buffers pass their unit on, so the nets on both sides count as one
    parent = list(range(len(design["nets"])))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    buffer_nets = collections.defaultdict(list)
    for index, pins in enumerate(design["nets"]):
        for instance, _ in pins:
            if unit.get(instance) in ("repair", "hold"):
                buffer_nets[instance].append(index)
    for nets in buffer_nets.values():
        for other in nets[1:]:
            parent[root(other)] = root(nets[0])

    groups = collections.defaultdict(list)
    for index, pins in enumerate(design["nets"]):
        groups[root(index)].extend(pin for pin in pins if unit.get(pin[0]) not in ("repair", "hold"))

    # a clock gate or synchronizer votes for the unit that contains it
    home = {}
    for name, key in unit.items():
        if key in FUNCTIONAL:
            home[name] = key
        elif key in ("gate", "sync"):
            top = re.split(r"[./]", plain(name), maxsplit=1)[0]
            if top in FUNCTIONAL:
                home[name] = top

    # logic goes with the cells it drives, since next-state logic sits in the
    # module of its register. logic whose loads on small nets reach no unit
    # then looks at both sides of them, and the last few cells at every net.
    waiting = set(logic)
    for fanout, driven_only in ((VOTE_FANOUT, True), (VOTE_FANOUT, False), (None, False)):
        neighbours = collections.defaultdict(list)
        for pins in groups.values():
            if fanout and len(pins) > fanout:
                continue
            members = [name for name, _ in pins]
            for name, pin in pins:
                if name not in waiting:
                    continue
                if driven_only and pin not in OUTPUT_PINS:
                    continue
                neighbours[name].extend(members)
        while waiting:
            found = {}
            for name in waiting:
                votes = collections.Counter(home[other] for other in neighbours[name] if other != name and other in home)
                if votes:
                    found[name] = max(sorted(votes), key=lambda key: votes[key])
            if not found:
                break
            unit.update(found)
            home.update(found)
            waiting -= set(found)
    for name in waiting:
        unit[name] = "other"
    return unit


def box_of(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design["units"]
    return x, y, x + round(width * scale), y + round(height * scale)


def draw(design, sizes, unit, outputs):
    import klayout.db as db
    import klayout.lay as lay

    scale = design["units"]
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    cells = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(UNITS)}
    macros = {key: layout.layer(index + 1, 1) for index, (key, _, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0)
    keep_out = layout.layer(101, 0)
    pins = layout.layer(102, 0)
    text = layout.layer(103, 0)

    for name, key in unit.items():
        master = design["components"][name][0]
        layer = macros[key] if master == SRAM_MASTER else cells[key]
        top.shapes(layer).insert(db.Box(*box_of(design, sizes, name)))

    die = design["die"]
    top.shapes(outline).insert(db.Box(*die))
    for box in design["blockages"]:
        top.shapes(keep_out).insert(db.Box(*box))
    mark = 5 * scale
    for x, y in design["pins"]:
        top.shapes(pins).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    # legend
    # three columns under the die. klayout's own font is drawn as polygons, so
    # the legend keeps its proportions at every picture width.
    rows = []
    used = set(unit.values())
    for key, label, _ in UNITS:
        if label:
            rows.append((label, []))
        if key in used:
            rows[-1][1].append(cells[key])
    rows = [row for row in rows if row[1]]
    rows.append(("SRAM macros (FIFO colour)", [macros["u_fifo0"]]))
    rows.append(("keep-out", [keep_out]))
    rows.append(("pins", [pins]))
    width = die[2] - die[0]
    letter = width // 70
    pitch = letter * 2
    columns = 3
    per_column = -(-len(rows) // columns)
    generator = db.TextGenerator.default_generator()
    for row, (label, layers) in enumerate(rows):
        x = die[0] + (row // per_column) * (width // columns)
        y = die[1] - 2 * letter - (row % per_column + 1) * pitch
        for layer in layers:
            top.shapes(layer).insert(db.Box(x, y, x + letter, y + letter))
            x += letter + letter // 3
        words = generator.text(label.upper(), layout.dbu, letter * layout.dbu / 0.8)
        words.move(die[0] + (row // per_column) * (width // columns) + 6 * letter, y)
        top.shapes(text).insert(words)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, colour, frame, pattern):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    # pattern 0 is solid. the macros take a sparse stipple so that the
    # channel cells in the same colour still stand out beside them.
    show(text, 0x000000, 0x000000, 0)
    show(pins, 0x000000, 0x000000, 0)
    for key, _, colour in UNITS:
        show(cells[key], colour, colour, 0)
    for key, _, colour in UNITS:
        show(macros[key], colour, colour, 5)
    show(keep_out, 0x808080, 0x404040, 3)
    show(outline, 0xFFFFFF, 0x000000, 1)

    area = top.dbbox().enlarged(20, 20)
    for path, pixels in outputs:
        height = round(pixels * area.height() / area.width())
        view.save_image_with_options(path, pixels, height, 0, 3, 0, area, False)
        print(f"unit_picture: {path} {pixels} x {height}")


def kit_lefs():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", SRAM_MASTER + ".lef")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--png", nargs=2, action="append", metavar=("FILE", "WIDTH"), default=[],
                        help="picture to write and its width in pixels")
    parser.add_argument("--counts", help="file for the number of cells of each unit")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        sizes = read_sizes(kit_lefs())
    except (OSError, ValueError) as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        return 1
    unit = assign_units(design)
    missing = sorted({design["components"][name][0] for name in unit} - set(sizes))
    if missing:
        print(f"unit_picture: no size for {', '.join(missing)}", file=sys.stderr)
        return 1

    counts = collections.Counter(unit.values())
    if args.counts:
        with open(args.counts, "w") as handle:
            for key, _, _ in UNITS:
                handle.write(f"{key}\t{counts.get(key, 0)}\n")
    if counts.get("other"):
        print(f"unit_picture: {counts['other']} cells have no unit", file=sys.stderr)
    if args.png:
        draw(design, sizes, unit, [(path, int(width)) for path, width in args.png])
    return 0


if __name__ == "__main__":
    sys.exit(main())
