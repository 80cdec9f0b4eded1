#!/usr/bin/env python3
"""Clock trunk on met2."""
# Deliberate fault for rule 1 of the rules report (clock trunks only on met3 and met4).
# In a copy of the routed DEF it moves one met3 segment of a trunk between tree buffers down to met2,
# and one of a tap net, which drives a clock gate, so that a trace that stops at the gates misses the second.

import os
import re
import sys

BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv)\w*_\d+$")
GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )met3( \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \))\s*(;?)\s*$")
LEAST_LENGTH = 3000


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"clock_trunk_on_met2: {path} is reached through a link, so it is not damaged")


def section(lines, name):
    start = next(number for number, text in enumerate(lines) if text.startswith(f"{name} "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith(f"END {name}"))
    return start, end


def net_blocks(lines, start, end):
    blocks = []
    first = None
    for number in range(start + 1, end):
        if first is None and lines[number].lstrip().startswith("- "):
            first = number
        if first is not None and lines[number].rstrip().endswith(";"):
            blocks.append((first, number))
            first = None
    return blocks


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/eco.def"
    refuse_shared_build(path)
    with open(path) as handle:
        lines = handle.readlines()

    # Read the masters
    start, end = section(lines, "COMPONENTS")
    masters = {}
    for text in lines[start + 1:end]:
        words = text.split()
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = words[2]

    # Find the trunks: clock nets that drive only buffers and inverters, and tap nets that drive clock gates
    # besides, at their clock pin
    start, end = section(lines, "NETS")
    buffered = []
    taps = []
    for first, last in net_blocks(lines, start, end):
        block = "".join(lines[first:last + 1])
        header = re.split(r"\s\+\s", block, maxsplit=1)[0]
        if "+ USE CLOCK" not in block:
            continue
        loads = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
                 if instance != "PIN"]
        drivers = [(instance, pin) for instance, pin in loads if pin in ("X", "Y", "GCLK")]
        loads = [load for load in loads if load not in drivers]
        gates = [(instance, pin) for instance, pin in loads
                 if pin == "CLK" and GATE.match(masters.get(instance, ""))]
        if not loads or not all(pin == "A" and BUFFER.match(masters.get(instance, "")) or (instance, pin) in gates
                                for instance, pin in loads):
            continue
        (taps if gates else buffered).append((header.split()[1], first, last))

    # Move the first long met3 segment of the first net of each kind that has one
    moved = []
    for kind, candidates in (("trunk", buffered), ("tap net", taps)):
        found_one = False
        for name, first, last in sorted(candidates):
            for number in range(first, last + 1):
                found = SEGMENT.match(lines[number].rstrip("\n"))
                if not found:
                    continue
                x0, y0, x1, y1 = found.group(3, 4, 5, 6)
                length = abs(int(x1) - int(x0)) if x1 != "*" else abs(int(y1) - int(y0)) if y1 != "*" else 0
                if length <= LEAST_LENGTH:
                    continue
                before = lines[number].rstrip("\n")
                lines[number] = f"{found.group(1)}met2{found.group(2)}{' ;' if found.group(7) else ''}\n"
                moved.append((kind, name, length, before, lines[number].strip()))
                found_one = True
                break
            if found_one:
                break
        if not found_one:
            sys.exit(f"clock_trunk_on_met2: no {kind} among {len(candidates)} has a met3 segment over "
                     f"{LEAST_LENGTH / 1000:g} um")

    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"clock_trunk_on_met2: {path}, {len(buffered)} trunk nets between buffers, {len(taps)} tap nets")
    for kind, name, length, before, after in moved:
        print(f"clock_trunk_on_met2: {kind} {name}, {length / 1000:.2f} um segment moved from met3 to met2")
        print(f"  before: {before.strip()}")
        print(f"  after:  {after}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
