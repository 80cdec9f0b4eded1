#!/usr/bin/env python3
"""Reserved met4 tracks in the abstract."""

import argparse
import os
import re
import sys

LAYER = "met4"
RESERVED_EVERY = 5
SWAPPED = {"W", "E", "FW", "FE"}


class ReadError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return re.sub(r"#[^\n]*", "", handle.read())
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


def dbu(value):
    return round(float(value) * 1000)


def layer_rules(tech_lef):
    """Pitch, offset, width and width-dependent spacing of the layer, in nm."""
    found = re.search(rf"\nLAYER {LAYER}\s*\n(.*?)\nEND {LAYER}", read(tech_lef), re.S)
    if not found:
        raise ReadError(f"no LAYER {LAYER} in {tech_lef}")
    body = found.group(1)
    values = {}
    for key in ("PITCH", "OFFSET", "WIDTH"):
        match = re.search(rf"\n\s*{key}\s+([\d.]+)", body)
        if not match:
            raise ReadError(f"{LAYER} has no {key} in {tech_lef}")
        values[key] = dbu(match.group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+0\s+(.*?);", body, re.S)
    if not table:
        raise ReadError(f"{LAYER} has no spacing table in {tech_lef}")
    steps = [(dbu(width), dbu(space)) for width, space in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))]
    if not steps:
        raise ReadError(f"cannot read the {LAYER} spacing table in {tech_lef}")
    return values["PITCH"], values["OFFSET"], values["WIDTH"], steps


def spacing(steps, width):
    return max(space for least, space in steps if width >= least)


def abstract(path):
    """Size and the layer's shapes (pins and blockages) of the one MACRO in an abstract."""
    text = read(path)
    macros = re.findall(r"\nMACRO\s+(\S+)\s*\n(.*?)\nEND\s+\1\b", text, re.S)
    if len(macros) != 1:
        raise ReadError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ReadError(f"{path}: no SIZE")
    shapes = []
    layer = None
    for line in body.split("\n"):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        elif re.match(r"\s*(PIN|OBS|END)\b", line):
            layer = None
        elif layer == LAYER:
            match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if match:
                x0, y0, x1, y1 = map(dbu, match.groups())
                shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif re.match(r"\s*(POLYGON|PATH)\b", line):
                raise ReadError(f"{path}: {line.strip()[:40]} on {LAYER} is not read")
    return name, dbu(size.group(1)), dbu(size.group(2)), shapes


def macro_boxes(def_path, macro_lefs):
    """Outlines of the placed macros, relative to the die's lower left corner."""
    sizes = {}
    for path in macro_lefs:
        for name, body in re.findall(r"\nMACRO\s+(\S+)\s*\n(.*?)\nEND\s+\1\b", read(path), re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"CLASS\s+BLOCK", body):
                sizes[name] = (dbu(size.group(1)), dbu(size.group(2)))
    if not sizes:
        raise ReadError(f"no block macro in {', '.join(macro_lefs)}")
    text = read(def_path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not (units and die and section):
        raise ReadError(f"{def_path}: no UNITS, DIEAREA or COMPONENTS")
    scale = 1000 / int(units.group(1))
    origin_x, origin_y = (int(value) * scale for value in die.groups())
    boxes = {}
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          item, re.S)
        if match and match.group(2) in sizes:
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in SWAPPED:
                width, height = height, width
            x0 = round(int(x) * scale - origin_x)
            y0 = round(int(y) * scale - origin_y)
            boxes[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    if not boxes:
        raise ReadError(f"{def_path} places none of {', '.join(sorted(sizes))}")
    return boxes


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(span) for span in merged]


def subtract(spans, cuts):
    left = []
    for low, high in spans:
        pieces = [(low, high)]
        for cut_low, cut_high in cuts:
            pieces = [piece for start, end in pieces
                      for piece in ((start, min(end, cut_low)), (max(start, cut_high), end)) if piece[1] > piece[0]]
        left += pieces
    return left


def spans_text(spans):
    return ", ".join(f"{low / 1000:g}-{high / 1000:g}" for low, high in spans) or "nowhere"


def main():
    parser = argparse.ArgumentParser(description="Show that the abstract leaves every reserved met4 track open "
                                                 "outside the macros and closed over them.")
    parser.add_argument("lef")
    parser.add_argument("def_file", help="routed DEF of the same database, for the macro positions")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit"))
    arguments = parser.parse_args()
    lef_dir = os.path.join(arguments.kit, "lef")

    # Read the rules, the abstract and the macros
    try:
        pitch, offset, width, steps = layer_rules(os.path.join(lef_dir, "sky130_fd_sc_hd.tlef"))
        top, size_x, size_y, shapes = abstract(arguments.lef)
        macro_lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                      if name.endswith(".lef") and "sky130_fd_sc_hd" not in name]
        macros = macro_boxes(arguments.def_file, macro_lefs)
    except (ReadError, OSError, ValueError) as error:
        print(f"check_reserved_tracks: FAIL: cannot check: {error}")
        return 2
    if not shapes:
        print(f"check_reserved_tracks: FAIL: {arguments.lef} has no {LAYER} shape, so nothing blocks the layer")
        return 1
    half = width // 2
    least = spacing(steps, 0)
    tracks = [offset + index * pitch for index in range(0, (size_x - offset) // pitch + 1, RESERVED_EVERY)
              if offset + index * pitch < size_x]
    print(f"check_reserved_tracks: {top}, {size_x / 1000:g} x {size_y / 1000:g} um, {len(shapes)} {LAYER} shapes, "
          f"{len(macros)} macros, {len(tracks)} reserved tracks from {tracks[0] / 1000:g} um every "
          f"{RESERVED_EVERY * pitch / 1000:g} um")

    # Find where each track is open
    # A shape closes a track where a wire of the layer's width on it would
    # come closer than the spacing that the shape's width asks.
    failures = []
    rows = []
    open_total = outside_total = over_total = 0
    for number, x in enumerate(tracks):
        closed = merge((y0, y1) for x0, y0, x1, y1 in shapes
                       if x0 < x + half + spacing(steps, min(x1 - x0, y1 - y0))
                       and x1 > x - half - spacing(steps, min(x1 - x0, y1 - y0)))
        covered = merge((y0, y1) for name, (x0, y0, x1, y1) in macros.items()
                        if x0 < x + half + least and x1 > x - half - least)
        opened = subtract([(0, size_y)], closed)
        outside = subtract([(0, size_y)], covered)
        open_total += sum(high - low for low, high in opened)
        outside_total += sum(high - low for low, high in outside)
        over_total += sum(high - low for low, high in covered)
        for low, high in subtract(closed, covered):
            failures.append(f"track at x = {x / 1000:g} um is closed at y = {low / 1000:g}-{high / 1000:g} um, "
                            f"outside the macros")
        for low, high in subtract(opened, outside):
            failures.append(f"track at x = {x / 1000:g} um is open at y = {low / 1000:g}-{high / 1000:g} um, "
                            f"over a macro")
        if rows and rows[-1][2] == opened:
            rows[-1][1] = number
        else:
            rows.append([number, number, opened])

    # Report where the tracks are open
    for first, last, opened in rows:
        if last > first:
            span = f"tracks {first * RESERVED_EVERY}-{last * RESERVED_EVERY} (x {tracks[first] / 1000:g}-" \
                   f"{tracks[last] / 1000:g} um)"
        else:
            span = f"track {first * RESERVED_EVERY} (x {tracks[first] / 1000:g} um)"
        print(f"  {span}: open at y {spans_text(opened)}")
    print(f"check_reserved_tracks: open over {open_total / 1e6:.3f} mm of the {outside_total / 1e6:.3f} mm "
          f"outside the macros, closed over the {over_total / 1e6:.3f} mm over them")

    for failure in failures[:20]:
        print(f"check_reserved_tracks: MISS {failure}")
    if failures:
        print(f"check_reserved_tracks: FAIL, {len(failures)} misses")
        return 1
    print("check_reserved_tracks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
