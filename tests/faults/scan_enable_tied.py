#!/usr/bin/env python3
"""Scan enable tied low."""
# Deliberate fault for the scan shift simulation (every chain shifts a pattern from scan_in to scan_out).
# In a copy of the hand-off netlist, the first chain flop's SCE moves to the net of a tie-low cell,
# so its chain still traces through SCD but takes functional data while the others shift.
# Spare flops are on no chain and their SCE is tied already, so they are passed over.

import os
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"scan_enable_tied: {path} is reached through a link, so it is not damaged")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/views/nr_demosaic.v"
    refuse_shared_build(path)
    with open(path) as handle:
        text = handle.read()

    # Find a tie-low net and the first scan flop
    low = re.search(r"sky130_fd_sc_hd__conb_1\s+\S+\s*\([^;]*?\.LO\((\S+?)\s*\)", text)
    if not low:
        sys.exit(f"scan_enable_tied: {path} has no tie-low cell")
    flop = next((found for found in INSTANCE.finditer(text)
                 if ".SCD(" in found.group(3) and ".SCE(" in found.group(3)
                 and not found.group(2).lstrip("\\").startswith("spare_g")), None)
    if not flop:
        sys.exit(f"scan_enable_tied: {path} has no scan flop on a chain")

    # Tie its scan enable
    pins = flop.group(3)
    enable = re.search(r"\.SCE\(\s*(\S+?)\s*\)", pins)
    if enable.group(1) == low.group(1):
        sys.exit(f"scan_enable_tied: the SCE of {flop.group(2)} is on {low.group(1)} already")
    pins = pins[:enable.start(1)] + low.group(1) + pins[enable.end(1):]
    with open(path, "w") as handle:
        handle.write(text[:flop.start(3)] + pins + text[flop.end(3):])
    print(f"scan_enable_tied: {path}, {flop.group(2)} ({flop.group(1)}) SCE moved from net "
          f"{enable.group(1)} to the tie-low net {low.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
