#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "rules"))
from layout_reader import Def, Lef, ReadError  # noqa: E402

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = (1.4, 1.65)
CORRIDOR = (9.0, 15.0)
STRIP = (19.0, 21.0)
CHAIN_COUNT = 8
CHAIN_EXCESS = 10.0
DIE = (2507.46, 1653.76)
TOP_PERIOD = 6.9
TOP_PHASE = 0.8
SPARE = re.compile(r"^spare_g\d+_")

# Rows, pin edges and orientations of the plan, west to east
PLAN = {
    "north": [("L1", "east"), ("L2", "west"), ("L3", "east"), ("D1", "west"), ("D2", "east")],
    "south": [("L4", "west"), ("L5", "east"), ("L6", "west"), ("D3", "east"), ("D4", "west")],
}
ORIENTATION = {("north", "east"): "W", ("north", "west"): "FW",
               ("south", "east"): "FE", ("south", "west"): "E"}
INSTANCES = {"L%d" % k: r"u_raw_lines[./]u_line%d[./]u_sram" % k for k in range(1, 7)}
INSTANCES.update({"D%d" % k: r"u_dm_lines[./]u_line%d[./]u_sram" % k for k in range(1, 5)})

failures = []


def pending_rows(path):
    # Read the project's own open items
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def pending_key(name):
    return "floorplan_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def report(name, value, ok, detail=""):
    print(f"check_floorplan: {'ok  ' if ok else 'MISS'} {name}: {value}{(' (' + detail + ')') if detail else ''}")
    if not ok:
        failures.append(name)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def synthesized_area(netlist, lef):
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read the netlist: {error}")
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", text, re.M):
        if master not in lef.sizes:
            raise ReadError(f"no LEF size for {master}")
        width, height = lef.sizes[master]
        area += width * height
        count += 1
    if count == 0:
        raise ReadError(f"no standard cells in {netlist}")
    return area, count


def macro_box(component, lef):
    width, height = lef.sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def kit_lef(kit):
    return Lef([os.path.join(kit, "lef", name) for name in (
        "sky130_fd_sc_hd.tlef", "sky130_fd_sc_hd_merged.lef", f"{SRAM}.lef")])


def placeable_area(layout, lef):
    """Core box and the area left for cells once the macros and placement blockages are taken out."""
    macros = [macro_box(c, lef) for c in layout.components.values() if c["master"] == SRAM]
    boxes = macros + layout.placement_blockages + [
        (r["x"], r["y"], r["x"] + r["sites"] * r["step"], r["y"] + 2.72) for r in layout.rows]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
    macro_area = union_area(macros)
    blocked = union_area(macros + layout.placement_blockages) - macro_area
    return core, (core[2] - core[0]) * (core[3] - core[1]) - macro_area - blocked


def spare_area(layout, lef):
    spares = [c["master"] for name, c in layout.components.items() if SPARE.match(name)]
    return len(spares), sum(lef.sizes[master][0] * lef.sizes[master][1] for master in spares)


def pin_nets(layout):
    pins = {}
    for net_name, net in layout.nets.items():
        for inst, pin in net["connections"]:
            pins.setdefault(inst, {})[pin] = net_name
    return pins


def clock_root(layout, lef, pins, inst):
    """Port that a register's clock comes from, through buffers, inverters and gates."""
    net = pins.get(inst, {}).get("CLK")
    for _ in range(30):
        if net is None:
            return None
        connections = layout.nets[net]["connections"]
        for owner, pin in connections:
            if owner == "PIN":
                return pin
        driver = None
        for owner, pin in connections:
            direction = lef.pins[layout.components[owner]["master"]].get(pin, ("", ""))[0]
            if direction == "OUTPUT":
                driver = owner
        if driver is None:
            return None
        net = pins[driver].get("CLK", pins[driver].get("A"))
    return None


def check_macros(layout, lef, core):
    macros = {}
    for label, pattern in INSTANCES.items():
        found = [name for name, c in layout.components.items()
                 if c["master"] == SRAM and re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise ReadError(f"expected one macro for {label}, found {len(found)}")
        macros[label] = layout.components[found[0]]
    boxes = {label: macro_box(c, lef) for label, c in macros.items()}
    for row, entries in PLAN.items():
        for label, side in entries:
            wanted = ORIENTATION[(row, side)]
            got = macros[label]["orient"]
            report(f"{label} orientation", got, got == wanted and macros[label]["status"] == "FIXED",
                   f"upright, data pins {side}, port 0 toward the band, fixed")
        xs = [boxes[label][0] for label, _ in entries]
        report(f"{row} row order", " ".join(label for label, _ in entries), xs == sorted(xs))
    north_low = min(boxes[label][1] for label, _ in PLAN["north"])
    south_high = max(boxes[label][3] for label, _ in PLAN["south"])
    report("band height", f"{north_low - south_high:.2f} um", north_low > south_high)
    for label, box in sorted(boxes.items()):
        phase = (box[3] - TOP_PHASE) % TOP_PERIOD
        on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in box)
        report(f"{label} top edge", f"{box[3]:.2f} um", min(phase, TOP_PERIOD - phase) < 0.05 and on_grid,
               "0.8 um above a multiple of 6.9 um, on the manufacturing grid")

    # Corridors and strips
    for row, entries in PLAN.items():
        for (west, west_side), (east, east_side) in zip(entries, entries[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if west_side == "west" and east_side == "east":
                report(f"corridor {west}-{east}", f"{gap:.2f} um", CORRIDOR[0] <= gap <= CORRIDOR[1])
        first, first_side = entries[0]
        last, last_side = entries[-1]
        if first_side == "east":
            gap = boxes[first][0] - core[0]
            report(f"corridor {first}-west edge", f"{gap:.2f} um", CORRIDOR[0] <= gap <= CORRIDOR[1])
        if last_side == "west":
            gap = core[2] - boxes[last][2]
            report(f"corridor {last}-east edge", f"{gap:.2f} um", CORRIDOR[0] <= gap <= CORRIDOR[1])
        for label, _ in entries:
            gap = (core[3] - boxes[label][3]) if row == "north" else (boxes[label][1] - core[1])
            report(f"corridor {label}-far edge", f"{gap:.2f} um", CORRIDOR[0] <= gap <= CORRIDOR[1])
    for row, entries in PLAN.items():
        for label, side in entries:
            box = boxes[label]
            widths = [r["sites"] * r["step"] for r in layout.rows
                      if box[1] - 0.01 <= r["y"] <= box[3]
                      and (abs(r["x"] - box[2]) < 1.0 if side == "east"
                           else abs(r["x"] + r["sites"] * r["step"] - box[0]) < 1.0)]
            width = max(widths) if widths else 0.0
            report(f"{label} register strip", f"{width:.2f} um, {len(widths)} rows",
                   STRIP[0] <= width <= STRIP[1] and len(widths) > 200)
    return boxes


def check_pins(layout, boxes):
    die = layout.die
    groups = {
        "pixel input": (r"pix_in_", "west"),
        "RGB output": (r"rgb_out_", "east"),
        "AHB": (r"(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hresp|hrdata)\b", "south"),
        "test": (r"(scan_en|test_mode|scan_in|scan_out)\b", "south"),
        "core clock and reset": (r"(clk|rst_n)$", "south"),
    }

    def edge(pin):
        if abs(pin["x"] - die[0]) < 1.0:
            return "west"
        if abs(pin["x"] - die[2]) < 1.0:
            return "east"
        if abs(pin["y"] - die[1]) < 1.0:
            return "south"
        if abs(pin["y"] - die[3]) < 1.0:
            return "north"
        return "inside"

    signal_pins = {name: pin for name, pin in layout.pins.items() if not pin["special"]}
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            raise ReadError(f"pin {name} is not placed")
    spans = {}
    for group, (pattern, side) in groups.items():
        names = [name for name in signal_pins if re.match(pattern, name)]
        sides = {edge(signal_pins[name]) for name in names}
        report(f"{group} pins", f"{len(names)} on {', '.join(sorted(sides))}", bool(names) and sides == {side})
        spans[group] = [signal_pins[name]["x"] for name in names]
    report("test west of AHB", f"{max(spans['test']):.1f} < {min(spans['AHB']):.1f} um",
           max(spans["test"]) < min(spans["AHB"]))
    south_west = min(box[0] for label, box in boxes.items() if label in ("L4",))
    report("clock and reset at the southwest corner", f"x up to {max(spans['core clock and reset']):.1f} um",
           max(spans["core clock and reset"]) < south_west)
    layers = {pin["layer"] for pin in signal_pins.values()}
    report("signal pin layers", " ".join(sorted(layers)), layers <= {"met1", "met2", "met3", "met4"})
    supply = {pin["layer"] for pin in layout.pins.values() if pin["special"]}
    report("supply pin layers", " ".join(sorted(supply)) or "none", supply == {"met5"})


def check_layers(kit):
    path = os.path.join(kit, "rules", "clock_layers.tcl")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    signal = re.search(r"-signal\s+(\S+)", text)
    clock = re.search(r"-clock\s+(\S+)", text)
    if not signal or not clock:
        raise ReadError(f"no routing layers in {path}")
    report("signal routing layers", signal.group(1), signal.group(1) == "met1-met4")
    report("clock trunk layers", clock.group(1), clock.group(1) == "met3-met4")


def check_scan(layout, lef):
    pins = pin_nets(layout)

    def is_buffer(inst):
        return re.search(r"__(buf|clkbuf|dlygate)", layout.components[inst]["master"]) is not None

    def next_stage(net_name, port):
        """Next flop on the chain, or 'end' when the net reaches the port."""
        pending = [net_name]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            for owner, pin in layout.nets[name]["connections"]:
                if owner == "PIN" and pin == port:
                    return "end"
                if owner != "PIN" and pin == "SCD":
                    return owner
                if owner != "PIN" and pin == "A" and is_buffer(owner) and "X" in pins[owner]:
                    pending.append(pins[owner]["X"])
        return None

    lengths = []
    domains = []
    chained = set()
    for index in range(CHAIN_COUNT):
        start = [net for net, data in layout.nets.items()
                 if ("PIN", f"scan_in[{index}]") in data["connections"]]
        if len(start) != 1:
            raise ReadError(f"scan_in[{index}] has no net")
        net = start[0]
        chain = []
        while True:
            stage = next_stage(net, f"scan_out[{index}]")
            if stage is None:
                raise ReadError(f"chain {index} breaks after {len(chain)} flops")
            if stage == "end":
                break
            if stage in chain or len(chain) > 100000:
                raise ReadError(f"chain {index} loops")
            chain.append(stage)
            net = pins[stage].get("Q", pins[stage].get("Q_N"))
        roots = {clock_root(layout, lef, pins, inst) for inst in chain}
        last = chain[-1] if chain else ""
        synchronizer = re.search(r"(^|[./])stage1(\$|$)", last) is not None
        report(f"chain {index}", f"{len(chain)} flops on {' '.join(sorted(str(r) for r in roots))}",
               len(roots) == 1 and not synchronizer and len(chain) > 0,
               f"ends on {last}")
        lengths.append(len(chain))
        chained.update(chain)
        domains.append(next(iter(roots)) if len(roots) == 1 else None)
    # Test time follows the longest chain, so it is held to the mean length
    # (all scan flops over the chain count). A shorter chain costs no time.
    mean = sum(lengths) / len(lengths)
    excess = 100.0 * (max(lengths) - mean) / mean
    report("chain balance", f"longest {max(lengths)} flops, {excess:.1f}% above the mean of {mean:.1f} "
           f"(shortest {min(lengths)})", excess <= CHAIN_EXCESS)
    report("chain clocks", f"{domains.count('clk')} on clk, {domains.count('hclk')} on hclk",
           domains.count("clk") == 7 and domains.count("hclk") == 1)

    # Leave out the spare flops, except one that a fix has put on a chain
    spares = {name for name, c in layout.components.items()
              if SPARE.match(name) and "CLK" in lef.pins.get(c["master"], {})} - chained
    flops = [(name, c["master"]) for name, c in layout.components.items() if name not in spares]
    scan_flops = [name for name, master in flops if "SCD" in lef.pins.get(master, {})]
    plain = [name for name, master in flops if re.search(r"__e?df\w+_\d+$", master)]
    report("scan flops on chains", f"{sum(lengths)} of {len(scan_flops)}, {len(plain)} plain flops",
           sum(lengths) == len(scan_flops) and not plain, f"{len(spares)} spare flops left out")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    build = os.environ.get("FLOW_BUILD", "build/flow")
    parser.add_argument("def_file", nargs="?", default=os.path.join(build, "place.def"))
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", "build/synth/nr_demosaic.v"))
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit"))
    arguments = parser.parse_args()
    try:
        lef = kit_lef(arguments.kit)
        print(f"check_floorplan: reading {arguments.def_file}")
        layout = Def(arguments.def_file)
        core, placeable = placeable_area(layout, lef)
        width, height = core[2] - core[0], core[3] - core[1]
        report("core", f"{width:.2f} x {height:.2f} um, aspect {width / height:.3f}",
               ASPECT[0] <= width / height <= ASPECT[1])
        die = (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1])
        report("die", f"{die[0]:.2f} x {die[1]:.2f} um", all(abs(a - b) < 0.005 for a, b in zip(die, DIE)),
               f"fixed at {DIE[0]:.2f} x {DIE[1]:.2f} um")
        row_area = sum(r["sites"] * r["step"] * 2.72 for r in layout.rows)
        report("placeable area", f"{placeable:.0f} um2, rows {row_area:.0f} um2",
               abs(row_area - placeable) < 0.03 * placeable, "rows only where cells may go")

        # Judge the synthesized cells alone, and give the figure with the spares beside it
        area, count = synthesized_area(arguments.netlist, lef)
        spares, spare_cell_area = spare_area(layout, lef)
        utilization = 100.0 * area / placeable
        with_spares = 100.0 * (area + spare_cell_area) / placeable
        report("utilization", f"{utilization:.1f}% without the spares ({count} cells, {area:.0f} um2), "
               f"{with_spares:.1f}% with them ({spares} cells, {spare_cell_area:.0f} um2)",
               abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"judged without the spares, {TARGET_UTILIZATION:g}% +/- {UTILIZATION_TOLERANCE:g} points")
        report("placement blockages", f"{len(layout.placement_blockages)}", len(layout.placement_blockages) >= 14)
        boxes = check_macros(layout, lef, core)
        check_pins(layout, boxes)
        check_layers(arguments.kit)
        check_scan(layout, lef)
    except (ReadError, OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"check_floorplan: FAIL: cannot check: {error}")
        sys.exit(2)
    # Let a miss stand only where signoff/pending lists it with its reason
    listed = pending_rows(os.path.join(ROOT, "signoff", "pending"))
    open_items = [name for name in failures if pending_key(name) in listed]
    unlisted = [name for name in failures if pending_key(name) not in listed]
    for name in open_items:
        print(f"check_floorplan: open {name}, listed as {pending_key(name)}: {listed[pending_key(name)]}")
    if unlisted:
        print(f"check_floorplan: FAIL, {len(unlisted)} misses not in signoff/pending: "
              f"{', '.join(pending_key(name) for name in unlisted)}")
        sys.exit(1)
    if open_items:
        print(f"check_floorplan: OPEN, {len(open_items)} listed misses, no other miss")
        return
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
