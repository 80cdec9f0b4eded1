#!/usr/bin/env python3
"""Wire on a reserved met4 track."""
# Deliberate fault for rule 3 of the rules report (every fifth met4 track left free).
# In a copy of the routed DEF, a signal net gets a second met4 wire on the nearest reserved track.

import os
import re
import sys

KIT = "build/kit"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LEAST_LENGTH = 10000
SEGMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) met4 \( (-?\d+) (-?\d+) \) \( \* (-?\d+) \)\s*;?\s*$")


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"reserved_track_wire: {path} is reached through a link, so it is not damaged")


def reserved_tracks():
    """First reserved track and the step between them, in DEF units, from the met4 rules."""
    with open(os.path.join(KIT, "lef", "sky130_fd_sc_hd.tlef")) as handle:
        layer = re.search(r"\nLAYER met4\s*\n(.*?)\nEND met4", handle.read(), re.S).group(1)
    pitch = round(float(re.search(r"\n\s*PITCH\s+([\d.]+)", layer).group(1)) * 1000)
    offset = round(float(re.search(r"\n\s*OFFSET\s+([\d.]+)", layer).group(1)) * 1000)
    return offset, 5 * pitch


def macro_boxes(lines):
    with open(os.path.join(KIT, "lef", f"{SRAM}.lef")) as handle:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    width, height = (round(float(value) * 1000) for value in size.groups())
    boxes = []
    for text in lines:
        found = re.search(rf"- \S+ {SRAM} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if found:
            x, y = int(found.group(1)), int(found.group(2))
            across, up = (height, width) if found.group(3) in ("W", "E", "FW", "FE") else (width, height)
            boxes.append((x, y, x + across, y + up))
    return boxes


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/eco.def"
    refuse_shared_build(path)
    with open(path) as handle:
        lines = handle.readlines()
    first_track, step = reserved_tracks()
    die_x = int(re.search(r"DIEAREA \( (-?\d+) ", "".join(lines[:20])).group(1))
    start = next(number for number, text in enumerate(lines) if text.startswith("NETS "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END NETS"))
    boxes = macro_boxes(lines[:start])

    # Collect the long vertical met4 segments of signal nets
    segments = []
    name = None
    clock = False
    for number in range(start + 1, end):
        text = lines[number]
        if text.lstrip().startswith("- "):
            name = text.split()[1]
            clock = False
        if "+ USE CLOCK" in text:
            clock = True
        found = SEGMENT.match(text)
        if found and name and not clock:
            x, y0, y1 = map(int, found.groups())
            if abs(y1 - y0) < LEAST_LENGTH:
                continue
            segments.append((name, number, x, min(y0, y1), max(y0, y1)))

    # Copy the first segment, by net name, that lies clear of the macros onto the nearest reserved track
    for name, number, x, low, high in sorted(segments):
        track = die_x + first_track + round((x - die_x - first_track) / step) * step
        if any(box[0] <= max(x, track) and min(x, track) <= box[2] and box[1] <= high and low <= box[3]
               for box in boxes):
            continue
        wire = f"      NEW met4 ( {track} {low} ) ( * {high} )"
        if lines[number].rstrip().endswith(";"):
            lines[number] = lines[number].rstrip().rstrip(";").rstrip() + "\n"
            wire += " ;"
        lines.insert(number + 1, wire + "\n")
        with open(path, "w") as handle:
            handle.writelines(lines)
        print(f"reserved_track_wire: {path}, {len(segments)} met4 segments of signal nets over "
              f"{LEAST_LENGTH / 1000:g} um")
        print(f"reserved_track_wire: net {name}, met4 wire at x {track / 1000:.2f} um (reserved), "
              f"y {low / 1000:.2f} to {high / 1000:.2f} um, beside its segment at x {x / 1000:.2f} um")
        print(f"  added: {wire.strip()}")
        return 0
    sys.exit("reserved_track_wire: no long met4 segment of a signal net lies clear of the macros")


if __name__ == "__main__":
    sys.exit(main())
