#!/usr/bin/env python3
"""Grown netlist."""
# Deliberate fault for the utilization item of the floorplan check (46% within 2 points).
# A copy of the synthesized netlist gets extra buffers worth 12% of its cell area, so
# the utilization that the check computes lands about five points above the target.

import math
import os
import re
import sys

KIT = "build/kit"
EXTRA = "sky130_fd_sc_hd__buf_4"
GROWTH = 0.12


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"netlist_grown: {path} is reached through a link, so it is not damaged")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/synth/nr_demosaic.v"
    refuse_shared_build(path)
    with open(os.path.join(KIT, "lef", "sky130_fd_sc_hd_merged.lef")) as handle:
        areas = {name: float(width) * float(height) for name, width, height in re.findall(
            r"\nMACRO (\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)}
    with open(path) as handle:
        text = handle.read()

    # Measure the cell area
    masters = re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", text, re.M)
    area = sum(areas[master] for master in masters)
    count = math.ceil(GROWTH * area / areas[EXTRA])

    # Add the extra buffers before the end of the module
    extras = "".join(f"  {EXTRA} extra_{index} (.A(1'b0), .X());\n" for index in range(count))
    end = text.rindex("endmodule")
    with open(path, "w") as handle:
        handle.write(text[:end] + extras + text[end:])
    print(f"netlist_grown: {path}, {len(masters)} cells, {area:.0f} um2")
    print(f"netlist_grown: added {count} {EXTRA} (extra_0 to extra_{count - 1}), "
          f"{count * areas[EXTRA]:.0f} um2 or {100 * count * areas[EXTRA] / area:.1f}% more cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
