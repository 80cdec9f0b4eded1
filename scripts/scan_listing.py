#!/usr/bin/env python3
"""Scan chain listing for test generation."""

import argparse
import json
import os
import sys

from scan_chains import BUFFER, INVERTER, Netlist, TraceError, plain

CLOCKS = ("clk",) * 7 + ("hclk",)


def walk(netlist, index):
    """Flops of one chain from scan_in to scan_out, with the inversion ahead of each."""
    source = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    steps = []
    seen = set()
    while net != source:
        if net in seen:
            raise TraceError(f"chain {index} loops at net {plain(net)}")
        seen.add(net)
        if net not in netlist.driver:
            raise TraceError(f"chain {index} stops at net {plain(net)}, which no cell drives")
        instance, pin = netlist.driver[net]
        if instance == "assign":
            net = pin
            continue
        master = netlist.masters[instance]
        pins = netlist.pins[instance]
        if netlist.scan_flop(instance):
            if pin not in ("Q", "Q_N"):
                raise TraceError(f"chain {index} leaves {plain(instance)} by pin {pin}")
            steps.append(("invert", None) if pin == "Q_N" else ("pass", None))
            steps.append(("flop", instance))
            net = pins.get("SCD")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            steps.append(("invert", None))
            net = pins.get("A")
        else:
            raise TraceError(f"chain {index} runs into {plain(instance)} ({master})")
        if not net:
            raise TraceError(f"chain {index} has an open input at {plain(instance)}")

    # Count inversions from the scan input on
    flops = []
    inverted = False
    for kind, instance in reversed(steps):
        if kind == "invert":
            inverted = not inverted
        elif kind == "flop":
            flops.append((instance, inverted))
    return flops, inverted


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a stitched netlist as JSON.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Read the netlist
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, TraceError) as error:
        print(f"scan_listing: FAIL: cannot read the netlist: {error}")
        return 2
    scan_flops = {name for name in netlist.masters if netlist.scan_flop(name) and not netlist.spare(name)}
    spares = {name for name in netlist.masters if netlist.scan_flop(name) and netlist.spare(name)}
    print(f"scan_listing: {arguments.netlist}, {len(scan_flops)} scan flops and {len(spares)} spare flops")

    # Trace every chain
    chains = []
    failures = []
    placed = set()
    for index, expected in enumerate(CLOCKS):
        try:
            flops, output_inverted = walk(netlist, index)
        except TraceError as error:
            failures.append(str(error))
            continue
        roots = {netlist.clock_root(instance) for instance, _ in flops}
        if roots != {expected}:
            failures.append(f"chain {index} shifts on {', '.join(sorted(map(str, roots)))}, not {expected}")
        for instance, _ in flops:
            if instance in placed:
                failures.append(f"{plain(instance)} is on two chains")
            placed.add(instance)
        flops = [{"instance": plain(instance), "cell": netlist.masters[instance], "inverted": inverted}
                 for instance, inverted in flops]
        chains.append({
            "index": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
            "clock": expected, "edge": "rising", "length": len(flops),
            "output_inverted": output_inverted, "flops": flops,
        })
        print(f"scan_listing: chain {index}, {len(flops)} flops on {expected}, "
              f"first {flops[0]['instance'] if flops else '-'}")
    missing = scan_flops - placed
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, one is {plain(sorted(missing)[0])}")
    if failures:
        for failure in failures:
            print(f"scan_listing: FAIL {failure}")
        return 1

    # Write the listing
    listing = {
        "design": netlist.top,
        "netlist": os.path.basename(arguments.netlist),
        "order": "flops[0] is next to scan_in, the last flop drives scan_out",
        "inverted": "the flop holds the complement of the bit shifted in at scan_in",
        "shift": {"scan_en": 1, "test_mode": 1},
        "capture": {"scan_en": 0, "test_mode": 1},
        "chains": chains,
    }
    with open(arguments.output, "w") as handle:
        json.dump(listing, handle, indent=1)
        handle.write("\n")
    print(f"scan_listing: wrote {arguments.output}, {len(chains)} chains of "
          f"{min(chain['length'] for chain in chains)} to {max(chain['length'] for chain in chains)} flops, "
          f"{len(spares - placed)} spare flops left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
