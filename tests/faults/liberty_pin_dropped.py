#!/usr/bin/env python3
"""Pin dropped from the slow timing model."""
# Deliberate fault for the views check (every port has a pin with its arcs in each timing model).
# A copy of the slow-corner Liberty loses the whole pin group of its first port that is not a clock.

import os
import re
import sys


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"liberty_pin_dropped: {path} is reached through a link, so it is not damaged")


def group_end(lines, first):
    depth = 0
    for number in range(first, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    sys.exit("liberty_pin_dropped: a pin group is not closed")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/views/nr_demosaic_ss_100C_1v60.lib"
    refuse_shared_build(path)
    with open(path) as handle:
        lines = handle.readlines()

    # Find the first pin group of the cell that is not a clock
    cell = next(number for number, text in enumerate(lines) if re.match(r"\s*cell\s*\(", text))
    indent = None
    for number in range(cell + 1, group_end(lines, cell)):
        found = re.match(r"(\s*)pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", lines[number])
        if not found or (indent is not None and found.group(1) != indent):
            continue
        indent = found.group(1)
        last = group_end(lines, number)
        if any(re.match(r"\s*clock\s*:\s*true", text) for text in lines[number:last + 1]):
            continue

        # Drop it
        del lines[number:last + 1]
        with open(path, "w") as handle:
            handle.writelines(lines)
        print(f"liberty_pin_dropped: {path}, pin {found.group(2)} removed (lines {number + 1} to {last + 1})")
        return 0
    sys.exit(f"liberty_pin_dropped: {path} has no pin group besides the clocks")


if __name__ == "__main__":
    sys.exit(main())
