#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import json
import os
import re
import sys

CORNERS = {"ss_100C_1v60": (1.60, 100.0), "ff_n40C_1v95": (1.95, -40.0)}
MODES = {"func": 12.82, "shift": 50.0}
CLOCKS = ("clk", "hclk")
SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_COUNT = 10
CHAIN_CLOCKS = ("clk",) * 7 + ("hclk",)
SPARE = re.compile(r"^spare_g\d+_")

# Ports without a full set of arcs in the timing models
NO_ARCS = {
    "test_mode": "held at 0 by the functional constraints and static in test",
    "htrans[0]": "not read, since the slave takes NONSEQ and SEQ alike",
}
NO_HOLD = {
    "rst_n": "released through the core reset synchronizer, so its removal is not checked",
}

# Edges and layers of the pin plan, checked in this order
AHB = re.compile(r"^(hclk|hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|"
                 r"hreadyout|hresp|hrdata\[\d+\])$")
TEST = re.compile(r"^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
PIN_PLAN = (
    ("pixel input", re.compile(r"^pix_in_"), "west", "met3"),
    ("RGB output", re.compile(r"^rgb_out_"), "east", "met3"),
    ("AHB", AHB, "south", "met2"),
    ("test", TEST, "south", "met2"),
    ("clock and reset", re.compile(r"^(clk|rst_n)$"), "south", "met2"),
)


class ViewError(Exception):
    pass


def text_of(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")


# Netlist

def netlist_ports(path, top):
    text = text_of(path)
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ViewError(f"no module {top} in {path}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", match.group(1), re.M):
        if high:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ViewError(f"module {top} in {path} has no ports")
    scan_flops = set(re.findall(r"^\s*sky130_fd_sc_hd__s\w+\s+(\\\S+|\S+)\s*\([^;]*?\.SCD\s*\(", match.group(1),
                                re.M | re.S))
    return ports, {name.lstrip("\\") for name in scan_flops}


# Abstract

def read_lef(path, top):
    text = text_of(path)
    match = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        raise ViewError(f"no MACRO {top} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"MACRO {top} in {path} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "shapes": layer_rects(pin_body)}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blockages = layer_rects(obs.group(1)) if obs else []
    return (float(size.group(1)), float(size.group(2))), pins, blockages, bool(re.search(r"^\s*CLASS\s+BLOCK", body, re.M))


def layer_rects(body):
    rects = []
    layer = None
    for line in body.split("\n"):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if match:
            rects.append((layer, *map(float, match.groups())))
        elif re.match(r"\s*(POLYGON|PATH)\b", line):
            raise ViewError(f"a {line.split()[0]} on {layer} is not read")
    return rects


def on_edge(rect, edge, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    return {"west": abs(x0) < 1e-6, "east": abs(x1 - width) < 1e-6,
            "south": abs(y0) < 1e-6, "north": abs(y1 - height) < 1e-6}[edge]


def check_lef(path, top, ports, failures):
    size, pins, blockages, is_block = read_lef(path, top)
    if not is_block:
        failures.append(f"{path}: MACRO {top} is not CLASS BLOCK")

    # Compare the pins with the ports
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        failures.append(f"port {name} has no pin in the LEF")
    for name in sorted(set(signals) - set(ports)):
        failures.append(f"LEF pin {name} is no port of {top}")
    for name in sorted(set(signals) & set(ports)):
        if signals[name]["direction"].lower() != ports[name]:
            failures.append(f"LEF pin {name} is {signals[name]['direction']}, the port is {ports[name]}")
        if not signals[name]["shapes"]:
            failures.append(f"LEF pin {name} has no shape")

    # Check the edges and layers of the pin plan
    placed = {}
    for group, pattern, edge, layer in PIN_PLAN:
        members = [name for name in signals if pattern.search(name) and name not in placed]
        if not members:
            failures.append(f"no {group} pins in the LEF")
        for name in members:
            placed[name] = group
            shapes = signals[name]["shapes"]
            if any(shape[0] != layer for shape in shapes) or not any(on_edge(shape, edge, size) for shape in shapes):
                failures.append(f"LEF pin {name} ({group}) is not on the {edge} edge in {layer}")
        print(f"check_views: {len(members)} {group} pins on the {edge} edge in {layer}")
    for name in sorted(set(signals) - set(placed)):
        failures.append(f"LEF pin {name} belongs to no group of the pin plan")
    south_x = {group: [min(shape[1] for shape in signals[name]["shapes"])
                       for name in signals if placed.get(name) == group and signals[name]["shapes"]]
               for group in ("AHB", "test", "clock and reset")}
    if all(south_x.values()):
        if max(south_x["test"]) >= min(south_x["AHB"]):
            failures.append("the test pins are not all west of the AHB pins")
        if max(south_x["clock and reset"]) >= min(south_x["test"]):
            failures.append("clk and rst_n are not west of the test pins")
        if max(south_x["clock and reset"]) > size[0] / 10:
            failures.append("clk and rst_n are not in the southwest corner (west tenth of the south edge)")

    # Check the supply pins on the met5 straps
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"supply pin {name} (USE {use}) is missing from the LEF")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        straps = [shape for shape in pin["shapes"] if on_edge(shape, "west", size) and on_edge(shape, "east", size)]
        if layers != {"met5"} or not straps:
            failures.append(f"supply pin {name} is not on met5 straps across the block ({sorted(layers)})")
        print(f"check_views: supply pin {name}, {len(straps)} met5 straps across the block")

    # Check the blockages
    for layer in ("met1", "met2", "met3"):
        if not any(rect[0] == layer and rect[1] <= 0 and rect[2] <= 0 and rect[3] >= size[0] and rect[4] >= size[1]
                   for rect in blockages):
            failures.append(f"the LEF does not block {layer} over the whole block")
    if not any(rect[0] == "met4" for rect in blockages):
        failures.append("the LEF does not block met4")
    if any(rect[0] == "met5" for rect in blockages) or any(shape[0] == "met5" for pin in signals.values()
                                                           for shape in pin["shapes"]):
        failures.append("met5 holds more than the supply straps")
    print(f"check_views: abstract {size[0]:g} x {size[1]:g} um, {len(signals)} signal pins, "
          f"{len(pins) - len(signals)} supply pins, {len(blockages)} blockages")


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", "", text_of(path), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                end = tokens.index(";", position)
                node["attrs"][name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    node["attrs"].setdefault(name, values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ViewError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        if kind != "file":
            raise ViewError(f"{path}: group {kind} is not closed")
        return node

    try:
        root = group("file", [])
    except ValueError:
        raise ViewError(f"{path}: statement without an end")
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def table_values(timing):
    values = []
    for table in timing["groups"]:
        for text in table["attrs"].get("values", []):
            values += [float(value) for value in text.split(",")]
    return values


def check_liberty(path, condition, top, ports, failures):
    library = liberty_groups(path)
    voltage, temperature = CORNERS[condition]
    if abs(float(library["attrs"].get("nom_voltage", "nan")) - voltage) > 1e-6 or \
            abs(float(library["attrs"].get("nom_temperature", "nan")) - temperature) > 1e-6:
        failures.append(f"{path} is not at {condition} (nom_voltage {library['attrs'].get('nom_voltage')}, "
                        f"nom_temperature {library['attrs'].get('nom_temperature')})")
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if [cell["args"] for cell in cells] != [[top]]:
        failures.append(f"{path} has cells {[cell['args'] for cell in cells]}, not {top} alone")
        return
    pins = {}
    for node in cells[0]["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            for member in node["groups"]:
                if member["kind"] == "pin":
                    member["attrs"].setdefault("direction", node["attrs"].get("direction"))
                    pins[member["args"][0]] = member
    for name in sorted(set(ports) - set(pins)):
        failures.append(f"{path}: port {name} has no pin")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"{path}: pin {name} is no port of {top}")

    # Check the arcs and limits of every pin
    counts = {"setup": 0, "hold": 0, "output": 0, "insertion": 0}
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        attrs = pin["attrs"]
        if attrs.get("direction") != ports[name]:
            failures.append(f"{path}: pin {name} is {attrs.get('direction')}, the port is {ports[name]}")
        if "capacitance" not in attrs or "max_transition" not in attrs:
            failures.append(f"{path}: pin {name} has no capacitance or slew limit")
        timings = [node for node in pin["groups"] if node["kind"] == "timing"]
        for timing in timings:
            if not table_values(timing):
                failures.append(f"{path}: pin {name} has a {timing['attrs'].get('timing_type')} arc without values")
        kinds = {timing["attrs"].get("timing_type", "combinational") for timing in timings}
        related = {timing["attrs"].get("related_pin") for timing in timings} - {None}
        if name in CLOCKS:
            if attrs.get("clock") != "true" or not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                failures.append(f"{path}: clock pin {name} has no insertion delay")
            counts["insertion"] += 1
        elif ports[name] == "output":
            if "max_capacitance" not in attrs:
                failures.append(f"{path}: output {name} has no capacitance limit")
            if not kinds & {"rising_edge", "falling_edge"} or not related <= set(CLOCKS):
                failures.append(f"{path}: output {name} has no clock-to-output arc")
            counts["output"] += 1
        elif name in NO_ARCS:
            if timings:
                failures.append(f"{path}: {name} has arcs, though listed as having none ({NO_ARCS[name]})")
        else:
            setup = kinds & {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
            hold = kinds & {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
            if not setup or not related or not related <= set(CLOCKS):
                failures.append(f"{path}: input {name} has no setup arc to a clock")
            if name in NO_HOLD:
                if hold:
                    failures.append(f"{path}: {name} has a hold arc, though listed as having none")
            elif not hold:
                failures.append(f"{path}: input {name} has no hold arc")
            counts["setup"] += bool(setup)
            counts["hold"] += bool(hold)
    print(f"check_views: {os.path.basename(path)}: {len(pins)} pins, setup on {counts['setup']} and hold on "
          f"{counts['hold']} inputs, clock to output on {counts['output']} outputs, insertion on "
          f"{counts['insertion']} clocks")


# Constraints, scan chains, layout and parasitics

def check_sdc(folder, top, failures):
    for mode, period in MODES.items():
        text = text_of(os.path.join(folder, f"{top}_{mode}.sdc"))
        for clock in CLOCKS:
            if not re.search(rf"^create_clock -name {clock} -period ([\d.]+)", text, re.M):
                failures.append(f"{top}_{mode}.sdc creates no clock {clock}")
        found = re.search(r"^create_clock -name clk -period ([\d.]+)", text, re.M)
        if found and abs(float(found.group(1)) - period) > 1e-6:
            failures.append(f"{top}_{mode}.sdc has clk at {found.group(1)} ns, not {period} ns")
        if not re.search(r"^set_driving_cell .*\{clk\}", text, re.M):
            failures.append(f"{top}_{mode}.sdc gives clk no driving cell, so it is not the signed-off constraint")
    text = text_of(os.path.join(folder, f"{top}_model.sdc"))
    for clock in CLOCKS:
        if re.search(rf"^set_driving_cell .*\{{{clock}\}}", text, re.M):
            failures.append(f"{top}_model.sdc still drives the clock port {clock}")
    print(f"check_views: constraints of {', '.join(MODES)} and of the models")


def check_scan(path, ports, scan_flops, failures):
    try:
        listing = json.loads(text_of(path))
        chains = listing["chains"]
    except (ValueError, KeyError, TypeError) as error:
        raise ViewError(f"cannot read {path}: {error}")
    if [chain.get("index") for chain in chains] != list(range(len(CHAIN_CLOCKS))):
        failures.append(f"{path} lists chains {[chain.get('index') for chain in chains]}")
        return
    listed = []
    for chain, clock in zip(chains, CHAIN_CLOCKS):
        index = chain["index"]
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            failures.append(f"chain {index} runs from {chain.get('scan_in')} to {chain.get('scan_out')}")
        if chain.get("scan_in") not in ports or chain.get("scan_out") not in ports:
            failures.append(f"chain {index} names ports that the netlist lacks")
        if chain.get("clock") != clock:
            failures.append(f"chain {index} shifts on {chain.get('clock')}, not {clock}")
        if chain.get("length") != len(chain.get("flops", [])) or not chain.get("flops"):
            failures.append(f"chain {index} has length {chain.get('length')} and {len(chain.get('flops', []))} flops")
        listed += [flop.get("instance") for flop in chain.get("flops", [])]
    if len(set(listed)) != len(listed):
        failures.append(f"{path} lists {len(listed) - len(set(listed))} flops twice")

    # Leave out the spare flops, except one that a fix has put on a chain
    spares = {name for name in scan_flops if SPARE.match(name)} - set(listed)
    scan_flops = scan_flops - spares
    if set(listed) != scan_flops:
        failures.append(f"{path} lists {len(set(listed) - scan_flops)} flops that are no scan flops of the "
                        f"netlist and misses {len(scan_flops - set(listed))}")
    lengths = [chain.get("length") for chain in chains]
    print(f"check_views: {len(chains)} scan chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(listed)} of {len(scan_flops)} scan flops, {len(spares)} spare flops left out")


def check_gds(path, top, failures):
    try:
        import klayout.db as db
    except ImportError as error:
        raise ViewError(f"cannot read GDS without KLayout's Python module: {error}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        failures.append(f"{path} has top cells {tops}, not {top}")
        return
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        failures.append(f"{path} has {len(empty)} empty cells, such as {empty[0]}, so a layout was not merged")
    sram = layout.cell(SRAM)
    placed = sum(1 for instance in layout.cell(top).each_inst() if instance.cell.name == SRAM) if sram else 0
    if sram is None or placed != SRAM_COUNT or sram.is_empty():
        failures.append(f"{path} places {placed} {SRAM}, not {SRAM_COUNT} with their layout")
        return
    layers = sum(1 for layer in layout.layer_indexes() if not sram.begin_shapes_rec(layer).at_end())
    print(f"check_views: GDS top {top}, {layout.cells()} cells, {placed} SRAMs with layout on {layers} layers")


def check_spef(path, top, failures):
    with open(path, errors="replace") as handle:
        head = handle.read(4096)
        handle.seek(max(0, os.path.getsize(path) - 65536))
        tail = handle.read()
    if not re.search(rf'^\*DESIGN\s+"?{re.escape(top)}"?', head, re.M) or "*D_NET" not in tail:
        failures.append(f"{path} is no SPEF of {top} with nets")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views exist and agree on the block's ports.")
    parser.add_argument("views_dir")
    parser.add_argument("--top", default=os.environ.get("DESIGN_TOP", "nr_demosaic"))
    arguments = parser.parse_args()
    top = arguments.top
    folder = arguments.views_dir
    failures = []

    # Check every file
    names = [f"{top}.lef", f"{top}.v", f"{top}.gds", f"{top}_scan_chains.json", f"{top}_rcmax.spef",
             f"{top}_rcmin.spef", f"{top}_model.sdc"]
    names += [f"{top}_{mode}.sdc" for mode in MODES] + [f"{top}_{condition}.lib" for condition in CORNERS]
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
        return 1

    # Check each view against the netlist's ports
    try:
        ports, scan_flops = netlist_ports(os.path.join(folder, f"{top}.v"), top)
        spares = sum(1 for name in scan_flops if SPARE.match(name))
        print(f"check_views: netlist {top}, {len(ports)} ports, {len(scan_flops) - spares} scan flops "
              f"and {spares} spare flops")
        check_lef(os.path.join(folder, f"{top}.lef"), top, ports, failures)
        for condition in CORNERS:
            check_liberty(os.path.join(folder, f"{top}_{condition}.lib"), condition, top, ports, failures)
        check_sdc(folder, top, failures)
        check_scan(os.path.join(folder, f"{top}_scan_chains.json"), ports, scan_flops, failures)
        for corner in ("rcmax", "rcmin"):
            check_spef(os.path.join(folder, f"{top}_{corner}.spef"), top, failures)
        check_gds(os.path.join(folder, f"{top}.gds"), top, failures)
    except ViewError as error:
        print(f"check_views: FAIL: cannot check: {error}")
        return 2

    for failure in failures[:40]:
        print(f"check_views: MISS {failure}")
    if failures:
        print(f"check_views: FAIL, {len(failures)} misses")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
