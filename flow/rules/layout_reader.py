"""LEF and DEF reading for the layout checks."""

import re


class ReadError(Exception):
    pass


def _tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    return text


class Lef:
    """Cell sizes, pin directions, layers and fixed vias from LEF files."""

    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.pins = {}
        self.vias = {}
        self.layer_widths = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        text = _tokens(path)
        for name, body in re.findall(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", text, re.S):
            width = re.search(r"\n\s*WIDTH ([\d.]+) ;", body)
            if width:
                self.layer_widths[name] = float(width.group(1))
        for name, body in re.findall(r"\nVIA (\S+)[^\n]*\n(.*?)\nEND \1", text, re.S):
            rects = []
            layer = None
            for line in body.split("\n"):
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                if found and layer:
                    rects.append((layer, *map(float, found.groups())))
            self.vias[name] = rects
        for name, body in re.findall(r"\nMACRO\s+(\S+)\s*\n(.*?)\nEND\s+\1\b", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"CLASS\s+(\w+)", body)
            self.classes[name] = kind.group(1) if kind else ""
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = ((direction.group(1) if direction else ""),
                             (use.group(1) if use else "SIGNAL"))
            self.pins[name] = pins


class Def:
    """Components, rows, blockages, pins and wiring of one DEF file."""

    def __init__(self, path):
        text = _tokens(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ReadError(f"{path}: no UNITS")
        self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", text)
        if not die:
            raise ReadError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for name, site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
                r"\nROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text):
            self.rows.append({
                "name": name,
                "x": int(x) / self.dbu, "y": int(y) / self.dbu,
                "sites": int(count_x), "step": int(step_x) / self.dbu,
            })
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for item in section.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              item, re.S)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[name.replace("\\", "")] = {
                    "master": master, "status": status,
                    "x": int(x) / self.dbu, "y": int(y) / self.dbu, "orient": orient,
                }
            elif re.search(r"-\s+\S+\s+\S+", item) and "UNPLACED" in item:
                found = re.search(r"-\s+(\S+)\s+(\S+)", item)
                self.components[found.group(1).replace("\\", "")] = {
                    "master": found.group(2), "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
        self.placement_blockages = []
        self.routing_blockages = []
        section = self._section(text, "BLOCKAGES", required=False)
        for item in section.split(";"):
            rects = [tuple(int(value) / self.dbu for value in rect)
                     for rect in re.findall(r"RECT\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", item)]
            layer = re.search(r"-\s+LAYER\s+(\S+)", item)
            if layer:
                self.routing_blockages += [(layer.group(1), *rect) for rect in rects]
            elif re.search(r"-\s+PLACEMENT", item):
                self.placement_blockages += rects
        self.pins = {}
        section = self._section(text, "PINS", required=False)
        for item in section.split(";"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
            if not found:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            self.pins[found.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.dbu if place else None,
                "y": int(place.group(2)) / self.dbu if place else None,
                "special": "+ SPECIAL" in item,
            }
        self.vias = {}
        section = self._section(text, "VIAS", required=False)
        for item in section.split(";"):
            found = re.search(r"-\s+(\S+)", item)
            if found:
                self.vias[found.group(1)] = item
        self.nets = self._nets(self._section(text, "NETS", required=False), special=False)
        self.special_nets = self._nets(self._section(text, "SPECIALNETS", required=False), special=True)

    @staticmethod
    def _section(text, name, required=True):
        found = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
        if not found:
            if required:
                raise ReadError(f"no {name} section")
            return ""
        return found.group(1)

    def _nets(self, section, special):
        nets = {}
        for item in re.split(r";\s*\n", section):
            found = re.match(r"\s*-\s+(\S+)", item)
            if not found:
                continue
            name = found.group(1).replace("\\", "")
            header = item.split("+", 1)[0]
            connections = [(inst.replace("\\", ""), pin)
                           for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)]
            use = re.search(r"\+\s+USE\s+(\w+)", item)
            wires = []
            routed = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD \S+)\s+|\bNEW\s+", item)
            for piece in routed[1:]:
                piece = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY)\b", piece)[0]
                wires.append(self._wire(piece, special))
            nets[name] = {"connections": connections, "use": use.group(1) if use else "SIGNAL",
                          "wires": wires}
        return nets

    def _wire(self, piece, special):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        index = 1
        width = None
        if special and index < len(words) and re.match(r"^\d+$", words[index]):
            width = int(words[index]) / self.dbu
            index += 1
        points = []
        vias = []
        rects = []
        x = y = None
        while index < len(words):
            word = words[index]
            if word == "(":
                values = words[index + 1:index + 4]
                coordinates = []
                for value in values:
                    if value == ")":
                        break
                    coordinates.append(value)
                x = x if coordinates[0] == "*" else int(coordinates[0]) / self.dbu
                y = y if coordinates[1] == "*" else int(coordinates[1]) / self.dbu
                points.append((x, y))
                index += len(coordinates) + 2
            elif word == "RECT":
                # Accept both the two-point form and the four-number form that routed patches use
                if words[index + 4] == ")":
                    offsets, length = (2, 3, 6, 7), 9
                else:
                    offsets, length = (2, 3, 4, 5), 7
                values = [int(words[index + offset]) / self.dbu for offset in offsets]
                rects.append((x + values[0], y + values[1], x + values[2], y + values[3]))
                index += length
            elif word in ("+", ";", "SHAPE", "MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"):
                index += 2 if word in ("SHAPE", "MASK", "STYLE", "TAPERRULE") else 1
            elif word == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]) / self.dbu, int(words[index + 6]) / self.dbu
                name, origin_x, origin_y = vias.pop()
                for column in range(columns):
                    for row in range(rows):
                        vias.append((name, origin_x + column * step_x, origin_y + row * step_y))
                index += 7
            else:
                vias.append((word, x, y))
                index += 1
        return {"layer": layer, "width": width, "points": points, "vias": vias, "rects": rects}

    def via_rects(self, name, lef):
        """Metal rectangles of a via, relative to its origin."""
        if name in lef.vias:
            return lef.vias[name]
        item = self.vias.get(name)
        if item is None:
            raise ReadError(f"unknown via {name}")
        rects = [(layer, *(int(value) / self.dbu for value in rect))
                 for layer, *rect in re.findall(
                     r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", item)]
        if rects:
            return rects
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        cut = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+)", item)
        spacing = re.search(r"\+\s+CUTSPACING\s+(\d+)\s+(\d+)", item)
        enclosure = re.search(r"\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item)
        rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", item)
        if not (layers and cut and spacing and enclosure):
            raise ReadError(f"cannot read via {name}")
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        cut_x, cut_y = (int(value) / self.dbu for value in cut.groups())
        space_x, space_y = (int(value) / self.dbu for value in spacing.groups())
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = (int(value) / self.dbu for value in enclosure.groups())
        return [
            (layers.group(1), -array_x / 2 - bottom_x, -array_y / 2 - bottom_y,
             array_x / 2 + bottom_x, array_y / 2 + bottom_y),
            (layers.group(3), -array_x / 2 - top_x, -array_y / 2 - top_y,
             array_x / 2 + top_x, array_y / 2 + top_y),
        ]


def wire_shapes(layout, lef, wire, layer_width):
    """Rectangles (layer, x0, y0, x1, y1) of one routed wire, vias included."""
    shapes = []
    layer = wire["layer"]
    width = wire["width"] if wire["width"] is not None else layer_width.get(layer, 0.0)
    half = width / 2
    points = wire["points"]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        extension = 0.0 if wire["width"] is not None else half
        shapes.append((layer, min(x0, x1) - (half if x0 == x1 else extension),
                       min(y0, y1) - (half if y0 == y1 else extension),
                       max(x0, x1) + (half if x0 == x1 else extension),
                       max(y0, y1) + (half if y0 == y1 else extension)))
    for rect in wire["rects"]:
        shapes.append((layer, *rect))
    for name, x, y in wire["vias"]:
        for via_layer, x0, y0, x1, y1 in layout.via_rects(name, lef):
            shapes.append((via_layer, x + x0, y + y0, x + x1, y + y1))
    return shapes
