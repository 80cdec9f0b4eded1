#!/usr/bin/env python3
"""Copy start of frame cleared at once."""
# Deliberate fault for the reset reach check (no capture outside the core reset sees its assertion unlisted).
# In a copy of the hand-off netlist, the flop that holds the start of frame for the settings copy becomes a flop
# with a clear pin on the core reset net, as the input register's start-of-frame flop has. The copy's clock gates
# and its acknowledge then see the reset through logic, as they did before the copy took its own flop.

import os
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"copy_sof_cleared_at_once: {path} is reached through a link, so it is not damaged")


def find(text, pattern):
    found = [match for match in INSTANCE.finditer(text) if re.match(pattern, match.group(2).lstrip("\\"))]
    if len(found) != 1:
        sys.exit(f"copy_sof_cleared_at_once: {len(found)} cells match {pattern}, not one")
    return found[0]


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/views/nr_demosaic.v"
    refuse_shared_build(path)
    with open(path) as handle:
        text = handle.read()

    # Take the core reset net from the input register
    register = find(text, r"u_stream\.in_sof\$")
    clear = re.search(r"\.RESET_B\(\s*(\S+?)\s*\)", register.group(3))
    if clear is None:
        sys.exit(f"copy_sof_cleared_at_once: {register.group(2)} has no clear pin")

    # Give the copy's flop the same clear
    flop = find(text, r"u_stream\.copy_sof\$")
    master = re.sub(r"__(s?df)xtp_", r"__\1rtp_", flop.group(1))
    if master == flop.group(1):
        sys.exit(f"copy_sof_cleared_at_once: {flop.group(2)} is a {flop.group(1)}, not a flop without clear")
    pins = flop.group(3).rstrip() + f",\n    .RESET_B({clear.group(1)})"
    with open(path, "w") as handle:
        handle.write(text[:flop.start(1)] + master + text[flop.end(1):flop.start(3)] + pins + text[flop.end(3):])
    print(f"copy_sof_cleared_at_once: {path}, {flop.group(2)} became {master} with its clear on "
          f"{clear.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
