#!/usr/bin/env python3
"""GDS copy with one top cell."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS, keeping only the cells under one top cell.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("top")
    arguments = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(arguments.source)
    except RuntimeError as error:
        print(f"prune_gds: FAIL: cannot read {arguments.source}: {error}")
        return 2
    top = layout.cell(arguments.top)
    if top is None:
        print(f"prune_gds: FAIL: {arguments.source} has no cell {arguments.top}")
        return 1

    # Drop the cells that the top does not use
    # The merge brings in the whole cell library, and a chip that reads the
    # file must find a single top cell.
    others = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in others:
        layout.prune_cell(index, -1)
    print(f"prune_gds: {arguments.source}: dropped {len(others)} unused cells, {layout.cells()} cells kept")

    # Write the copy
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.target, options)
    print(f"prune_gds: wrote {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
