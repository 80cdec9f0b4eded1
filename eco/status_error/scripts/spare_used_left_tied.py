#!/usr/bin/env python3
"""Used spare input left on its tie net."""
# Deliberate fault for the spare listing check with the ECO's mapping table (every used spare pin on its table net).
# In a copy of the ECO's routed DEF, the first input of a used spare leaves its ECO net and goes back on its
# group's tie net. The wiring is left as it is, since the check reads the connections only.

import os
import re
import sys

SPARE = re.compile(r"^(spare_g\d+)_(\w+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


def refuse_shared_build(path):
    # A build folder reached through a link is the team's own build, never a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"spare_used_left_tied: {path} is reached through a link, so it is not damaged")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/status_error/nr_demosaic.def"
    refuse_shared_build(path)
    with open(path) as handle:
        lines = handle.readlines()
    start = next(number for number, text in enumerate(lines) if text.startswith("NETS "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END NETS"))

    # Index the connection lines of every net
    headers = {}
    number = start + 1
    while number < end:
        found = re.match(r"^\s*- (\S+)", lines[number])
        if found:
            last = number
            while " + " not in lines[last] and not lines[last].rstrip().endswith(";") and last + 1 < end:
                last += 1
            headers[found.group(1).replace("\\", "")] = (number, last)
            number = last
        number += 1

    # Find the spare inputs that are off their group's tie net
    moved = []
    for net, (first, last) in headers.items():
        for line in range(first, last + 1):
            for instance, pin in CONNECTION.findall(lines[line].split(" + ")[0]):
                found = SPARE.match(instance)
                if found and pin not in OUTPUTS and net != f"{found.group(1)}_lo":
                    moved.append((instance, pin, net, line, f"{found.group(1)}_lo"))
    if not moved:
        sys.exit(f"spare_used_left_tied: {path} has no spare input off its tie net, so no spare is used")
    instance, pin, net, line, tie_net = min(moved)
    if tie_net not in headers:
        sys.exit(f"spare_used_left_tied: {path} has no net {tie_net}")

    # Take the input off its ECO net
    connection = f"( {instance} {pin} )"
    before = {net: lines[line].strip()}
    lines[line] = re.sub(r" ?\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)), "", lines[line], count=1)
    after = {net: lines[line].strip()}

    # Put it back on the tie net, ahead of the net's first property
    tie_line = headers[tie_net][1]
    before[tie_net] = lines[tie_line].strip()
    if " + " in lines[tie_line]:
        lines[tie_line] = lines[tie_line].replace(" + ", f" {connection} + ", 1)
    else:
        lines[tie_line] = lines[tie_line].rstrip().rstrip(";").rstrip() + f" {connection} ;\n"
    after[tie_net] = lines[tie_line].strip()

    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"spare_used_left_tied: {path}, {len(moved)} spare inputs off their tie nets")
    print(f"spare_used_left_tied: {instance}/{pin} taken off {net} and put back on {tie_net}")
    for name in (net, tie_net):
        print(f"  {name} before: {before[name]}")
        print(f"  {name} after:  {after[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
