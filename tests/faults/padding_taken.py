#!/usr/bin/env python3
"""Padding taken by a neighbour."""
# Deliberate fault for rule 2 of the rules report (one free site beside each pin-dense cell).
# In a copy of the routed DEF, the nearest logic cell west of a padded cell slides east until it abuts.

import os
import re
import sys

KIT = "build/kit"


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"padding_taken: {path} is reached through a link, so it is not damaged")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/eco.def"
    refuse_shared_build(path)
    with open(os.path.join(KIT, "rules", "padded_masters.txt")) as handle:
        padded = set(handle.read().split())
    with open(os.path.join(KIT, "lef", "sky130_fd_sc_hd_merged.lef")) as handle:
        widths = {name: round(float(width) * 1000)
                  for name, width in re.findall(r"\nMACRO (\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY", handle.read(), re.S)}
    with open(path) as handle:
        lines = handle.readlines()

    # Collect the placed cells by row
    start = next(number for number, text in enumerate(lines) if text.startswith("COMPONENTS "))
    rows = {}
    for number in range(start + 1, len(lines)):
        if lines[number].startswith("END COMPONENTS"):
            break
        found = re.match(r"\s*- (\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \)", lines[number])
        if found and found.group(2) in widths:
            name, master, x, y = found.groups()
            rows.setdefault(int(y), []).append((int(x), int(x) + widths[master], name, master, number))
    cells = sorted((cell for row in rows.values() for cell in row), key=lambda cell: cell[2])

    # Take the first padded cell, by name, whose nearest logic neighbour to the west is not padded
    for x0, x1, name, master, number in cells:
        if master not in padded:
            continue
        y = int(re.search(r"\( -?\d+ (-?\d+) \)", lines[number]).group(1))
        west = [cell for cell in rows[y] if cell[1] <= x0 and "__fill_" not in cell[3]]
        if not west:
            continue
        neighbour = max(west, key=lambda cell: cell[1])
        if neighbour[3] in padded:
            continue
        shift = x0 - neighbour[1]
        line = neighbour[4]
        before = lines[line].strip()
        lines[line] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + shift} ", lines[line], count=1)
        with open(path, "w") as handle:
            handle.writelines(lines)
        print(f"padding_taken: {path}, padded cell {name} ({master}) at x {x0 / 1000:.2f} um")
        print(f"padding_taken: {neighbour[2]} ({neighbour[3]}) moved {shift / 1000:.2f} um east into its padding")
        print(f"  before: {before}")
        print(f"  after:  {lines[line].strip()}")
        return 0
    sys.exit("padding_taken: no padded cell has a movable neighbour")


if __name__ == "__main__":
    sys.exit(main())
