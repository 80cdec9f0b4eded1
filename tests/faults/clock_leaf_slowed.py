#!/usr/bin/env python3
"""Slow clock leaf."""
# Deliberate fault for the clock report (insertion at most 3.5 ns and skew at most 0.6 ns, slow corner).
# In a copy of the slow-corner SPEF, one leaf net of clk gets a resistor in series with its driver,
# sized so that its wire delay grows by about 1 ns.

import math
import os
import re
import sys

EXTRA_DELAY_PS = 1000.0
# Clock pin of a sky130 flop at the slow corner, near enough to size the resistor
SINK_CAP_PF = 0.002
FOLLOWED = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv|s?dlclkp)\w*_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df\w*_\d+$")


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"clock_leaf_slowed: {path} is reached through a link, so it is not damaged")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/eco_slow.spef"
    refuse_shared_build(path)
    with open(path) as handle:
        lines = handle.readlines()

    # Read the names and each net's connections
    names = {}
    nets = {}
    driven = {}
    net = None
    for number, text in enumerate(lines):
        if text.startswith("*D_NET"):
            net = text.split()[1]
            nets[net] = {"line": number, "cap": float(text.split()[2]), "driver": None, "loads": []}
        elif text.startswith("*I ") and net:
            words = text.split()
            instance, pin = words[1].rsplit(":", 1)
            master = words[4] if len(words) > 4 and words[3] == "*D" else ""
            if words[2] == "O":
                nets[net]["driver"] = (instance, pin, master)
                driven.setdefault(instance, []).append(net)
            else:
                nets[net]["loads"].append((instance, pin, master))
        elif text.startswith("*END"):
            net = None
        elif not nets and re.match(r"\*\d+ \S+$", text):
            index, name = text.split()
            names[index] = name
    ids = {name: index for index, name in names.items()}

    # Walk the tree of clk down to the nets that reach flops from a clock buffer
    waiting = [ids.get("clk", "clk")]
    leaves = []
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen or net not in nets:
            continue
        seen.add(net)
        driver = nets[net]["driver"]
        if driver and driver[2].startswith("sky130_fd_sc_hd__clkbuf") and \
                any(pin == "CLK" and FLOP.match(master) for _, pin, master in nets[net]["loads"]):
            leaves.append(net)
        for instance, _, master in nets[net]["loads"]:
            if FOLLOWED.match(master):
                waiting += driven.get(instance, [])
    if not leaves:
        sys.exit(f"clock_leaf_slowed: {path} has no leaf net of clk")
    net = min(leaves, key=lambda index: names.get(index, index))
    data = nets[net]

    # Put a resistor between the driver and the rest of the net
    # The sinks see the 50% point of the RC step, which comes ln 2 times RC after the driver's.
    sinks = len(data["loads"])
    load = data["cap"] + SINK_CAP_PF * sinks
    resistance = EXTRA_DELAY_PS / (math.log(2) * load)
    driver_node = f"{data['driver'][0]}:{data['driver'][1]}"
    start = data["line"]
    res = next(number for number in range(start, len(lines)) if lines[number].startswith("*RES"))
    end = next(number for number in range(res, len(lines)) if lines[number].startswith("*END"))
    nodes = [int(node) for text in lines[start:end] for node in re.findall(rf"{re.escape(net)}:(\d+)\b", text)]
    inner = f"{net}:{max(nodes, default=0) + 1}"
    for number in range(res + 1, end):
        words = lines[number].split()
        lines[number] = " ".join(inner if word == driver_node else word for word in words) + "\n"
    lines.insert(end, f"{end - res} {driver_node} {inner} {resistance:.1f}\n")
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"clock_leaf_slowed: {path}, {len(leaves)} leaf nets of clk")
    driver = names.get(data["driver"][0], data["driver"][0])
    print(f"clock_leaf_slowed: net {names.get(net, net)} ({sinks} sinks, {data['cap'] * 1000:.1f} fF on the net), "
          f"{resistance / 1000:.1f} kOhm added between {driver} {data['driver'][1]} and node {inner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
