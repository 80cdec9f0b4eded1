#!/usr/bin/env python3
"""Manufacturability rule report."""

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Def, Lef, ReadError, wire_shapes  # noqa: E402

TRUNK_LAYERS = {"met3", "met4"}
LANDING_LENGTH = 1.5
RESERVED_FIRST = 0.46
RESERVED_PITCH = 4.6
RESERVED_HALF_WIDTH = 0.15
SITE_WIDTH = 0.46
CLOCK_PORTS = ("clk", "hclk")


def fail(message):
    print(f"report_rules: FAIL: {message}")
    sys.exit(2)


def instance_pins(layout):
    pins = {}
    for name, net in layout.nets.items():
        for inst, pin in net["connections"]:
            pins.setdefault(inst, {})[pin] = name
    return pins


def clock_trunks(layout, lef):
    """Clock nets from the ports down to the last buffer level."""
    pins = instance_pins(layout)
    trunks = set()
    pending = [name for name, net in layout.nets.items()
               if any(inst == "PIN" and pin in CLOCK_PORTS for inst, pin in net["connections"])]
    if not pending:
        raise ReadError("no net on the clock ports")
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        loads = [(inst, pin) for inst, pin in layout.nets[name]["connections"] if inst != "PIN"]
        leaf = False
        for inst, pin in loads:
            master = layout.components[inst]["master"]
            directions = lef.pins.get(master)
            if directions is None:
                raise ReadError(f"no LEF for {master}")
            if directions.get(pin, ("", ""))[0] != "INPUT":
                continue
            if re.search(r"__(clk)?(buf|inv|dlygate|clkdlybuf|bufbuf)", master):
                for output, (direction, use) in directions.items():
                    if direction == "OUTPUT" and output in pins.get(inst, {}):
                        pending.append(pins[inst][output])
            elif re.search(r"dlclkp", master) and pin == "CLK":
                # A clock gate passes the clock on as a buffer does
                if "GCLK" in pins.get(inst, {}):
                    pending.append(pins[inst]["GCLK"])
            else:
                leaf = True
        if not leaf:
            trunks.add(name)
    return trunks


def rule_clock_layers(layout, lef):
    trunks = clock_trunks(layout, lef)
    violations = 0
    for name in sorted(trunks):
        for wire in layout.nets[name]["wires"]:
            if wire["layer"] in TRUNK_LAYERS:
                continue
            for layer, x0, y0, x1, y1 in wire_shapes(layout, lef, {**wire, "vias": []}, lef.layer_widths):
                # Compare on the database grid, so that a shape of exactly the landing length passes
                length = round(max(x1 - x0, y1 - y0) * layout.dbu) / layout.dbu
                if length > LANDING_LENGTH:
                    violations += 1
                    print(f"  clock trunk {name}: {layer} wire of {length:.2f} um")
    print(f"report_rules: rule 1, {len(trunks)} clock trunk nets")
    return violations


def rule_padding(layout, lef, padded):
    rows = {}
    for name, component in layout.components.items():
        master = component["master"]
        if lef.classes.get(master) != "CORE" or component["status"] == "UNPLACED":
            continue
        width = lef.sizes[master][0]
        rows.setdefault(round(component["y"], 3), []).append(
            (component["x"], component["x"] + width, name, master))
    for cells in rows.values():
        cells.sort()
    violations = 0
    checked = 0
    for y, cells in rows.items():
        starts = [cell[0] for cell in cells]
        for x0, x1, name, master in cells:
            if master not in padded:
                continue
            checked += 1
            for zone_x0, zone_x1 in ((x0 - SITE_WIDTH, x0), (x1, x1 + SITE_WIDTH)):
                first = max(0, bisect.bisect_left(starts, zone_x0 - 20.0))
                for other_x0, other_x1, other, other_master in cells[first:]:
                    if other_x0 >= zone_x1 - 1e-6:
                        break
                    if other == name or other_x1 <= zone_x0 + 1e-6:
                        continue
                    if "__fill_" not in other_master:
                        violations += 1
                        print(f"  padding of {name} ({master}) holds {other} ({other_master})")
    print(f"report_rules: rule 2, {checked} padded cells")
    return violations


def rule_reserved_tracks(layout, lef):
    macros = [(c["x"], c["y"], c["x"] + lef.sizes[c["master"]][0] if c["orient"] in ("N", "S", "FN", "FS")
               else c["x"] + lef.sizes[c["master"]][1],
               c["y"] + (lef.sizes[c["master"]][1] if c["orient"] in ("N", "S", "FN", "FS")
                         else lef.sizes[c["master"]][0]))
              for c in layout.components.values() if lef.classes.get(c["master"]) == "BLOCK"]
    die_x0 = layout.die[0]
    violations = 0
    shapes = 0
    for nets in (layout.special_nets, layout.nets):
        for name, net in nets.items():
            for wire in net["wires"]:
                for layer, x0, y0, x1, y1 in wire_shapes(layout, lef, wire, lef.layer_widths):
                    if layer != "met4":
                        continue
                    shapes += 1
                    if any(x0 >= m[0] and x1 <= m[2] and y0 >= m[1] and y1 <= m[3] for m in macros):
                        continue
                    first = (x0 - RESERVED_HALF_WIDTH - die_x0 - RESERVED_FIRST) / RESERVED_PITCH
                    track = RESERVED_FIRST + die_x0 + RESERVED_PITCH * max(0, int(first) + (first > int(first)))
                    if track < x1 + RESERVED_HALF_WIDTH:
                        violations += 1
                        print(f"  {name}: met4 shape {x0:.3f}..{x1:.3f} crosses the reserved track at {track:.2f}")
    print(f"report_rules: rule 3, {shapes} met4 shapes")
    return violations


def main():
    parser = argparse.ArgumentParser(description="Count violations of the three manufacturability rules.")
    parser.add_argument("def_file")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit"))
    parser.add_argument("--placed", action="store_true",
                        help="unrouted layout: rule 1 is not judged, rules 2 and 3 are")
    arguments = parser.parse_args()
    try:
        lef = Lef([os.path.join(arguments.kit, "lef", name) for name in (
            "sky130_fd_sc_hd.tlef", "sky130_fd_sc_hd_merged.lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef")])
        padded_path = os.path.join(arguments.kit, "rules", "padded_masters.txt")
        with open(padded_path) as handle:
            padded = set(handle.read().split())
        if not padded:
            raise ReadError(f"{padded_path} is empty")
        print(f"report_rules: reading {arguments.def_file}")
        layout = Def(arguments.def_file)
        routed = any(net["wires"] for net in layout.nets.values())
        counts = {}
        if arguments.placed:
            print("report_rules: rule 1 not judged on a placed layout")
        elif not routed:
            raise ReadError("no routed signal wires, so rule 1 cannot be judged (use --placed)")
        else:
            counts["1 clock trunks on met3 and met4"] = rule_clock_layers(layout, lef)
        counts["2 padding of pin-dense cells"] = rule_padding(layout, lef, padded)
        counts["3 reserved met4 tracks"] = rule_reserved_tracks(layout, lef)
    except (ReadError, OSError, KeyError, IndexError, ValueError) as error:
        fail(error)
    for rule, count in counts.items():
        print(f"RULE {rule}: {count} violations")
    total = sum(counts.values())
    print(f"report_rules: {'PASS' if total == 0 else 'FAIL'}, {total} violations")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
