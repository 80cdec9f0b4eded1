#!/usr/bin/env python3
"""Global routing use in the band centre."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "rules"))
from layout_reader import Def, Lef, ReadError, wire_shapes  # noqa: E402

# Preferred directions on this kit: met2 and met4 run north-south, met3 east-west
LAYERS = {"met2": "V", "met3": "H", "met4": "V"}


def fail(message):
    print(f"band_routing: FAIL: cannot report: {message}")
    sys.exit(2)


def read_guides(path):
    """Guide rectangles of every net, in database units, by layer."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    rects = defaultdict(list)
    nets = 0
    for body in re.findall(r"\n\(\n(.*?)\n\)", "\n" + text, re.S):
        nets += 1
        for line in body.split("\n"):
            words = line.split()
            if len(words) != 5:
                raise ReadError(f"unparsed guide line '{line}'")
            if words[4] in LAYERS:
                rects[words[4]].append(tuple(int(value) for value in words[:4]))
    if nets == 0:
        raise ReadError(f"no guides in {path}")
    return rects, nets


def read_grid(path):
    """GCell grid and the preferred-direction tracks of each layer, from the DEF header."""
    grid = {}
    tracks = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            found = re.match(r"GCELLGRID (X|Y) (\d+) DO (\d+) STEP (\d+) ;", line)
            if found:
                axis, start, count, step = found.groups()
                grid.setdefault(axis, []).append((int(start), int(count), int(step)))
            found = re.match(r"TRACKS (X|Y) (\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if found:
                axis, start, count, step, layer = found.groups()
                tracks[(layer, axis)].append((int(start), int(count), int(step)))
            if line.startswith("COMPONENTS"):
                break
    if "X" not in grid or "Y" not in grid:
        raise ReadError(f"no GCELLGRID in {path}")
    lines = {}
    for axis, entries in grid.items():
        points = set()
        for start, count, step in entries:
            points.update(start + index * step for index in range(count))
        lines[axis] = sorted(points)
    return lines, tracks


def main():
    parser = argparse.ArgumentParser(description="Global routing use of met2 to met4 in a region.")
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("--region", nargs=4, type=float, default=(1100.0, 720.8, 1500.0, 930.2),
                        metavar=("X0", "Y0", "X1", "Y1"), help="region in um (default: the band centre)")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit"))
    arguments = parser.parse_args()
    try:
        lef = Lef([os.path.join(arguments.kit, "lef", name) for name in (
            "sky130_fd_sc_hd.tlef", "sky130_fd_sc_hd_merged.lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef")])
        lines, tracks = read_grid(arguments.def_file)
        print(f"band_routing: reading {arguments.guide_file}")
        guides, net_count = read_guides(arguments.guide_file)
        print(f"band_routing: reading {arguments.def_file}")
        layout = Def(arguments.def_file)
    except (ReadError, OSError, ValueError) as error:
        fail(error)
    dbu = layout.dbu
    x0, y0, x1, y1 = (round(value * dbu) for value in arguments.region)
    columns = [x for x in lines["X"] if x0 <= x < x1]
    rows = [y for y in lines["Y"] if y0 <= y < y1]
    if len(columns) < 2 or len(rows) < 2:
        fail("the region holds fewer than two gcells each way")
    column_step = lines["X"][1] - lines["X"][0]
    row_step = lines["Y"][1] - lines["Y"][0]

    # Power stripes block the tracks that they cover
    blocked = defaultdict(list)
    for net in layout.special_nets.values():
        for wire in net["wires"]:
            for layer, sx0, sy0, sx1, sy1 in wire_shapes(layout, lef, wire, lef.layer_widths):
                if layer in LAYERS:
                    blocked[layer].append((sx0 * dbu, sy0 * dbu, sx1 * dbu, sy1 * dbu))

    print(f"band_routing: {net_count} nets with guides; region x {arguments.region[0]:g} to "
          f"{arguments.region[2]:g} um, y {arguments.region[1]:g} to {arguments.region[3]:g} um, "
          f"{len(columns)} x {len(rows)} gcells of {column_step / dbu:g} um")
    print(f"{'layer':6} {'dir':3} {'edges':>6} {'tracks':>8} {'demand':>8} {'use':>6} {'max':>6} "
          f"{'>=90%':>6} {'>100%':>6}")
    for layer, direction in LAYERS.items():
        # Tracks of each gcell that no stripe covers along the whole gcell
        axis = "X" if direction == "V" else "Y"
        positions = []
        for start, count, step in tracks.get((layer, axis), []):
            positions.extend(start + index * step for index in range(count))
        if not positions:
            fail(f"no {axis} tracks for {layer} in the DEF")
        positions.sort()
        cells = [(cx, cy) for cx in columns for cy in rows]
        capacity = {}
        for cx, cy in cells:
            low, high = (cx, cx + column_step) if direction == "V" else (cy, cy + row_step)
            free = 0
            for position in positions:
                if not low <= position < high:
                    continue
                covered = any(
                    (b[0] <= position <= b[2] and b[1] <= cy and b[3] >= cy + row_step) if direction == "V"
                    else (b[1] <= position <= b[3] and b[0] <= cx and b[2] >= cx + column_step)
                    for b in blocked[layer]
                    if b[0] < cx + column_step and b[2] > cx and b[1] < cy + row_step and b[3] > cy)
                if not covered:
                    free += 1
            capacity[(cx, cy)] = free

        # Demand on the edge between a gcell and the next one along the layer
        demand = defaultdict(int)
        for gx0, gy0, gx1, gy1 in guides[layer]:
            if direction == "V":
                for cx in columns:
                    if gx0 <= cx < gx1:
                        for cy in rows:
                            if gy0 <= cy and cy + 2 * row_step <= gy1:
                                demand[(cx, cy)] += 1
            else:
                for cy in rows:
                    if gy0 <= cy < gy1:
                        for cx in columns:
                            if gx0 <= cx and cx + 2 * column_step <= gx1:
                                demand[(cx, cy)] += 1
        edges = [(cx, cy) for cx, cy in cells
                 if (cy + row_step in rows if direction == "V" else cx + column_step in columns)]
        total_capacity = sum(capacity[edge] for edge in edges)
        total_demand = sum(demand[edge] for edge in edges)
        ratios = [demand[edge] / capacity[edge] if capacity[edge] else (float("inf") if demand[edge] else 0.0)
                  for edge in edges]
        worst = max(ratios)
        worst_edge = edges[ratios.index(worst)]
        print(f"{layer:6} {direction:3} {len(edges):6d} {total_capacity:8d} {total_demand:8d} "
              f"{100.0 * total_demand / total_capacity:5.1f}% {100.0 * worst:5.0f}% "
              f"{sum(r >= 0.9 for r in ratios):6d} {sum(r > 1.0 for r in ratios):6d}")
        print(f"band_routing: {layer} fullest edge at gcell ({worst_edge[0] / dbu:.1f}, {worst_edge[1] / dbu:.1f}) um, "
              f"{demand[worst_edge]} of {capacity[worst_edge]} tracks")


if __name__ == "__main__":
    main()
