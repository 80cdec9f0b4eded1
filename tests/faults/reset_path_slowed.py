#!/usr/bin/env python3
"""Slow fabric reset path."""
# Deliberate fault for the reset spacing report (a rising rst_n kept 4 ns from a falling hresetn, slow corner).
# In a copy of the slow-corner SPEF, the hresetn net that reaches the clear pin of the fabric_ready flop gets a
# resistor in series with its driver, sized so that its wire delay grows by about 1.2 ns. The slow edge that it
# leaves at the clear pin adds as much again, so the flag falls about 3 ns later.

import math
import os
import re
import sys

EXTRA_DELAY_PS = 1200.0
# Reset pin of a sky130 flop at the slow corner, near enough to size the resistor
SINK_CAP_PF = 0.002
FLAG = re.compile(r"^u_ahb\.fabric_ready\$")


def refuse_shared_build(path):
    # Refuse a file reached through a link, since that is the build itself and not a copy
    if os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"reset_path_slowed: {path} is reached through a link, so it is not damaged")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/eco_slow.spef"
    refuse_shared_build(path)
    with open(path) as handle:
        lines = handle.readlines()

    # Read the names and each net's connections
    names = {}
    nets = {}
    net = None
    for number, text in enumerate(lines):
        if text.startswith("*D_NET"):
            net = text.split()[1]
            nets[net] = {"line": number, "cap": float(text.split()[2]), "driver": None, "loads": []}
        elif text.startswith("*I ") and net:
            words = text.split()
            instance, pin = words[1].rsplit(":", 1)
            if words[2] == "O":
                nets[net]["driver"] = (instance, pin)
            else:
                nets[net]["loads"].append((instance, pin))
        elif text.startswith("*END"):
            net = None
        elif not nets and re.match(r"\*\d+ \S+$", text):
            index, name = text.split()
            names[index] = name.replace("\\", "")

    # Find the net into the flag's clear pin
    # The flag's tie cell shares its name's start, so the flop is told by its clear pin.
    found = [(index, instance) for index, data in nets.items() if data["driver"]
             for instance, pin in data["loads"] if pin == "RESET_B" and FLAG.match(names.get(instance, ""))]
    if len(found) != 1:
        sys.exit(f"reset_path_slowed: {path} has {len(found)} driven nets into a fabric_ready clear pin, 1 expected")
    net, flag = found[0]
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
    driver = names.get(data["driver"][0], data["driver"][0])
    print(f"reset_path_slowed: {path}, net {names.get(net, net)} into {names[flag]} RESET_B "
          f"({sinks} sinks, {data['cap'] * 1000:.1f} fF on the net)")
    print(f"reset_path_slowed: {resistance / 1000:.1f} kOhm added between {driver} {data['driver'][1]} "
          f"and node {inner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
