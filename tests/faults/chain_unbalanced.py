#!/usr/bin/env python3
"""Unbalanced scan chains."""
# Deliberate fault for the chain balance item of the floorplan check (longest chain within 10% of the mean).
# In a copy of the placed DEF, a run of flops of chain 1 moves into chain 0 by three SCD connections,
# so chain 0 ends up 20% longer than the mean and every chain still runs from its scan_in to its scan_out.

import math
import os
import re
import sys

CHAINS = 8
TARGET_EXCESS = 0.20
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*)_\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"chain_unbalanced: {path} is reached through a link, so it is not damaged")


def plain(name):
    return name.replace("\\", "")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/place.def"
    refuse_shared_build(path)
    with open(path) as handle:
        lines = handle.readlines()

    # Read the masters and the nets
    masters = {}
    start = next(number for number, text in enumerate(lines) if text.startswith("COMPONENTS "))
    for text in lines[start + 1:]:
        if text.startswith("END COMPONENTS"):
            break
        words = text.split()
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = words[2]
    start = next(number for number, text in enumerate(lines) if text.startswith("NETS "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END NETS"))
    blocks = []
    first = None
    for number in range(start + 1, end):
        if first is None and lines[number].lstrip().startswith("- "):
            first = number
        if first is not None and lines[number].rstrip().endswith(";"):
            blocks.append((first, number, "".join(lines[first:number + 1])))
            first = None
    net_of = {}
    connections = []
    for index, (_, _, block) in enumerate(blocks):
        pins = CONNECTION.findall(re.split(r"\s\+\s", block, maxsplit=1)[0])
        connections.append(pins)
        for pin in pins:
            net_of[pin] = index

    # Trace every chain from scan_in to scan_out, through buffers
    def next_stage(net, port):
        waiting = [net]
        seen = set()
        while waiting:
            net = waiting.pop(0)
            seen.add(net)
            for owner, pin in connections[net]:
                if (owner, pin) == ("PIN", port):
                    return None
                if pin == "SCD":
                    return owner
                output = net_of.get((owner, "X"))
                if pin == "A" and BUFFER.match(masters.get(owner, "")) and output is not None and output not in seen:
                    waiting.append(output)
        sys.exit(f"chain_unbalanced: {port} cannot be reached")

    def trace(chain):
        flops = []
        net = net_of[("PIN", f"scan_in[{chain}]")]
        while (flop := next_stage(net, f"scan_out[{chain}]")) is not None:
            flops.append(flop)
            net = net_of.get((flop, "Q"), net_of.get((flop, "Q_N")))
        return flops

    chains = [trace(chain) for chain in range(CHAINS)]
    lengths = [len(flops) for flops in chains]
    mean = sum(lengths) / CHAINS
    count = math.ceil((1 + TARGET_EXCESS) * mean) - lengths[0]
    if not 0 < count < lengths[1] - 2:
        sys.exit(f"chain_unbalanced: cannot move {count} flops out of chain 1 ({lengths[1]} flops)")

    # Rotate three SCD pins: the run's head follows chain 0's first flop, and each side closes up behind it
    head, tail = chains[1][1], chains[1][count]
    after_tail = chains[1][count + 1]
    after_first = chains[0][1]
    moves = [(head, net_of[(after_first, "SCD")]),
             (after_first, net_of[(after_tail, "SCD")]),
             (after_tail, net_of[(head, "SCD")])]
    edited = {}
    for flop, _ in moves:
        index = net_of[(flop, "SCD")]
        block = edited.get(index, blocks[index][2])
        edited[index] = re.sub(rf"\(\s*{re.escape(flop)}\s+SCD\s*\)[ ]?", "", block, count=1)
        if edited[index] == block:
            sys.exit(f"chain_unbalanced: cannot find {flop} SCD on its net")
    for flop, target in moves:
        block = edited.get(target, blocks[target][2])
        cut = block.index(" + USE") if " + USE" in block else block.rindex(" ;")
        edited[target] = f"{block[:cut]} ( {flop} SCD ){block[cut:]}"
    for index in sorted(edited, reverse=True):
        first, last, _ = blocks[index]
        lines[first:last + 1] = [edited[index]]
    with open(path, "w") as handle:
        handle.writelines(lines)

    before = " ".join(str(length) for length in lengths)
    lengths[0] += count
    lengths[1] -= count
    print(f"chain_unbalanced: {path}, chains of {before} flops, mean {mean:.1f}")
    print(f"chain_unbalanced: flops {plain(head)} to {plain(tail)} ({count}) moved from chain 1 into chain 0 "
          f"after {plain(chains[0][0])}")
    for flop, target in moves:
        print(f"  {plain(flop)} SCD now on net {plain(blocks[target][2].split()[1])}")
    print(f"chain_unbalanced: chains of {' '.join(str(length) for length in lengths)} flops, longest "
          f"{100 * (max(lengths) - mean) / mean:.1f}% above the mean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
