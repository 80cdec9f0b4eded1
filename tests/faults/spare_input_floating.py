#!/usr/bin/env python3
"""Spare input off its tie net."""
# Deliberate fault for the spare listing check (every spare input on its group's tie net).
# In a copy of the routed DEF, the first load of the first spare tie net loses its connection and floats.

import os
import re
import sys

TIE_NET = re.compile(r"^\s*- (spare_g\d+_lo)\b")


def refuse_shared_build(path):
    # A build folder reached through a link is the team's own build, never a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"spare_input_floating: {path} is reached through a link, so it is not damaged")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/eco.def"
    refuse_shared_build(path)
    with open(path) as handle:
        lines = handle.readlines()
    start = next(number for number, text in enumerate(lines) if text.startswith("NETS "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END NETS"))

    # Find the tie nets of the spare groups
    tie_nets = []
    for number in range(start + 1, end):
        found = TIE_NET.match(lines[number])
        if found:
            tie_nets.append((found.group(1), number))
    if not tie_nets:
        sys.exit(f"spare_input_floating: {path} has no spare tie net")
    name, first = min(tie_nets)

    # Drop the first connection that the tie cell does not drive
    for number in range(first, end):
        for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", lines[number].split(" + ")[0]):
            instance, pin = found.groups()
            if pin == "LO":
                continue
            before = lines[number].rstrip()
            lines[number] = lines[number].replace(found.group(0), "", 1)
            with open(path, "w") as handle:
                handle.writelines(lines)
            print(f"spare_input_floating: {path}, {len(tie_nets)} spare tie nets")
            print(f"spare_input_floating: {instance}/{pin} taken off {name}, so it floats")
            print(f"  before: {before.strip()}")
            print(f"  after:  {lines[number].strip()}")
            return 0
        if lines[number].rstrip().endswith(";") or " + " in lines[number]:
            break
    sys.exit(f"spare_input_floating: {name} has no load")


if __name__ == "__main__":
    sys.exit(main())
