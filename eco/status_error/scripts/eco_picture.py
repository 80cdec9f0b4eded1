#!/usr/bin/env python3
# ECO net picture

import argparse
import csv
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "rules"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from layout_reader import Lef, ReadError  # noqa: E402
from draw_pictures import Design, cell_box  # noqa: E402

USAGE = """$PYTHON_EXE scripts/eco_picture.py ROUTED.def CHANGED_NETS.txt SPARE_MAP.csv PICTURE.png [--lef DIR]

The script needs the klayout Python module, which $PYTHON_EXE carries."""

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
SPARE_NAME = re.compile(r"^spare_(g\d+)_(\w+)$")

FULL_WIDTH = 1800
ZOOM_MAX_WIDTH = 900
GAP = 28
MARGIN = 16
LINE = 22
CHARACTER = 8.0
TEXT_HEIGHT = 13
# The view draws the glyphs this many pixels right of and above the text origin
GLYPH_SHIFT = (2, 4)
# Widen the zoomed window by this many microns on each side, so that group labels fit beside the wires
LABEL_ROOM = 40.0
# A resolution below 1 enlarges the bitmap font of the view, so that labels stay legible
TEXT_SCALE = 0.7

# Wire layers: colour and width in pixels in the full and the zoomed panel
LAYERS = {
    "li1": (0x9a6324, 1.5, 2.0),
    "met1": (0x1060ff, 2.0, 2.5),
    "met2": (0xe01010, 2.0, 2.5),
    "met3": (0x10a010, 2.0, 2.5),
    "met4": (0xf58231, 2.0, 2.5),
    "met5": (0x911eb4, 2.0, 2.5),
}
MACRO_FILL = 0xdcdcdc
MACRO_FRAME = 0x9a9a9a
SPARE_FREE = 0x8c8ca0
SPARE_USED = 0xffb000
MOVED = 0xe000e0
OTHER_CELL = 0xffffff
PORT = 0x00c8c8
VIA = 0x202020
ZOOM_FRAME = 0xff6000


def fail(message):
    print(f"eco_picture: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"eco_picture: {message}", flush=True)


def load_klayout():
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        fail(f"the klayout Python module is missing ({error}); run the script with $PYTHON_EXE")
    return db, lay


def read_net_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line.replace("\\", ""))
    if not names:
        fail(f"{path} names no net")
    return names


def read_spare_map(path):
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or "spare" not in rows[0] or "function" not in rows[0]:
        fail(f"{path} is not a spare table (columns spare,function,inputs,output,x_um,y_um)")
    return rows


def read_lef(arguments):
    paths = []
    for argument in arguments:
        if os.path.isdir(argument):
            paths += sorted(glob.glob(os.path.join(argument, "*.lef")))
        elif os.path.isfile(argument):
            paths.append(argument)
        else:
            fail(f"cannot read LEF {argument}")
    if not paths:
        fail(f"no LEF files in {' '.join(arguments)}")
    lef = Lef(paths)
    if MACRO not in lef.sizes:
        fail(f"no MACRO {MACRO} with a SIZE in {' '.join(paths)}")
    say(f"{len(lef.sizes)} cell sizes from {len(paths)} LEF files")
    return lef


def clip_segment(start, end, box):
    """Liang-Barsky clipping of one segment to box (x0, y0, x1, y1); None when it lies outside."""
    (x0, y0), (x1, y1) = start, end
    dx, dy = x1 - x0, y1 - y0
    low, high = 0.0, 1.0
    for p, q in ((-dx, x0 - box[0]), (dx, box[2] - x0), (-dy, y0 - box[1]), (dy, box[3] - y0)):
        if p == 0:
            if q < 0:
                return None
            continue
        t = q / p
        if p < 0:
            low = max(low, t)
        else:
            high = min(high, t)
        if low > high:
            return None
    return (x0 + low * dx, y0 + low * dy), (x0 + high * dx, y0 + high * dy)


class Canvas:
    """Layout in pixel units with one layer per style; the last style is drawn on top."""

    def __init__(self):
        self.db, self.lay = load_klayout()
        self.layout = self.db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("eco_picture")
        self.styles = []

    def style(self, fill, frame=None, hollow=False, width=1, check=False):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((layer, fill, fill if frame is None else frame, hollow, width, check))
        return layer

    def text_style(self):
        # Texts take the text colour of the view, and a white frame hides the dot at each text origin
        return self.style(0x000000, frame=0xffffff)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(self.db.DBox(x0, y0, x1, y1))

    def path(self, layer, points, width):
        path = self.db.DPath([self.db.DPoint(x, y) for x, y in points], width, width / 2, width / 2)
        self.top.shapes(layer).insert(path)

    def text(self, layer, string, x, y, align="left"):
        text = self.db.DText(string, self.db.DTrans(self.db.DVector(x, y)))
        if align == "right":
            text.halign = self.db.HAlign.HAlignRight
        elif align == "centre":
            text.halign = self.db.HAlign.HAlignCenter
        self.top.shapes(layer).insert(text)

    def save(self, path, width, height):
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
        for layer, fill, frame, hollow, line_width, _ in self.styles:
            info = self.layout.get_info(layer)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier_levels = 1
        pixels = view.get_pixels_with_options(width, height, 0, 1, TEXT_SCALE, self.db.DBox(0, 0, width, height))

        # Refuse a picture in which a wire layer or marker that was drawn does not show
        image = numpy.frombuffer(pixels.to_bytes(), dtype="<u4", offset=8).reshape(height, width)
        missing = [f"#{fill:06x}" for layer, fill, _, _, _, check in self.styles
                   if check and not self.top.shapes(layer).is_empty()
                   and not numpy.isin(image, [0xff000000 | fill]).any()]
        if missing:
            fail(f"colours {' '.join(missing)} do not show in the picture for {path}")
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        pixels.write_png(path)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} was not written")
        say(f"wrote {path} ({width} x {height} pixels, {os.path.getsize(path) // 1024} kB)")


class Panel:
    """Window of the die in microns, drawn at a scale into a frame of the canvas."""

    def __init__(self, canvas, window, left, bottom, scale):
        self.canvas = canvas
        self.window = window
        self.left, self.bottom = left, bottom
        self.scale = scale
        self.right = left + (window[2] - window[0]) * scale
        self.top = bottom + (window[3] - window[1]) * scale

    def point(self, x, y):
        return (self.left + (x - self.window[0]) * self.scale, self.bottom + (y - self.window[1]) * self.scale)

    def inside(self, x, y):
        return self.window[0] <= x <= self.window[2] and self.window[1] <= y <= self.window[3]

    def box(self, layer, x0, y0, x1, y1):
        x0, y0 = max(x0, self.window[0]), max(y0, self.window[1])
        x1, y1 = min(x1, self.window[2]), min(y1, self.window[3])
        if x0 < x1 and y0 < y1:
            self.canvas.box(layer, *self.point(x0, y0), *self.point(x1, y1))

    def line(self, layer, start, end, width):
        clipped = clip_segment(start, end, self.window)
        if clipped:
            self.canvas.path(layer, [self.point(*clipped[0]), self.point(*clipped[1])], width)

    def marker(self, layer, x, y, size):
        if self.inside(x, y):
            px, py = self.point(x, y)
            self.canvas.box(layer, px - size / 2, py - size / 2, px + size / 2, py + size / 2)

    def label(self, layers, string, x, y, side="right", offset=8):
        """Text beside a point on a white backing, kept inside the frame."""
        if not self.inside(x, y):
            return
        px, py = self.point(x, y)
        length = len(string) * CHARACTER
        if side == "right" and px + offset + length > self.right:
            side = "left"
        if side == "above":
            left = min(max(px - length / 2, self.left + 2), self.right - length - 2)
            bottom = py + offset
        elif side == "left":
            left, bottom = px - offset - length, py - TEXT_HEIGHT / 2
        else:
            left, bottom = px + offset, py - TEXT_HEIGHT / 2
        backing, text = layers
        self.canvas.box(backing, left - 2, bottom - 2, left + length + 2, bottom + TEXT_HEIGHT + 2)
        self.canvas.text(text, string, left - GLYPH_SHIFT[0], bottom - GLYPH_SHIFT[1])

    def frame(self, layer):
        self.canvas.box(layer, self.left, self.bottom, self.right, self.top)


def centre(lef, component):
    x0, y0, x1, y1 = cell_box(lef, *component)
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser(description="Picture of a metal-only ECO's routed nets", usage=USAGE)
    parser.add_argument("def_path", metavar="DEF", help="routed DEF of the change")
    parser.add_argument("nets_path", metavar="NETS", help="changed nets, one DEF net name a line")
    parser.add_argument("map_path", metavar="MAP", help="spare mapping table (CSV)")
    parser.add_argument("png_path", metavar="PNG", help="picture to write")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(ROOT, "build", "kit", "lef")],
                        help="LEF files, or a folder that holds them (build/kit/lef)")
    args = parser.parse_args()
    for path in (args.def_path, args.nets_path, args.map_path):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    load_klayout()

    # Remove an earlier picture, so that a failed run leaves none behind
    if os.path.isfile(args.png_path):
        os.remove(args.png_path)

    # Read the inputs
    listed = read_net_list(args.nets_path)
    table = read_spare_map(args.map_path)
    say(f"{len(listed)} changed nets in {args.nets_path}, {len(table)} rows in {args.map_path}")
    try:
        lef = read_lef(args.lef)
        say(f"reading {args.def_path}")
        design = Design(args.def_path)
    except ReadError as error:
        fail(str(error))
    say(f"{len(design.components)} components, {len(design.connections)} nets, {len(design.pins)} pins")

    # Find the changed nets and their wires
    nets = [name for name in listed if name in design.net_items]
    absent = [name for name in listed if name not in design.net_items]
    if not nets:
        fail(f"none of the {len(listed)} nets of {args.nets_path} is in {args.def_path}")
    if absent:
        say(f"WARNING: {len(absent)} listed nets are not in the DEF: {' '.join(absent)}")
    try:
        wires = design.wires(nets)
    except (ReadError, IndexError, ValueError) as error:
        fail(f"cannot read the wires of the changed nets: {error}")
    segments = Counter()
    vias = 0
    points = []
    for name in nets:
        for wire in wires[name]:
            segments[wire["layer"]] += max(0, len(wire["points"]) - 1)
            vias += len(wire["vias"])
            points += wire["points"]
    unrouted = [name for name in nets if not any(len(wire["points"]) > 1 for wire in wires[name])]
    if unrouted:
        say(f"WARNING: {len(unrouted)} changed nets have no routed segment: {' '.join(unrouted)}")
    unknown = sorted(set(segments) - set(LAYERS))
    if unknown:
        fail(f"wires on layers without a colour: {' '.join(unknown)}")
    say(f"{len(nets)} changed nets with {sum(segments.values())} segments "
        f"({', '.join(f'{layer} {count}' for layer, count in sorted(segments.items()) if count)}) and {vias} vias")

    # Sort the cells
    for row in table:
        if row["spare"] not in design.components:
            fail(f"{row['spare']} of {args.map_path} is not placed in {args.def_path}")
    used = {row["spare"] for row in table if row["spare"].startswith("spare_g")}
    moved = [row["spare"] for row in table if not row["spare"].startswith("spare_g")]
    macros = sorted(name for name, (master, *_) in design.components.items() if master == MACRO)
    spares = sorted(name for name in design.components if SPARE_NAME.match(name))
    if not spares:
        fail(f"{args.def_path} has no spare cells (names spare_gNN_*)")
    groups = defaultdict(list)
    for name in sorted(used):
        found = SPARE_NAME.match(name)
        groups[found.group(1)].append(found.group(2))
    on_nets = {instance for name in nets for instance, _ in design.connections[name] if instance != "PIN"}
    others = sorted(on_nets - used - set(moved) - set(spares))
    touched = set(nets) | {name for name, connections in design.connections.items()
                           if any(instance in moved for instance, _ in connections)}
    ports = sorted({pin for name in touched for instance, pin in design.connections[name]
                    if instance == "PIN" and pin in design.pins})
    say(f"{len(macros)} macros, {len(spares)} spare cells of which {len(used)} in {len(groups)} groups are used, "
        f"moved {' '.join(moved) or 'none'}, {len(others)} other cells on the nets, ports {' '.join(ports) or 'none'}")

    # Set the zoom window around the wires, the used spares, the moved cells and the ports
    points += [centre(lef, design.components[name]) for name in sorted(used) + moved]
    points += [design.pins[name] for name in ports]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    pad = max(15.0, 0.04 * max(max(xs) - min(xs), max(ys) - min(ys)))
    zoom = (min(xs) - pad - LABEL_ROOM, min(ys) - pad, max(xs) + pad + LABEL_ROOM, max(ys) + pad)

    # Set up the styles and the legend entries
    canvas = Canvas()
    macro_layer = canvas.style(MACRO_FILL, frame=MACRO_FRAME)
    outline_layer = canvas.style(0x000000)
    free_layer = canvas.style(SPARE_FREE, check=True)
    other_layer = canvas.style(OTHER_CELL, frame=0x000000)
    wire_layers = {layer: canvas.style(LAYERS[layer][0], check=True) for layer in LAYERS if segments[layer]}
    via_layer = canvas.style(VIA)
    used_layer = canvas.style(SPARE_USED, frame=0x000000, check=True)
    moved_layer = canvas.style(MOVED, frame=0x000000, check=True)
    port_layer = canvas.style(PORT, frame=0x000000, check=True)
    zoom_layer = canvas.style(ZOOM_FRAME, hollow=True, width=2)
    frame_layer = canvas.style(0x000000, hollow=True, width=1)
    backing_layer = canvas.style(0xffffff)
    text_layer = canvas.text_style()
    label_layers = (backing_layer, text_layer)

    entries = [
        (macro_layer, f"SRAM macros {MACRO} ({len(macros)})"),
        (free_layer, f"unused spare cells ({len(spares) - len(used)})"),
        (used_layer, f"spare cells of the change ({len(used)} in {len(groups)} groups, labelled gNN)"),
        (moved_layer, f"cell whose input moved ({', '.join(moved) or 'none'})"),
        (other_layer, f"other cells on the changed nets ({len(others)})"),
        (port_layer, f"ports of the changed nets and the moved cell ({', '.join(ports) or 'none'})"),
    ]
    entries += [(wire_layers[layer], f"{layer} segments ({segments[layer]})") for layer in wire_layers]
    entries += [(via_layer, f"vias, zoomed panel only ({vias})"), (zoom_layer, "zoomed area")]
    columns = 2
    rows = (len(entries) + columns - 1) // columns
    notes = [f"{len(nets)} of the {len(listed)} nets of {os.path.basename(args.nets_path)} drawn from the DEF, "
             f"{sum(segments.values())} segments. Spare cells come from {os.path.basename(args.map_path)}.",
             "Fill, tap, decap and logic cells that are not on the changed nets are left out."]
    legend_height = (rows + len(notes)) * LINE + MARGIN

    # Lay out the two panels with the legend under the full die
    die = design.die
    die_window = (die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 10)
    zoom = (max(zoom[0], die_window[0]), max(zoom[1], die_window[1]),
            min(zoom[2], die_window[2]), min(zoom[3], die_window[3]))
    full_scale = FULL_WIDTH / (die_window[2] - die_window[0])
    full_height = (die_window[3] - die_window[1]) * full_scale
    zoom_height = full_height + legend_height
    zoom_scale = min(zoom_height / (zoom[3] - zoom[1]), ZOOM_MAX_WIDTH / (zoom[2] - zoom[0]))
    full = Panel(canvas, die_window, MARGIN, MARGIN + legend_height, full_scale)
    inset = Panel(canvas, zoom, full.right + GAP, full.top - (zoom[3] - zoom[1]) * zoom_scale, zoom_scale)
    width = int(round(inset.right + MARGIN))
    height = int(round(full.top + 3 * LINE + MARGIN))

    # Draw the die, the macros and the cells
    for panel, wide, dot, mark in ((full, 1, 3, 7), (inset, 2, 5, 9)):
        if panel is inset:
            panel.frame(frame_layer)
        corners = [(die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3]), (die[0], die[1])]
        for start, end in zip(corners, corners[1:]):
            panel.line(outline_layer, start, end, wide)
        for name in macros:
            panel.box(macro_layer, *cell_box(lef, *design.components[name]))
        for name in spares:
            if name not in used:
                panel.marker(free_layer, *centre(lef, design.components[name]), dot)
        for name in others:
            panel.marker(other_layer, *centre(lef, design.components[name]), dot + 2)

        # Draw the wires by layer, lowest first
        index = 1 if panel is full else 2
        for layer in wire_layers:
            for name in nets:
                for wire in wires[name]:
                    if wire["layer"] != layer:
                        continue
                    for start, end in zip(wire["points"], wire["points"][1:]):
                        panel.line(wire_layers[layer], start, end, LAYERS[layer][index])
                    for rect in wire["rects"]:
                        panel.box(wire_layers[layer], *rect)
        if panel is inset:
            for name in nets:
                for wire in wires[name]:
                    for _, x, y in wire["vias"]:
                        panel.marker(via_layer, x, y, 2)

        # Mark and label the cells of the change and the ports
        for name in sorted(used):
            panel.marker(used_layer, *centre(lef, design.components[name]), mark)
        for group, kinds in sorted(groups.items()):
            spots = [centre(lef, design.components[f"spare_{group}_{kind}"]) for kind in kinds]
            if panel is full:
                y = sum(spot[1] for spot in spots) / len(spots)
                panel.label(label_layers, group, max(spot[0] for spot in spots), y)
            else:
                x = sum(spot[0] for spot in spots) / len(spots)
                panel.label(label_layers, f"{group} {' '.join(kinds)}", x, max(spot[1] for spot in spots), side="above")
        for name in moved:
            x, y = centre(lef, design.components[name])
            panel.marker(moved_layer, x, y, mark + 2)
            panel.label(label_layers, name, x, y)
        for name in ports:
            x, y = design.pins[name]
            panel.marker(port_layer, x, y, mark)
            panel.label(label_layers, name, x, y, side="left")
    full.box(zoom_layer, *zoom)

    # Write the titles and the legend
    canvas.text(text_layer, f"Metal-only ECO nets in {args.def_path}", MARGIN, full.top + 2 * LINE)
    canvas.text(text_layer, f"Full die ({die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um)", MARGIN,
                full.top + 0.5 * LINE)
    caption = f"Zoom on the changed nets, x {zoom[0]:.0f} to {zoom[2]:.0f} um, y {zoom[1]:.0f} to {zoom[3]:.0f} um"
    canvas.text(text_layer, caption, inset.right, inset.top + 0.5 * LINE, align="right")
    column_width = (full.right - full.left) / columns
    swatch = 12
    for index, (layer, label) in enumerate(entries):
        x = full.left + (index % columns) * column_width
        y = full.bottom - (index // columns + 1) * LINE - MARGIN / 2
        canvas.box(layer, x, y, x + swatch, y + swatch)
        canvas.text(text_layer, label, x + swatch + 6, y - GLYPH_SHIFT[1])
    for index, note in enumerate(notes):
        canvas.text(text_layer, note, full.left, full.bottom - (rows + index + 1) * LINE - MARGIN / 2)

    canvas.save(args.png_path, width, height)


if __name__ == "__main__":
    main()
