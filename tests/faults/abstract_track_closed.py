#!/usr/bin/env python3
"""Reserved track closed in the abstract."""
# Deliberate fault for the reserved-track check of the abstract (every fifth met4 track open outside the macros).
# A copy of the abstract gets a 0.6 by 2 um met4 obstruction across the first reserved track, near the
# south edge, where the band is free of macros.

import os
import re
import sys

KIT = "build/kit"
BOTTOM, TOP = 1.0, 3.0


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"abstract_track_closed: {path} is reached through a link, so it is not damaged")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/views/nr_demosaic.lef"
    refuse_shared_build(path)
    with open(os.path.join(KIT, "lef", "sky130_fd_sc_hd.tlef")) as handle:
        layer = re.search(r"\nLAYER met4\s*\n(.*?)\nEND met4", handle.read(), re.S).group(1)
    track = float(re.search(r"\n\s*OFFSET\s+([\d.]+)", layer).group(1))
    with open(path) as handle:
        text = handle.read()

    # Add the obstruction as the first met4 shape of the OBS section
    found = re.search(r"^\s*OBS\s*$.*?^(\s*)LAYER met4 ;\s*$", text, re.S | re.M)
    if not found:
        sys.exit(f"abstract_track_closed: {path} has no met4 obstruction")
    rect = f"{found.group(1)} RECT  {track - 0.3:.2f} {BOTTOM:g} {track + 0.3:.2f} {TOP:g} ;\n"
    with open(path, "w") as handle:
        handle.write(text[:found.end() + 1] + rect + text[found.end() + 1:])
    print(f"abstract_track_closed: {path}, met4 obstruction across the reserved track at x {track:g} um, "
          f"y {BOTTOM:g} to {TOP:g} um")
    print(f"  added: {rect.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
