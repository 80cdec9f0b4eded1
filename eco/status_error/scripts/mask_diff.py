#!/usr/bin/env python3
# Mask difference of two layouts

import sys

import klayout.db as db

LAYERS = [("li1", 67, 20), ("mcon", 67, 44), ("met1", 68, 20), ("via", 68, 44), ("met2", 69, 20),
          ("via2", 69, 44), ("met3", 70, 20), ("via3", 70, 44), ("met4", 71, 20), ("via4", 71, 44),
          ("met5", 72, 20)]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mask_diff.py BEFORE.gds AFTER.gds TOP")
    before_path, after_path, top = sys.argv[1:]
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        print(f"mask_diff: reading {path}", flush=True)
        layout.read(path)
        if layout.cell(top) is None:
            sys.exit(f"mask_diff: FAIL: {path} has no cell {top}")
        layouts.append(layout)

    # Compare each drawing layer, flattened
    changed = []
    for name, number, datatype in LAYERS:
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            cell = layout.cell(top)
            regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() / 1e6
        print(f"mask_diff: {name:5s} {number}/{datatype}: {difference.count()} differing shapes, {area:.3f} um2",
              flush=True)
        if difference.count():
            changed.append(name)
    print(f"mask_diff: changed {', '.join(changed) if changed else 'none'}")


main()
