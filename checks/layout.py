"""Reading of DEF and LEF text for the layout checks."""

import os
import re

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


# the SRAMs of release 1.0 and of the 150 MHz grade, unless SRAM_MASTER names one
SRAM_MASTERS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")


def kit_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    masters = [os.environ["SRAM_MASTER"]] if os.environ.get("SRAM_MASTER") else SRAM_MASTERS
    return [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in masters]


def statements(text):
    """Split DEF or LEF text into statements ending with ';'."""
    text = re.sub(r"#[^\n]*", "", text)
    return [part.split() for part in text.split(";")]


class Lef:
    def __init__(self, paths):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            with open(path) as handle:
                self._read(handle.read())

    def _read(self, text):
        lines = re.sub(r"#[^\n]*", "", text).splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[:1] and words[0].upper() == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[:1] == ["PROPERTYDEFINITIONS"]:
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif words[:1] == ["MACRO"] and len(words) == 2:
                index = self._macro(lines, index, words[1])
            else:
                index += 1

    def _layer(self, lines, index, name):
        layer = {"type": None, "direction": None, "width": 0.0, "pitch": None, "spacing": []}
        body = []
        index += 1
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            body.append(lines[index])
            index += 1
        text = " ".join(body)
        for key, pattern in (("type", r"\bTYPE\s+(\w+)"), ("direction", r"\bDIRECTION\s+(\w+)")):
            found = re.search(pattern, text)
            if found:
                layer[key] = found.group(1)
        found = re.search(r"(?<![A-Z])WIDTH\s+([\d.]+)\s*;", text)
        if found:
            layer["width"] = float(found.group(1))
        found = re.search(r"\bPITCH\s+([\d.]+)", text)
        if found:
            layer["pitch"] = float(found.group(1))
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", text)
        if table:
            lengths = [float(value) for value in table.group(1).split()]
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
                values = [float(value) for value in row.split()]
                layer["spacing"].append((values[0], list(zip(lengths, values[1:]))))
        else:
            found = re.search(r"\bSPACING\s+([\d.]+)\s*;", text)
            if found:
                layer["spacing"].append((0.0, [(0.0, float(found.group(1)))]))
        self.layers[name] = layer
        return index + 1

    def _via(self, lines, index, name):
        shapes = []
        layer = None
        index += 1
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def _macro(self, lines, index, name):
        macro = {"class": None, "width": 0.0, "height": 0.0, "pins": {}}
        pin = None
        index += 1
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["CLASS"] and pin is None:
                macro["class"] = words[1]
            elif words[:1] == ["SIZE"]:
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif words[:1] == ["PIN"]:
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "direction": None}
            elif words[:1] == ["USE"] and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[:1] == ["DIRECTION"] and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
                pin = None
            index += 1
        self.macros[name] = macro
        return index + 1

    def signal_pins(self, master):
        pins = self.macros[master]["pins"]
        return [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]

    def spacing(self, layer, width, length):
        """Spacing that a shape of this width and run length needs on the layer."""
        needed = 0.0
        for threshold, row in self.layers[layer]["spacing"]:
            if width >= threshold:
                for run, value in row:
                    if length >= run:
                        needed = value
        return needed


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) for value in die.groups())
        self.tracks = []
        for found in re.finditer(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text):
            axis, start, count, step, layers = found.groups()
            for layer in layers.split():
                self.tracks.append((axis, int(start), int(count), int(step), layer))
        self.rows = []
        for found in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = found.groups()
            self.rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                              "count": int(count_x), "step": int(step_x)})
        self.vias = self._vias(self._section(text, "VIAS"))
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.nets = self._nets(self._section(text, "NETS"), special=False)
        self.special_nets = self._nets(self._section(text, "SPECIALNETS"), special=True)

    @staticmethod
    def _section(text, name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    @staticmethod
    def _records(section):
        records = []
        for part in re.split(r"(?:^|\n)\s*-\s+", section):
            part = part.strip()
            if part:
                records.append(part.rstrip(";").strip())
        return records

    def _vias(self, section):
        vias = {}
        for record in self._records(section):
            words = record.replace("(", " ( ").replace(")", " ) ").split()
            name = words[0]
            shapes = []
            options = {}
            index = 1
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    index += 2
                    if key == "RECT":
                        layer = words[index]
                        x1, y1, x2, y2 = int(words[index + 2]), int(words[index + 3]), int(words[index + 6]), int(words[index + 7])
                        shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        index += 9
                    else:
                        values = []
                        while index < len(words) and words[index] != "+":
                            values.append(words[index])
                            index += 1
                        options[key] = values
                else:
                    index += 1
            if "VIARULE" in options:
                shapes = self._generated_via(options)
            vias[name] = shapes
        return vias

    @staticmethod
    def _generated_via(options):
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x1, y1 = origin_x - width // 2, origin_y - height // 2
        x2, y2 = x1 + width, y1 + height
        return [
            (bottom, x1 - bottom_x + offsets[0], y1 - bottom_y + offsets[1], x2 + bottom_x + offsets[0], y2 + bottom_y + offsets[1]),
            (cut, x1, y1, x2, y2),
            (top, x1 - top_x + offsets[2], y1 - top_y + offsets[3], x2 + top_x + offsets[2], y2 + top_y + offsets[3]),
        ]

    def _components(self, section):
        components = {}
        pattern = re.compile(r"^(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", re.S)
        for record in self._records(section):
            found = pattern.match(record)
            if not found:
                name, master = record.split()[:2]
                components[name] = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
                continue
            name, master, status, x, y, orient = found.groups()
            components[name] = {"master": master, "status": status, "x": int(x or 0), "y": int(y or 0),
                                "orient": orient or "N"}
        return components

    def _pins(self, section):
        pins = {}
        for record in self._records(section):
            name = record.split()[0]
            net = re.search(r"\+\s+NET\s+(\S+)", record)
            use = re.search(r"\+\s+USE\s+(\w+)", record)
            pin = {"net": net.group(1) if net else name, "use": use.group(1) if use else "SIGNAL", "shapes": []}
            for port in re.split(r"\+\s+PORT", record):
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
                if not place:
                    continue
                origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, x1, y1, x2, y2 in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    box = orient_box((int(x1), int(y1), int(x2), int(y2)), orient)
                    pin["shapes"].append((layer, box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y))
            pins[name] = pin
        return pins

    def _blockages(self, section):
        blockages = []
        for record in self._records(section):
            words = record.split()
            layer = words[1] if words[0] == "LAYER" else None
            for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                blockages.append({"layer": layer, "kind": "placement" if words[0] == "PLACEMENT" else "routing",
                                  "soft": "+ SOFT" in record or "SOFT" in words[:3],
                                  "box": (int(x1), int(y1), int(x2), int(y2))})
        return blockages

    def _nets(self, section, special):
        nets = {}
        for record in self._records(section):
            head = record.split(None, 1)
            name = head[0]
            rest = head[1] if len(head) > 1 else ""
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            use = re.search(r"\+\s+USE\s+(\w+)", rest)
            routing = []
            found = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", rest, re.S)
            if found:
                routing = self._routing(found.group(1) + " " + found.group(2), special)
            rects = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
                rects.append(("rect", layer, int(x1), int(y1), int(x2), int(y2), None))
            nets[name] = {"connections": connections,
                          "use": use.group(1) if use else "SIGNAL", "routing": routing + rects}
        return nets

    @staticmethod
    def _routing(text, special):
        """Return wires, vias and patches as (kind, layer, x1, y1, x2, y2, extra)."""
        text = re.split(r"\+\s+(?:USE|WEIGHT|SOURCE|PROPERTY|ORIGINAL|PATTERN|SHIELDNET)\b", text)[0]
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        items = []
        index = 0
        layer = None
        width = None
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("NEW", "ROUTED", "FIXED", "COVER"):
                layer = tokens[index + 1]
                index += 2
                width = None
                last = None
                if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    width = int(tokens[index])
                    index += 1
                continue
            if token == "+":
                index += 2 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 1
                continue
            if token == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                index += 3
                extension = None
                if tokens[index] != ")":
                    extension = int(tokens[index])
                    index += 1
                index += 1
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and point != last:
                    items.append(("wire", layer, last[0], last[1], point[0], point[1], width))
                last = point
                continue
            if token == "RECT":
                # RECT ( dx1 dy1 dx2 dy2 ), relative to the last point
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                items.append(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, None))
                index += 7
                continue
            if token == "VIRTUAL":
                index += 1
                continue
            if token == "DO":
                # via array: DO cols BY rows STEP dx dy
                columns, rows, step_x, step_y = int(tokens[index + 1]), int(tokens[index + 3]), int(tokens[index + 5]), int(tokens[index + 6])
                via = items.pop()
                for column in range(columns):
                    for row in range(rows):
                        items.append(("via", via[1], via[2] + column * step_x, via[3] + row * step_y, None, None, None))
                index += 7
                continue
            if last is not None and re.fullmatch(r"[A-Za-z_][\w\[\]$.]*", token):
                items.append(("via", token, last[0], last[1], None, None, None))
                index += 1
                continue
            index += 1
        return items

    def via_shapes(self, lef, name, x, y):
        """Shapes of a placed via in database units, from the DEF's VIAS or the LEF."""
        if name in self.vias:
            return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in self.vias[name]]
        scale = self.units
        return [(layer, x + round(x1 * scale), y + round(y1 * scale), x + round(x2 * scale), y + round(y2 * scale))
                for layer, x1, y1, x2, y2 in lef.vias.get(name, [])]

    def shapes(self, lef, nets, wanted_layers=None):
        """Every wire, via and patch shape of the given nets as (net, layer, box)."""
        for net_name, net in nets.items():
            for kind, layer, x1, y1, x2, y2, width in net["routing"]:
                if kind == "via":
                    for via_layer, a, b, c, d in self.via_shapes(lef, layer, x1, y1):
                        if wanted_layers is None or via_layer in wanted_layers:
                            yield net_name, via_layer, (a, b, c, d)
                    continue
                if wanted_layers is not None and layer not in wanted_layers:
                    continue
                if kind == "rect":
                    yield net_name, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    continue
                special = width is not None
                if width is None:
                    width = round(lef.layers[layer]["width"] * self.units)
                half = width // 2
                # regular wires extend half a width past their end points,
                # special wires end at them
                extension = 0 if special else half
                if x1 == x2:
                    box = (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
                else:
                    box = (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
                yield net_name, layer, box


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    if orient == "N":
        points = ((x1, y1), (x2, y2))
    elif orient == "S":
        points = ((-x1, -y1), (-x2, -y2))
    elif orient == "E":
        points = ((-y1, x1), (-y2, x2))
    elif orient == "W":
        points = ((y1, -x1), (y2, -x2))
    elif orient == "FN":
        points = ((-x1, y1), (-x2, y2))
    elif orient == "FS":
        points = ((x1, -y1), (x2, -y2))
    elif orient == "FE":
        points = ((y1, x1), (y2, x2))
    else:
        points = ((-y1, -x1), (-y2, -x2))
    (a, b), (c, d) = points
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def component_box(lef, component, units):
    macro = lef.macros[component["master"]]
    width = round(macro["width"] * units)
    height = round(macro["height"] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)
