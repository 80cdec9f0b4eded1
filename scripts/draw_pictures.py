#!/usr/bin/env python3
"""Placement and clock tree pictures."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "rules"))
from layout_reader import Def, Lef, ReadError  # noqa: E402

USAGE = """$PYTHON_EXE scripts/draw_pictures.py --lef build/kit/lef
       [--placement PLACED.def PLACEMENT.png] [--clock ROUTED.def CLOCK.png] [--spares ROUTED.def SPARES.png]

The script needs the klayout Python module, which $PYTHON_EXE carries."""

WIDTH = 1300
MARGIN = 12.0
# The view draws texts in a bitmap font; a resolution below 1 enlarges it, so that the legend stays legible
TEXT_SCALE = 0.7
LEAVE_OUT = re.compile(r"__(fill|decap|tap)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
SPARE_NAME = re.compile(r"^(spare_g\d+)_")
SPARE_REACH = 150.0

UNITS = ["u_raw_lines", "u_raw_window", "u_distance", "u_weight", "u_normalize", "u_dm_lines", "u_dm_window",
         "u_direction", "u_interpolate", "u_stream", "u_settings", "u_ahb", "u_core_reset", "u_settings_reset"]
PALETTE = [0x4363d8, 0x42d4f4, 0xf58231, 0xffe119, 0x3cb44b, 0x469990, 0xbfef45, 0xe6194b, 0x911eb4, 0xdcbeff,
           0x9a6324, 0xf032e6, 0x000075, 0x800000, 0x808000, 0xfabed4, 0xaaffc3, 0xffd8b1]
NO_UNIT = 0xc8c8c8
CLOCK_CELL = 0x505050

# Clock tree kinds: legend text, marker colour, marker size in pixels
KINDS = {
    "trunk": ("trunk buffers and inverters", 0xffd700, 10),
    "branch": ("other buffers and inverters that drive tree cells", 0x0060ff, 7),
    "standin": ("stand-ins (clock_branch_*)", 0xff8c00, 7),
    "gate": ("clock gates", 0xe000e0, 6),
    "leaf": ("leaf buffers and inverters", 0x109010, 4),
}
# A buffer without a name from the tree script is a trunk buffer when this share of the sinks lies below it
TRUNK_SHARE = 0.05
TRUNK_NAME = re.compile(r"^clock_(root|band_\w+|spine_\w+|tap\w*|trunk\w*)$")
STANDIN_NAME = re.compile(r"^clock_branch_")
LEAF_NAME = re.compile(r"^clock_leaf_")
GATE_MASTER = re.compile(r"__s?dlclkp_")
INVERTER_MASTER = re.compile(r"__(clk)?inv(lp)?_")
BUFFER_MASTER = re.compile(r"__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal")

# Clock nets: legend text, colour, width in pixels
NET_STYLES = {
    "trunk": ("trunk nets (from the port and trunk cells)", 0xb00000, 2.5),
    "branch": ("branch nets (to further tree cells)", 0x5090ff, 1.2),
    "leaf": ("leaf nets (to flip-flops and macros)", 0x8fcf8f, 0.0),
}


def fail(message):
    print(f"draw_pictures: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"draw_pictures: {message}", flush=True)


class Design(Def):
    """Components and connectivity of one DEF; wires are read only for the nets asked for."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise ReadError(f"cannot read {path}: {error}")
        self.path = path
        if not re.search(r"\nEND DESIGN\b", text):
            raise ReadError(f"{path} has no END DESIGN, so it is cut short or still being written")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", text)
        if not units or not die:
            raise ReadError(f"{path} has no UNITS or DIEAREA, so it is not a DEF of a placed block")
        self.dbu = float(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())

        # Read the placed components
        section = self._section(text, "COMPONENTS", required=False)
        if not section:
            raise ReadError(f"{path} has no components")
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)[^;]*;",
                section):
            self.components[name.replace("\\", "")] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        if not self.components:
            raise ReadError(f"{path} has no placed components")

        # Read the port locations
        self.pins = {}
        for name, x, y in re.findall(r"-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     self._section(text, "PINS", required=False)):
            self.pins[name.replace("\\", "")] = (int(x) / self.dbu, int(y) / self.dbu)

        # Read the connections of every net and keep its text for the wires
        section = self._section(text, "NETS", required=False)
        self.connections = {}
        self.net_items = {}
        for item in re.split(r";\s*\n", section):
            found = re.match(r"\s*-\s+(\S+)", item)
            if not found:
                continue
            name = found.group(1).replace("\\", "")
            header = item.split("+", 1)[0]
            self.connections[name] = [(instance.replace("\\", ""), pin)
                                      for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)]
            self.net_items[name] = item

    def wires(self, names):
        """Routed wires of the named nets, as the project's reader parses them."""
        text = "".join(self.net_items[name] + ";\n" for name in names)
        return {name: net["wires"] for name, net in self._nets(text, special=False).items()}


def lef_paths(arguments):
    paths = []
    for argument in arguments:
        if os.path.isdir(argument):
            found = sorted(glob.glob(os.path.join(argument, "*.tlef")))
            found += sorted(glob.glob(os.path.join(argument, "*.lef")))
            if not found:
                raise ReadError(f"no LEF files in {argument}")
            paths += found
        elif os.path.isfile(argument) and os.access(argument, os.R_OK):
            paths.append(argument)
        else:
            raise ReadError(f"cannot read LEF {argument}")
    return paths


def read_lef(arguments):
    paths = lef_paths(arguments)
    try:
        lef = Lef(paths)
    except UnicodeDecodeError as error:
        raise ReadError(f"cannot read LEF {' '.join(paths)}: {error}")
    if not lef.sizes:
        raise ReadError(f"no MACRO with a SIZE in {' '.join(paths)}")
    say(f"{len(lef.sizes)} macros from {len(paths)} LEF files")
    return lef


def cell_box(lef, master, x, y, orient):
    if master not in lef.sizes:
        raise ReadError(f"no LEF macro {master}, so its cells cannot be drawn")
    width, height = lef.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def unit_of(name):
    head = re.split(r"[./]", name, 1)[0]
    return head if head.startswith("u_") else None


def infer_units(design, named, candidates):
    """Give each synthesis-named cell the most common unit among the cells it shares a net with."""
    neighbours = defaultdict(set)
    for connections in design.connections.values():
        members = [instance for instance, _ in connections if instance != "PIN" and instance in design.components]

        # Skip wide nets such as resets and enables, which cross units
        if len(members) > 24:
            continue
        for member in members:
            if member in candidates:
                neighbours[member].update(members)
    labels = dict(named)
    pending = sorted(candidates)
    while pending:
        found = {}
        for instance in pending:
            votes = Counter(labels[other] for other in neighbours[instance] if other in labels)
            if votes:
                found[instance] = max(sorted(votes), key=votes.get)
        if not found:
            break
        labels.update(found)
        pending = [instance for instance in pending if instance not in found]
    return {instance: labels[instance] for instance in candidates if instance in labels}


def load_klayout():
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        fail(f"the klayout Python module is missing ({error}); run the script with $PYTHON_EXE")
    return db, lay


class Picture:
    """A flat layout in microns with one layer for each style, drawn by a LayoutView."""

    def __init__(self, die):
        self.db, self.lay = load_klayout()
        self.layout = self.db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.die = die
        x0, y0, x1, y1 = die
        self.pixel = (x1 - x0 + 2 * MARGIN) / WIDTH
        self.line = 22 * self.pixel
        self.box = self.db.DBox(x0 - MARGIN, y0 - MARGIN, x1 + MARGIN, y1 + MARGIN)

    def style(self, fill, frame=None, hollow=False, width=1, content=False):
        index = len(self.styles)
        layer = self.layout.layer(index + 1, 0)
        self.styles.append((layer, fill, fill if frame is None else frame, hollow, width, content))
        return layer

    def text_style(self):
        # Texts take the text colour of the view, and a white frame hides the dot at each text origin
        return self.style(0x000000, frame=0xffffff)

    def box_shape(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(self.db.DBox(x0, y0, x1, y1))

    def marker(self, layer, x, y, size):
        half = size * self.pixel / 2
        self.box_shape(layer, x - half, y - half, x + half, y + half)

    def path(self, layer, points, width_pixels):
        self.top.shapes(layer).insert(self.db.DPath([self.db.DPoint(x, y) for x, y in points],
                                                    width_pixels * self.pixel))

    def text(self, layer, string, x, y, centred=False):
        text = self.db.DText(string, self.db.DTrans(self.db.DVector(x, y)))
        if centred:
            text.halign = self.db.HAlign.HAlignCenter
            text.valign = self.db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def legend(self, entries, columns, note=None):
        """Swatch and text rows under the die; each entry is (layer, text)."""
        column_width = (self.box.width() - 2 * MARGIN) / columns
        swatch = 12 * self.pixel
        text_layer = self.text_style()
        top = self.box.bottom
        for index, (layer, label) in enumerate(entries):
            column, row = index % columns, index // columns
            x = self.box.left + MARGIN + column * column_width
            y = top - (row + 1) * self.line
            self.box_shape(layer, x, y, x + swatch, y + swatch)
            self.text(text_layer, label, x + swatch + 6 * self.pixel, y)
        rows = (len(entries) + columns - 1) // columns
        for line in note or []:
            rows += 1
            self.text(text_layer, line, self.box.left + MARGIN, top - rows * self.line)
        self.box.bottom = top - rows * self.line - MARGIN

    def save(self, path):
        lay = self.lay
        view = lay.LayoutView()
        view.set_config("drawing-workers", "1")
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        view.set_config("text-font", "0")
        view.set_config("text-point-mode", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()

        # The last layer of the list is drawn on top
        for layer, fill, frame, hollow, width, _ in self.styles:
            info = self.layout.get_info(layer)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier_levels = 1
        height = int(round(WIDTH * self.box.height() / self.box.width()))
        pixels = view.get_pixels_with_options(WIDTH, height, 0, 1, TEXT_SCALE, self.box)

        # Refuse an image in which no cell or net shows, whatever the outlines and the legend hold
        colours = [0xff000000 | fill for _, fill, _, hollow, _, content in self.styles if content and not hollow]
        image = numpy.frombuffer(pixels.to_bytes(), dtype="<u4", offset=8).reshape(height, WIDTH)
        x0, y0, x1, y1 = self.die
        inside = image[int((self.box.top - y1) / self.pixel):int((self.box.top - y0) / self.pixel),
                       int((x0 - self.box.left) / self.pixel):int((x1 - self.box.left) / self.pixel)]
        if not numpy.isin(inside, colours).any():
            fail(f"the picture for {path} came out empty")
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        pixels.write_png(path)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} was not written")
        say(f"wrote {path} ({WIDTH} x {height} pixels, {os.path.getsize(path) // 1024} kB)")


def macro_names(design, lef):
    return sorted(name for name, (master, *_) in design.components.items() if lef.classes.get(master) == "BLOCK")


def draw_outline(picture, design, lef, colour, labelled):
    die_layer = picture.style(colour, hollow=True, width=2)
    picture.box_shape(die_layer, *design.die)
    macro_layer = picture.style(colour, hollow=True, width=2 if labelled else 1)
    label_layer = picture.text_style()
    for name in macro_names(design, lef):
        x0, y0, x1, y1 = cell_box(lef, *design.components[name])
        picture.box_shape(macro_layer, x0, y0, x1, y1)
        if labelled:
            # Split the name at its last divider, which keeps two short lines inside the outline
            head, _, tail = name.rpartition(".")
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            picture.text(label_layer, head, middle_x, middle_y + picture.line / 2, centred=True)
            picture.text(label_layer, tail, middle_x, middle_y - picture.line / 2, centred=True)


def draw_placement(design, lef, path):
    say(f"placement by unit from {design.path}")
    named, candidates, other, clock = {}, set(), [], []
    for name, (master, *_) in design.components.items():
        if LEAVE_OUT.search(master) or lef.classes.get(master) == "BLOCK":
            continue
        unit = unit_of(name)
        if unit:
            named[name] = unit
        elif name.startswith("clock_") or name.startswith("clkbuf_"):
            clock.append(name)
        elif SYNTHESIS_NAME.match(name):
            candidates.add(name)
        else:
            other.append(name)
    if not named and not candidates:
        fail(f"{design.path} has no logic cells to draw")
    inferred = infer_units(design, named, candidates)
    other += sorted(candidates - set(inferred))

    units = [unit for unit in UNITS if unit in set(named.values())]
    units += sorted(set(named.values()) - set(units))
    if len(units) > len(PALETTE):
        fail(f"{len(units)} units but only {len(PALETTE)} colours")
    picture = Picture(design.die)
    layers = {unit: picture.style(colour, content=True) for unit, colour in zip(units, PALETTE)}
    grey = picture.style(NO_UNIT, content=True)
    clock_layer = picture.style(CLOCK_CELL, content=True)
    draw_outline(picture, design, lef, 0x000000, labelled=True)

    counts = Counter()
    for name, unit in list(named.items()) + list(inferred.items()):
        picture.box_shape(layers[unit], *cell_box(lef, *design.components[name]))
        counts[unit] += 1
    for name in other:
        picture.box_shape(grey, *cell_box(lef, *design.components[name]))
    for name in clock:
        picture.box_shape(clock_layer, *cell_box(lef, *design.components[name]))
    say(f"{len(named)} cells named by unit, {len(inferred)} synthesis cells placed in a unit by their nets, "
        f"{len(other)} without a unit, {len(clock)} clock tree cells, {len(macro_names(design, lef))} macros")

    entries = [(layers[unit], f"{unit} ({counts[unit]})") for unit in units]
    if other:
        entries.append((grey, f"no unit: repair, I/O ({len(other)})"))
    if clock:
        entries.append((clock_layer, f"clock tree ({len(clock)})"))
    note = [f"Placement of {os.path.basename(design.path)}. {len(inferred)} cells that synthesis named by number "
            "take the unit of the cells they share nets with.",
            "Fill, tap and decap cells are left out."]
    picture.legend(entries, 4, note)
    picture.save(path)


def trace_clock(design, lef, port):
    """Tree cells reached from the port through buffers, inverters and clock gates."""
    pins = defaultdict(dict)
    root_net = None
    for net, connections in design.connections.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin == port:
                    root_net = net
            else:
                pins[instance][pin] = net
    if root_net is None:
        fail(f"{design.path} has no net on the port {port}")

    cells = {}
    nets = {root_net: None}
    queue = [root_net]
    while queue:
        net = queue.pop(0)
        for instance, pin in design.connections[net]:
            if instance == "PIN" or instance == nets[net] or instance in cells:
                continue
            master = design.components.get(instance, (None,))[0]
            if master is None:
                continue
            directions = lef.pins.get(master, {})
            if directions.get(pin, ("",))[0] == "OUTPUT":
                continue
            if GATE_MASTER.search(master):
                if pin != "CLK":
                    continue
            elif not (BUFFER_MASTER.search(master) or INVERTER_MASTER.search(master)):
                continue
            cells[instance] = master
            for output, (direction, _) in directions.items():
                if direction == "OUTPUT" and output in pins[instance]:
                    following = pins[instance][output]
                    if following not in nets:
                        nets[following] = instance
                        queue.append(following)
    return cells, nets


def draw_clock(design, lef, path, port):
    say(f"clock tree of {port} from {design.path}")
    cells, nets = trace_clock(design, lef, port)
    if not cells:
        fail(f"no buffer, inverter or clock gate on the {port} net of {design.path}")

    # Count the sinks below each net, leaves first
    outputs = defaultdict(list)
    feeds = defaultdict(list)
    below = Counter()
    for net, driver in nets.items():
        if driver:
            outputs[driver].append(net)
        for instance, _ in design.connections[net]:
            if instance in ("PIN", driver) or instance not in design.components:
                continue
            if instance in cells:
                feeds[net].append(instance)
            elif not re.search(r"__diode", design.components[instance][0]):
                below[net] += 1
    for net in reversed(list(nets)):
        below[net] += sum(below[following] for cell in feeds[net] for following in outputs[cell])
    sinks = max(1, max(below.values()))

    # Sort the cells by kind, by name where the tree script gave one and by structure otherwise
    kinds = {}
    for name, master in cells.items():
        drives_tree = any(feeds[net] for net in outputs[name])
        if GATE_MASTER.search(master):
            kinds[name] = "gate"
        elif TRUNK_NAME.match(name):
            kinds[name] = "trunk"
        elif STANDIN_NAME.match(name):
            kinds[name] = "standin"
        elif LEAF_NAME.match(name):
            kinds[name] = "leaf"
        elif drives_tree and sum(below[net] for net in outputs[name]) >= TRUNK_SHARE * sinks:
            kinds[name] = "trunk"
        else:
            kinds[name] = "branch" if drives_tree else "leaf"

    # Sort the nets by what drives them
    styles = {}
    for net, driver in nets.items():
        if driver is None or kinds[driver] == "trunk" or TRUNK_NAME.match(net):
            styles[net] = "trunk"
        else:
            styles[net] = "branch" if feeds[net] else "leaf"
    wires = design.wires(nets)
    unrouted = Counter(styles[net] for net in nets if not any(wire["points"] for wire in wires.get(net, [])))
    total = Counter(styles.values())

    picture = Picture(design.die)
    net_layers = {style: picture.style(colour, content=True) for style, (_, colour, _) in NET_STYLES.items()}
    kind_layers = {kind: picture.style(colour, frame=colour if kind == "leaf" else 0x000000, content=True)
                   for kind, (_, colour, _) in KINDS.items()}
    draw_outline(picture, design, lef, 0xb0b0b0, labelled=False)

    # Draw the leaf nets first, so that the trunk stays on top
    for style in ("leaf", "branch", "trunk"):
        for net in sorted(net for net in nets if styles[net] == style):
            segments = [wire["points"] for wire in wires.get(net, []) if len(wire["points"]) > 1]
            if not segments:
                segments = straight_lines(design, lef, net, nets[net], port)
            for points in segments:
                picture.path(net_layers[style], points, NET_STYLES[style][2])

    counts = Counter(kinds.values())
    for kind in ("leaf", "gate", "branch", "standin", "trunk"):
        for name in sorted(name for name in cells if kinds[name] == kind):
            x0, y0, x1, y1 = cell_box(lef, *design.components[name])
            picture.marker(kind_layers[kind], (x0 + x1) / 2, (y0 + y1) / 2, KINDS[kind][2])
    inverters = sum(1 for master in cells.values() if INVERTER_MASTER.search(master))
    say(", ".join(f"{counts[kind]} {KINDS[kind][0]}" for kind in KINDS if counts[kind]) +
        f" ({inverters} inverters among them); {len(nets)} nets to {sinks} sinks, "
        f"{sum(unrouted.values())} nets without routing")

    entries = [(kind_layers[kind], f"{KINDS[kind][0]} ({counts[kind]})") for kind in KINDS if counts[kind]]
    for style, (label, _, _) in NET_STYLES.items():
        if not total[style]:
            continue
        if unrouted[style] == total[style]:
            label += ", not routed: straight lines"
        elif unrouted[style]:
            label += f", {unrouted[style]} not routed: straight lines"
        entries.append((net_layers[style], f"{label} ({total[style]})"))
    picture.legend(entries, 2, [f"Clock tree of {port} in {os.path.basename(design.path)}, traced from the port "
                                "through buffers, inverters and clock gates. Macros and die in grey."])
    picture.save(path)


def straight_lines(design, lef, net, driver, port):
    """Lines from the driver to each load, for a net that the DEF holds without routing."""
    if driver is None:
        if port not in design.pins:
            return []
        start = design.pins[port]
    else:
        x0, y0, x1, y1 = cell_box(lef, *design.components[driver])
        start = ((x0 + x1) / 2, (y0 + y1) / 2)
    # End each line on the nearest edge of the load, so that lines to a macro stop at its outline
    lines = []
    for instance, _ in design.connections[net]:
        if instance in ("PIN", driver) or instance not in design.components:
            continue
        x0, y0, x1, y1 = cell_box(lef, *design.components[instance])
        lines.append([start, (min(max(start[0], x0), x1), min(max(start[1], y0), y1))])
    return lines


def draw_spares(design, lef, path):
    say(f"spare cell groups from {design.path}")
    groups = defaultdict(list)
    logic = []
    for name, (master, *_) in design.components.items():
        if LEAVE_OUT.search(master) or lef.classes.get(master) == "BLOCK":
            continue
        found = SPARE_NAME.match(name)
        if found:
            groups[found.group(1)].append(name)
        else:
            logic.append(name)
    if not groups:
        fail(f"{design.path} has no spare cells (names spare_gNN_*)")
    picture = Picture(design.die)
    logic_layer = picture.style(NO_UNIT, content=True)
    reach_layer = picture.style(0x0060ff, hollow=True, width=1)
    spare_layer = picture.style(0xe6194b, content=True)
    label_layer = picture.text_style()
    draw_outline(picture, design, lef, 0x000000, labelled=False)
    for name in logic:
        picture.box_shape(logic_layer, *cell_box(lef, *design.components[name]))
    cells = 0
    for group, names in sorted(groups.items()):
        boxes = [cell_box(lef, *design.components[name]) for name in names]
        cells += len(boxes)
        for box in boxes:
            picture.box_shape(spare_layer, *box)
        x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        picture.marker(spare_layer, x, y, 7)
        circle = [(x + SPARE_REACH * numpy.cos(angle), y + SPARE_REACH * numpy.sin(angle))
                  for angle in numpy.linspace(0.0, 2.0 * numpy.pi, 73)]
        picture.path(reach_layer, circle, 1)
        picture.text(label_layer, group[len("spare_"):], x + 5 * picture.pixel, y + 5 * picture.pixel)
    say(f"{len(groups)} spare groups of {cells} cells, {len(logic)} other cells")
    entries = [(spare_layer, f"spare groups ({len(groups)}, {cells} cells with their tie cells)"),
               (reach_layer, f"{SPARE_REACH:g} um around each group"),
               (logic_layer, f"other cells ({len(logic)})")]
    note = [f"Spare cell groups of {os.path.basename(design.path)}, each marked at its centre and labelled "
            "with its number. Fill, tap and decap cells are left out."]
    picture.legend(entries, 3, note)
    picture.save(path)


def main():
    parser = argparse.ArgumentParser(description="Placement and clock tree pictures", usage=USAGE)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, or a folder that holds them")
    parser.add_argument("--placement", nargs=2, metavar=("DEF", "PNG"), help="placement coloured by unit")
    parser.add_argument("--clock", nargs=2, metavar=("DEF", "PNG"), help="clock tree as built")
    parser.add_argument("--clock-port", default="clk", help="port at the root of the tree (clk)")
    parser.add_argument("--spares", nargs=2, metavar=("DEF", "PNG"), help="spare cell groups")
    args = parser.parse_args()
    if not args.placement and not args.clock and not args.spares:
        parser.error("give --placement, --clock, --spares or several")
    load_klayout()

    # Remove earlier pictures, so that a failed run leaves none behind
    for option in (args.placement, args.clock, args.spares):
        if option and os.path.isfile(option[1]):
            os.remove(option[1])

    try:
        lef = read_lef(args.lef)
        designs = {}
        for option in (args.placement, args.clock, args.spares):
            if option and option[0] not in designs:
                say(f"reading {option[0]}")
                designs[option[0]] = Design(option[0])
        if args.placement:
            draw_placement(designs[args.placement[0]], lef, args.placement[1])
        if args.clock:
            draw_clock(designs[args.clock[0]], lef, args.clock[1], args.clock_port)
        if args.spares:
            draw_spares(designs[args.spares[0]], lef, args.spares[1])
    except ReadError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
