#!/usr/bin/env python3
"""Spare cell listing."""

import argparse
import csv
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "rules"))
from layout_reader import Def, ReadError  # noqa: E402
from check_floorplan import (kit_lef, macro_box, pin_nets, clock_root, placeable_area,  # noqa: E402
                             spare_area, synthesized_area)

GROUPS = 44
REACH = 150.0
SHOWN = 20
MIX = {
    "ff0": "sdfrtp_2", "ff1": "sdfrtp_2", "mux2": "mux2_2", "xor2": "xor2_2", "xnor2": "xnor2_2",
    "a21oi": "a21oi_2", "o21ai": "o21ai_2", "nand2": "nand2_2", "nor2": "nor2_2", "buf": "buf_2",
    "inv": "inv_2", "tie": "conb_1",
}
MIX = {kind: "sky130_fd_sc_hd__" + cell for kind, cell in MIX.items()}
COLUMNS = ["group", "instance", "cell", "x_um", "y_um", "region", "clock_domain", "tie_net"]
USE_COLUMNS = ["use", "nets"]
TABLE_COLUMNS = ["spare", "function", "inputs", "output", "x_um", "y_um"]
CLOCKS = ("clk", "hclk")
NEAR = 50.0
SPARE = re.compile(r"^(spare_g\d+)_(\w+)$")
NOT_LOGIC = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_\d+$")

findings = []


def miss(text):
    print(f"spare_listing: MISS {text}")
    findings.append(text)


class Grid:
    """Points in square buckets, for the nearest point to a place."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = {}
        for x, y, item in points:
            self.buckets.setdefault(self.key(x, y), []).append((x, y, item))
        keys = list(self.buckets) or [(0, 0)]
        self.bounds = (min(k[0] for k in keys), max(k[0] for k in keys),
                       min(k[1] for k in keys), max(k[1] for k in keys))

    def key(self, x, y):
        return (math.floor(x / self.size), math.floor(y / self.size))

    def nearest(self, x, y):
        """Distance and item of the nearest point, or (inf, None) when there is none."""
        column, row = self.key(x, y)
        last_ring = max(abs(column - self.bounds[0]), abs(column - self.bounds[1]),
                        abs(row - self.bounds[2]), abs(row - self.bounds[3]))
        best = (math.inf, None)
        for ring in range(last_ring + 1):
            # Stop once no bucket left can hold a nearer point
            if best[0] <= (ring - 1) * self.size:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for px, py, item in self.buckets.get((i, j), ()):
                        distance = math.hypot(px - x, py - y)
                        if distance < best[0]:
                            best = (distance, item)
        return best


def centre(component, lef):
    box = macro_box(component, lef)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def spares_of(layout):
    """Spare instances of the DEF by group, each as {kind: instance}."""
    groups = {}
    for name in layout.components:
        found = SPARE.match(name)
        if found:
            groups.setdefault(found.group(1), {})[found.group(2)] = name
    return dict(sorted(groups.items()))


def row_region(layout):
    rows = {}
    for row in layout.rows:
        rows.setdefault(round(row["y"] * 1000), []).append(row)

    def region(component):
        for row in rows.get(round(component["y"] * 1000), []):
            if row["x"] - 1e-6 <= component["x"] < row["x"] + row["sites"] * row["step"]:
                return re.sub(r"_\d+$", "", row["name"])
        return "off the rows"
    return region


def pin_list(layout, lef, pins, instance):
    """Signal pins of an instance with their nets, inputs first: A=net B=net Y=net."""
    master_pins = lef.pins.get(layout.components[instance]["master"], {})
    signal = [(direction != "INPUT", pin) for pin, (direction, use) in master_pins.items()
              if use not in ("POWER", "GROUND")]
    return " ".join(f"{pin}={pins[instance][pin]}" for _, pin in sorted(signal)
                    if pins.get(instance, {}).get(pin))


def expected_rows(layout, lef, pins, used=None):
    """Listing rows of the DEF as it stands, by instance, with the use columns when a table is given."""
    region = row_region(layout)

    # Index the registers of each clock by their centres
    # A group lists every clock with a register within NEAR of its centre,
    # or else the clock of the nearest register: the leaf nets that a fix
    # there would join.
    registers = {}
    for name, component in layout.components.items():
        pins_of_master = lef.pins.get(component["master"], {})
        if SPARE.match(name) or component["status"] == "UNPLACED":
            continue
        if pins_of_master.get("CLK", ("",))[0] == "INPUT" and ("Q" in pins_of_master or "Q_N" in pins_of_master):
            root = clock_root(layout, lef, pins, name)
            if root not in CLOCKS:
                raise ReadError(f"register {name} is clocked from '{root}'")
            registers.setdefault(root, []).append((*centre(component, lef), name))
    if not registers:
        raise ReadError("no registers in the DEF")
    grids = {clock: Grid(points, 50.0) for clock, points in registers.items()}

    rows = {}
    for group, members in spares_of(layout).items():
        tie = members.get("tie")
        tie_net = pins.get(tie, {}).get("LO", "") if tie else ""
        order = [kind for kind in MIX if kind in members] + sorted(set(members) - set(MIX))
        points = [centre(layout.components[members[kind]], lef) for kind in order]
        group_x = sum(point[0] for point in points) / len(points)
        group_y = sum(point[1] for point in points) / len(points)
        distances = {clock: grid.nearest(group_x, group_y)[0] for clock, grid in grids.items()}
        near = [clock for clock in CLOCKS if distances.get(clock, math.inf) <= NEAR]
        domain = "+".join(near) if near else min(distances, key=distances.get)
        for kind in order:
            instance = members[kind]
            component = layout.components[instance]
            x, y = centre(component, lef)
            rows[instance] = {
                "group": group, "instance": instance, "cell": component["master"],
                "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "region": region(component),
                "clock_domain": domain, "tie_net": tie_net,
            }
            if used is not None:
                rows[instance]["use"] = "used" if instance in used else "spare"
                rows[instance]["nets"] = pin_list(layout, lef, pins, instance) if instance in used else ""
    return rows


def read_layout(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    print(f"spare_listing: reading {path}")
    return Def(path)


def read_table(path):
    """Spares that the ECO's mapping table uses, each as {pin: net} in plain net names, and their cells."""
    if path is None:
        return None, None
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
        reader = csv.DictReader(lines)
        if reader.fieldnames != TABLE_COLUMNS:
            raise ReadError(f"{path} has the columns {reader.fieldnames}, not {TABLE_COLUMNS}")
        used = {}
        functions = {}
        others = []
        for row in reader:
            spare = row["spare"]
            if not spare or spare in used:
                raise ReadError(f"{path} names the spare '{spare}' {'twice' if spare else 'without a name'}")

            # Pass over a row for a cell of the design, such as a buffer whose input moves to the new logic
            if not SPARE.match(spare):
                others.append(spare)
                continue
            used[spare] = {}
            functions[spare] = row["function"]
            for word in f"{row['inputs'] or ''} {row['output'] or ''}".split():
                pin, _, net = word.partition("=")
                if not pin or not net or pin in used[spare]:
                    raise ReadError(f"{path}: {spare} has the pin entry '{word}', not one PIN=net per pin")
                used[spare][pin] = net
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise ReadError(f"cannot read {path}: {error}")
    print(f"spare_listing: reading {path}, {len(used)} used spares"
          f"{', and rows for ' + ' '.join(others) + ', which are no spare cells' if others else ''}")
    return used, functions


def write(arguments):
    try:
        lef = kit_lef(arguments.kit)
        used, _ = read_table(arguments.used)
        layout = read_layout(arguments.def_file)
        pins = pin_nets(layout)
        rows = expected_rows(layout, lef, pins, used)
    except (ReadError, OSError, KeyError, ValueError) as error:
        print(f"spare_listing: FAIL: cannot write: {error}")
        return 2
    if not rows:
        print(f"spare_listing: FAIL: no spare cells in {arguments.def_file}")
        return 1
    with open(arguments.listing, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS + (USE_COLUMNS if used is not None else []),
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows.values())
    groups = len({row["group"] for row in rows.values()})
    print(f"spare_listing: wrote {arguments.listing}, {groups} groups, {len(rows)} cells")
    if used is not None:
        print(f"spare_listing: {sum(row['use'] == 'used' for row in rows.values())} cells marked used")
    return 0


def read_listing(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != columns:
                raise ReadError(f"{path} has the columns {reader.fieldnames}, not {columns}")
            return list(reader)
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise ReadError(f"cannot read {path}: {error}")


def check_mix(layout, groups):
    wanted = [f"spare_g{index:02d}" for index in range(1, GROUPS + 1)]
    if list(groups) != wanted:
        absent = sorted(set(wanted) - set(groups))
        other = sorted(set(groups) - set(wanted))
        miss(f"the DEF holds {len(groups)} spare groups, not spare_g01 to spare_g{GROUPS:02d}"
             f"{', without ' + ' '.join(absent) if absent else ''}{', with ' + ' '.join(other) if other else ''}")
    complete = 0
    for group, members in groups.items():
        lacking = [kind for kind in MIX if kind not in members]
        extra = sorted(kind for kind in members if kind not in MIX)
        wrong = [(kind, layout.components[instance]["master"]) for kind, instance in members.items()
                 if kind in MIX and layout.components[instance]["master"] != MIX[kind]]
        if lacking:
            miss(f"{group} lacks {' '.join(lacking)}")
        if extra:
            miss(f"{group} has cells outside the mix: {' '.join(extra)}")
        for kind, master in wrong:
            miss(f"{members[kind]} is {master}, not {MIX[kind]}")
        complete += not (lacking or extra or wrong)
    print(f"spare_listing: {len(groups)} groups in the DEF, {complete} with exactly the full mix of "
          f"{len(MIX) - 1} cells and a tie cell")


def check_listing(path, listed, expected, columns):
    seen = set()
    for row in listed:
        instance = row["instance"]
        if instance in seen:
            miss(f"{path} lists {instance} twice")
            continue
        seen.add(instance)
        wanted = expected.get(instance)
        if wanted is None:
            miss(f"{path} lists {instance}, which is no spare of the DEF")
            continue
        for column in columns:
            if column in ("x_um", "y_um"):
                try:
                    same = abs(float(row[column]) - float(wanted[column])) < 0.0015
                except (TypeError, ValueError):
                    same = False
            else:
                same = row[column] == wanted[column]
            if not same:
                miss(f"{instance}: {column} is {row[column]} in the listing and {wanted[column]} in the DEF")
    for instance in expected:
        if instance not in seen:
            miss(f"{instance} is in the DEF but not in {path}")
    print(f"spare_listing: {path}, {len(listed)} rows against {len(expected)} spare cells of the DEF")


def check_domains(expected):
    groups = {}
    for row in expected.values():
        groups[row["group"]] = row["clock_domain"]
    counts = {}
    for group, domain in sorted(groups.items()):
        if not domain or any(clock not in CLOCKS for clock in domain.split("+")):
            miss(f"{group} has no clock domain: {domain}")
        counts[domain] = counts.get(domain, 0) + 1
    print(f"spare_listing: clocks with a register within {NEAR:g} um of each group, or else the nearest: " +
          ", ".join(f"{count} groups {domain}" for domain, count in sorted(counts.items())))


def check_table(layout, lef, groups, used, functions):
    spares = {instance for members in groups.values() for instance in members.values()}
    for instance, wanted in used.items():
        if instance not in spares:
            miss(f"the table uses {instance}, which is no spare of the DEF")
            continue
        master = layout.components[instance]["master"]
        if SPARE.match(instance).group(2) == "tie":
            miss(f"the table uses the tie cell {instance}")
        if master != "sky130_fd_sc_hd__" + functions[instance]:
            miss(f"the table uses {instance} as {functions[instance]}, but it is {master}")
        master_pins = lef.pins.get(master, {})
        for pin in wanted:
            if pin not in master_pins or master_pins[pin][1] in ("POWER", "GROUND"):
                miss(f"the table puts {instance}/{pin} on {wanted[pin]}, but {master} has no signal pin {pin}")


def check_pins(layout, lef, pins, groups, used=None):
    inputs = outputs = moved = 0
    table = used is not None
    used = used or {}
    for group, members in groups.items():
        tie = members.get("tie")
        tie_net = pins.get(tie, {}).get("LO") if tie else None
        if tie is None or tie_net is None:
            miss(f"{group} has no tie net, because {'it has no tie cell' if tie is None else 'its LO is open'}")
        else:
            # Hold the tie net to this group alone
            members_set = set(members.values())
            for owner, pin in layout.nets[tie_net]["connections"]:
                if (owner, pin) == (tie, "LO"):
                    continue
                if owner not in members_set:
                    miss(f"{tie_net} also reaches {owner}/{pin}")
                elif lef.pins[layout.components[owner]["master"]].get(pin, ("",))[0] != "INPUT":
                    miss(f"{tie_net} is also driven by {owner}/{pin}")

        for instance in members.values():
            master_pins = lef.pins.get(layout.components[instance]["master"], {})
            wanted = used.get(instance, {})
            suffix = f", and the table does not use {instance}" if table and instance not in used else ""
            for pin, (direction, use) in sorted(master_pins.items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = pins.get(instance, {}).get(pin)

                # Hold a pin that the table names to the table's net
                if pin in wanted:
                    moved += 1
                    if net == wanted[pin]:
                        continue
                    if net is None:
                        miss(f"{instance}/{pin} is used but on no net, not on {wanted[pin]}")
                    elif net == tie_net:
                        miss(f"{instance}/{pin} is used but still on its tie net {tie_net}, not on {wanted[pin]}")
                    else:
                        miss(f"{instance}/{pin} is used but on {net}, not on {wanted[pin]}")
                    continue

                if direction == "INPUT":
                    inputs += 1
                    if net is None:
                        miss(f"{instance}/{pin} floats, on no net")
                    elif tie_net is not None and net != tie_net:
                        miss(f"{instance}/{pin} is on {net}, not on its tie net {tie_net}{suffix}")
                elif direction == "OUTPUT" and (instance, pin) != (tie, "LO"):
                    outputs += 1
                    others = [f"{owner}/{other}" for owner, other in layout.nets[net]["connections"]
                              if (owner, other) != (instance, pin)] if net else []
                    if others:
                        miss(f"{instance}/{pin} is not open: {net} reaches {' '.join(others[:3])}"
                             f"{' and more' if len(others) > 3 else ''}{suffix}")
    if used:
        print(f"spare_listing: {len(used)} used spares, {moved} of their pins checked for the table's nets")
    print(f"spare_listing: {inputs} spare inputs checked for their tie nets, {outputs} outputs for being open")


def check_reach(layout, lef, used=None):
    spares = []
    logic = []
    used = used or {}
    for name, component in layout.components.items():
        master = component["master"]
        if component["status"] == "UNPLACED" or lef.classes.get(master) != "CORE" or NOT_LOGIC.search(master):
            continue
        found = SPARE.match(name)

        # Count a used spare as logic, which a later fix may need a spare near
        if found and found.group(2) != "tie" and name not in used:
            spares.append((*centre(component, lef), name))
        elif not found or name in used:
            logic.append((*centre(component, lef), name))
    kind = "unused spare" if used else "spare"
    if not spares:
        miss(f"no {kind} cell to reach")
        return
    grid = Grid(spares, REACH)
    reached = sorted(((*grid.nearest(x, y), name, x, y) for x, y, name in logic), reverse=True)
    beyond = [item for item in reached if item[0] > REACH]

    # Name the farthest cells, and count the rest, since a lost group leaves hundreds
    for distance, spare, name, x, y in beyond[:SHOWN]:
        miss(f"{name} ({layout.components[name]['master']}) at {x:.1f} {y:.1f} um is {distance:.1f} um "
             f"from the nearest {kind}, {spare}")
    if len(beyond) > SHOWN:
        print(f"spare_listing: MISS {len(beyond) - SHOWN} more logic cells beyond {REACH:g} um, not named")
        findings.extend(item[2] for item in beyond[SHOWN:])
    distance, spare, name, _, _ = reached[0]
    counted = f"{len(logic)} logic cells ({len(used)} of them used spares)" if used else f"{len(logic)} logic cells"
    nearest = "an unused spare" if used else "a spare"
    print(f"spare_listing: {counted}, {len(beyond)} beyond {REACH:g} um of {nearest} cell, worst "
          f"{distance:.1f} um from {name} ({layout.components[name]['master']}) to {spare}")


def check(arguments):
    try:
        lef = kit_lef(arguments.kit)
        used, functions = read_table(arguments.used)
        columns = COLUMNS + (USE_COLUMNS if used is not None else [])
        listed = read_listing(arguments.listing, columns)
        area, count = synthesized_area(arguments.netlist, lef)
        layout = read_layout(arguments.def_file)
        pins = pin_nets(layout)
        expected = expected_rows(layout, lef, pins, used)
        groups = spares_of(layout)

        # Check the groups, the listing, the table, the pins and the reach
        check_mix(layout, groups)
        check_listing(arguments.listing, listed, expected, columns)
        check_domains(expected)
        if used is not None:
            check_table(layout, lef, groups, used, functions)
        check_pins(layout, lef, pins, groups, used)
        check_reach(layout, lef, used)

        # Report the area
        _, placeable = placeable_area(layout, lef)
        spares, spare_cell_area = spare_area(layout, lef)
        without = 100.0 * area / placeable
        with_spares = 100.0 * (area + spare_cell_area) / placeable
        print(f"spare_listing: spare area {spare_cell_area:.0f} um2 in {spares} cells, utilization {without:.1f}% "
              f"without the spares and {with_spares:.1f}% with them ({count} synthesized cells, {area:.0f} um2, "
              f"over {placeable:.0f} um2)")
    except (ReadError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"spare_listing: FAIL: cannot check: {error}")
        return 2
    if findings:
        print(f"spare_listing: FAIL, {len(findings)} misses")
        return 1
    print("spare_listing: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the listing of the spare cell groups.")
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("def_file")
    parser.add_argument("listing")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit"))
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", "build/synth/nr_demosaic.v"))
    parser.add_argument("--used", metavar="TABLE",
                        help="ECO mapping table (spare,function,inputs,output,x_um,y_um) of the spares in use")
    arguments = parser.parse_args()
    return write(arguments) if arguments.mode == "write" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
