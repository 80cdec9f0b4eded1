#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import os
import re
import sys

CONDITIONS = ("ss_100C_1v60", "ff_n40C_1v95")
SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}


def cannot_read(message):
    print(f"check_views: FAIL: cannot check: {message}")
    sys.exit(2)


def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        cannot_read(f"no module {top} in {path}")
    ports = set()
    for direction, low, high, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", match.group(1), re.M):
        if low:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    if not ports:
        cannot_read(f"module {top} in {path} has no ports")
    return ports


def lef_pins(path, top):
    # Pin name -> (use, number of port shapes)
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        cannot_read(f"no MACRO {top} in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = len(re.findall(r"^\s*(?:RECT|POLYGON)\s", body, re.M))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views exist and that the LEF has every pin.")
    parser.add_argument("views_dir")
    parser.add_argument("--top", default=os.environ.get("DESIGN_TOP", "nr_demosaic"))
    arguments = parser.parse_args()
    top = arguments.top
    folder = arguments.views_dir
    failures = []

    # Check every file
    names = [f"{top}.lef", f"{top}.v", f"{top}.gds", f"{top}.sdc", f"{top}_slow.spef", f"{top}_fast.spef"]
    names += [f"{top}_{condition}.lib" for condition in CONDITIONS]
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{path} is empty")
        else:
            print(f"check_views: ok   {path} ({os.path.getsize(path):,} bytes)")
    if failures:
        for failure in failures:
            print(f"check_views: MISS {failure}")
        print(f"check_views: FAIL, {len(failures)} of {len(names)} views missing or empty")
        sys.exit(1)

    # Check the constraints behind the timing models
    sdc_dir = os.path.join(folder, "sdc")
    copies = sorted(name for name in os.listdir(sdc_dir) if name.endswith(".sdc")) if os.path.isdir(sdc_dir) else []
    if not copies:
        cannot_read(f"no constraint copies in {sdc_dir}")
    for name in copies:
        with open(os.path.join(sdc_dir, name)) as handle:
            if re.search(r"^\s*set_driving_cell\b", handle.read(), re.M):
                failures.append(f"{sdc_dir}/{name} still sets a driving cell")

    # Compare the abstract's pins with the netlist's ports
    ports = netlist_ports(os.path.join(folder, f"{top}.v"), top)
    pins = lef_pins(os.path.join(folder, f"{top}.lef"), top)
    signals = {name for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(ports - signals):
        failures.append(f"port {name} has no pin in the LEF")
    for name in sorted(signals - ports):
        failures.append(f"LEF pin {name} is no port of {top}")
    for name, use in SUPPLIES.items():
        if pins.get(name, ("", 0))[0] != use:
            failures.append(f"supply pin {name} (USE {use}) is missing from the LEF")
    for name, (use, shapes) in sorted(pins.items()):
        if shapes == 0:
            failures.append(f"LEF pin {name} has no shape")
    print(f"check_views: {len(ports)} ports in the netlist, {len(pins)} pins in the LEF "
          f"({len(pins) - len(signals)} supplies)")

    # Check the timing models name the block
    for condition in CONDITIONS:
        path = os.path.join(folder, f"{top}_{condition}.lib")
        with open(path) as handle:
            text = handle.read()
        if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text, re.M):
            failures.append(f"{path} has no cell {top}")
        count = len(re.findall(r"^\s*pin\s*\(", text, re.M))
        print(f"check_views: {path}: {count} pins")

    for failure in failures:
        print(f"check_views: MISS {failure}")
    if failures:
        print(f"check_views: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
