#!/usr/bin/env python3
"""Map a functional change of one output onto spare cells.

Usage: eco_map.py --frozen NETLIST --patched NETLIST --def DEF --lib LIBERTY
                  --output PORT --prefix NAME --table CSV [--work DIR]

The frozen netlist is the routed netlist of the released layout and the patched
netlist is the patched RTL synthesized on its own. Registers, macros and ports
carry the same names in both, so every net of either netlist is a function of
the same leaves. The script:

1. simulates both netlists on random leaf values (4096 patterns) and requires
   that every register input and every output but PORT is unchanged, and that
   the new PORT function T covers the old one O (T = O | D);
2. finds in the patched netlist's cone of PORT the node whose function is D,
   and walks its cone down to nets whose function the frozen netlist already
   has (the frontier);
3. writes D over the frontier, ORed with the frozen net that feeds PORT's
   output buffer, as a small Verilog module, and maps it with Yosys and ABC on
   a Liberty file that holds only the spare groups' combinational cells;
4. gives each mapped cell the nearest unused spare instance of its type,
   counted from the centre of the frontier's drivers and the output buffer;
5. writes the table: spare instance, function, input pin and net, output net.

It fails when a step finds nothing, and the table it writes is checked again by
the layout stage, which re-simulates the patched layout against the patched
netlist.
"""
import argparse
import fnmatch
import functools
import itertools
import os
import pathlib
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
SPARE_TYPES = ["mux2_2", "xor2_2", "xnor2_2", "a21oi_2", "o21ai_2", "nand2_2", "nor2_2", "buf_2", "inv_2"]
# Forms of each mapped function on the spares: spare cell, its pins for each input, its output. A pin that no
# input names stays on the group's tie net (low), and two pins on one input are joined.
FORMS = {
    "inv_2": [("inv_2", {"A": ["A"]}, "Y"), ("xnor2_2", {"A": ["A"]}, "Y"),
              ("nand2_2", {"A": ["A", "B"]}, "Y"), ("nor2_2", {"A": ["A", "B"]}, "Y")],
    "buf_2": [("buf_2", {"A": ["A"]}, "X"), ("xor2_2", {"A": ["A"]}, "X"), ("mux2_2", {"A": ["A0"]}, "X")],
    "nor2_2": [("nor2_2", {"A": ["A"], "B": ["B"]}, "Y"), ("a21oi_2", {"A": ["A1", "A2"], "B": ["B1"]}, "Y")],
    "nand2_2": [("nand2_2", {"A": ["A"], "B": ["B"]}, "Y"), ("o21ai_2", {"A": ["A1", "A2"], "B": ["B1"]}, "Y")],
    "or2_2": [("mux2_2", {"A": ["S", "A1"], "B": ["A0"]}, "X")],
    "and2_2": [("mux2_2", {"A": ["S"], "B": ["A1"]}, "X")],
    "a21oi_2": [("a21oi_2", {"A1": ["A1"], "A2": ["A2"], "B1": ["B1"]}, "Y")],
    "o21ai_2": [("o21ai_2", {"A1": ["A1"], "A2": ["A2"], "B1": ["B1"]}, "Y")],
    "mux2_2": [("mux2_2", {"A0": ["A0"], "A1": ["A1"], "S": ["S"]}, "X")],
    "xor2_2": [("xor2_2", {"A": ["A"], "B": ["B"]}, "X")],
    "xnor2_2": [("xnor2_2", {"A": ["A"], "B": ["B"]}, "Y")],
}
KIT = "sky130_fd_sc_hd__"


def fail(message):
    print(f"eco_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty
def read_liberty(path):
    """Cell name -> dict(out={pin: function or None}, inputs=[pins], seq=bool, text=cell block)."""
    text = pathlib.Path(path).read_text()
    starts = [m for m in re.finditer(r'\n    cell \("([^"]+)"\) \{', text)]
    if not starts:
        fail(f"{path} holds no cell")
    cells = {}
    header = text[:starts[0].start()]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else text.rfind("}")
        body = text[match.end():end]
        seq = any(key in body for key in ("ff (", "latch (", "clock_gating_integrated_cell", "statetable"))
        outs, inputs, caps = {}, [], {}
        for pin in re.finditer(r'\n        pin \("([^"]+)"\) \{', body):
            rest = body[pin.end():]
            following = rest.find('\n        pin (')
            pin_body = rest[:following if following >= 0 else len(rest)]
            direction = re.search(r'direction : "?(\w+)"?', pin_body)
            if not direction:
                continue
            if direction.group(1) == "output":
                function = re.search(r'\n            function : "([^"]+)"', pin_body)
                outs[pin.group(1)] = function.group(1) if function else None
            elif direction.group(1) == "input":
                inputs.append(pin.group(1))
                load = re.search(r'\n            capacitance : ([\d.]+)', pin_body)
                caps[pin.group(1)] = float(load.group(1)) * 1000 if load else 0.0
        cells[match.group(1)] = {"out": outs, "inputs": inputs, "seq": seq, "caps": caps,
                                 "text": text[match.start():end]}
    return header, cells


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, function, "eval")


# Gate-level Verilog
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
CANDIDATES = 5
# Groups tried for the added term, nearest to its drivers first
CLUSTER_GROUPS = 3
# Most existing nets whose OR may stand for the added term
MAX_COVER = 6
# Wire on a frontier net counts ten times, since its driver was sized for its present loads
FRONTIER_WEIGHT = 10.0
# Wire in a crowded region counts three times: the band's routes ran 1.5 to 2.3 times their distance
CROWDED_WEIGHT = 3.0
# Longest new wire for a spare of drive 2 at the slow corner, and for an existing driver's new branch
# Routes in the band run up to twice the distance, and a NOR2 or A21OI of drive 2 passed 0.75 ns of slew at
# 250 um of wire there.
REACH = 200.0
FRONTIER_REACH = 150.0
# A buffer of drive 2 carried 277 um of routed wire within the slew limit, and a spare beside a cell is in its group
REACH_BUFFER = 330.0
BESIDE = 20.0
# Wire capacitance for the choice of pins, about that of met2 with its neighbours
WIRE_FF_PER_UM = 0.2
REPEATERS = {"buf_2": ("A", "X")}
MACRO_PREFIX = "sky130_sram_"
MACRO_OUTPUTS = ("dout0", "dout1")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells, top):
        text = pathlib.Path(path).read_text()
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path} has no module {top}")
        body = module.group(1)
        self.path = path
        self.cells = cells
        self.assigns = {plain(a): plain(b) for a, b in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)}
        self.outputs = set()
        for declaration in re.findall(r"\boutput\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*[;,)]", body):
            high, low, name = declaration
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.outputs.add(f"{plain(name)}[{bit}]")
            else:
                self.outputs.add(plain(name))
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), plain(match.group(2))
            if cell.startswith(MACRO_PREFIX):
                # A macro's buses are concatenations, most significant bit first; its outputs are free leaves
                pins = {}
                for pin, nets in BUS.findall(match.group(3)):
                    bits = [plain(n) for n in nets.split(",")]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                for pin, net in PIN.findall(match.group(3)):
                    if pin not in SUPPLY_PINS:
                        pins[pin] = plain(net)
                cells.setdefault(cell, {"out": {}, "inputs": [], "seq": True, "text": ""})
                for pin in pins:
                    if pin.startswith(MACRO_OUTPUTS):
                        cells[cell]["out"][pin] = None
                    elif pin not in cells[cell]["inputs"]:
                        cells[cell]["inputs"].append(pin)
            elif cell not in cells:
                continue
            else:
                pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if pin not in SUPPLY_PINS}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in cells[cell]["out"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.fixed_leaves = {}

    def leaf_key(self, net):
        """Key of a net whose value is free: a register, macro or clock gate output, or an input port."""
        if net in self.driver:
            name, pin = self.driver[net]
            cell, _ = self.instances[name]
            info = self.cells[cell]
            if info["seq"] or info["out"][pin] is None:
                return ("state", name.split("$")[0], pin)
            return None
        if net in self.assigns:
            return None
        return ("port", net)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = MASK
            elif current in self.assigns:
                source = self.assigns[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
            else:
                key = self.leaf_key(current)
                if key is not None:
                    self.values[current] = self.fixed_leaves[key] if key in self.fixed_leaves else \
                        random.Random(repr(key)).getrandbits(WIDTH)
                else:
                    name, pin = self.driver[current]
                    cell, pins = self.instances[name]
                    info = self.cells[cell]
                    missing = [pins[p] for p in info["inputs"] if p in pins and pins[p] not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    env = {p: self.values[pins[p]] for p in info["inputs"] if p in pins}
                    env["MASK"] = MASK
                    self.values[current] = eval(python_function(info["out"][pin]), {}, env) & MASK
            stack.pop()
        return self.values[net]

    def state_inputs(self):
        """Register and macro input pins by key, for the comparison of next states."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if self.cells[cell]["seq"]:
                for pin, net in pins.items():
                    if pin not in self.cells[cell]["out"]:
                        found[(name.split("$")[0], pin)] = net
        return found


# Layout
def read_components(def_path):
    text = pathlib.Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end]):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    pin_start = text.index("\nPINS ")
    pin_end = text.index("END PINS", pin_start)
    for match in re.finditer(r"- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[pin_start:pin_end]):
        pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places, pins


def support(netlist, net):
    """Keys of the free leaves in the combinational cone of a net."""
    keys, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.assigns:
            stack.append(netlist.assigns[current])
            continue
        key = netlist.leaf_key(current)
        if key is not None:
            keys.add(key)
            continue
        if current not in netlist.driver:
            continue
        cell, pins = netlist.instances[netlist.driver[current][0]]
        stack.extend(pins[p] for p in netlist.cells[cell]["inputs"] if p in pins)
    return keys


def exhaustive_equal(frozen, patched, frozen_nets, patched_net, combine):
    """Whether combine(values of frozen_nets) equals patched_net in every state of their joint support.

    Every leaf of the support takes both values in all combinations, the
    others stay random; the support may hold at most twelve leaves.
    """
    keys = set(support(patched, patched_net))
    for net in frozen_nets:
        keys |= support(frozen, net)
    keys = sorted(keys, key=repr)
    if len(keys) > 12:
        fail(f"the support of {patched_net} has {len(keys)} leaves, too many to enumerate")
    columns = {}
    for index, key in enumerate(keys):
        columns[key] = sum(1 << state for state in range(WIDTH) if (state >> index) & 1)
    for netlist in (frozen, patched):
        netlist.fixed_leaves = columns
        netlist.values = {}
    result = combine([frozen.value(net) for net in frozen_nets]) == patched.value(patched_net)
    for netlist in (frozen, patched):
        netlist.fixed_leaves = {}
        netlist.values = {}
    return result, len(keys)


def routed_layers(def_path, names):
    """Layers and via names in the routing of the given nets of a DEF."""
    text = pathlib.Path(def_path).read_text()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    found = {name: set() for name in names}
    for entry in text[start:end].split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if not match or match.group(1) not in wanted:
            continue
        routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        for statement in re.split(r"\bNEW\b", routing):
            words = re.sub(r"\([^()]*\)", " ", statement).split()
            found[wanted[match.group(1)]].update(words)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--top", default="nr_demosaic")
    parser.add_argument("--work", default=None)
    parser.add_argument("--held", default="via3,met4,via4,met5,M3M4_PR,M4M5_PR",
                        help="layers and vias that the change must not touch")
    parser.add_argument("--keep-out", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="region in um whose spares are not used")
    parser.add_argument("--crowded", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="region in um where routes run long, whose wire counts CROWDED_WEIGHT times")
    parser.add_argument("--ignore", action="append", default=[],
                        help="outputs that layout adds or rewires (scan), left out of the comparison")
    args = parser.parse_args()
    work = pathlib.Path(args.work or pathlib.Path(args.table).parent)
    work.mkdir(parents=True, exist_ok=True)

    header, cells = read_liberty(args.lib)
    frozen = Netlist(args.frozen, cells, args.top)
    patched = Netlist(args.patched, cells, args.top)
    args.patched_netlist = patched
    port = args.output
    for netlist in (frozen, patched):
        if port not in netlist.outputs:
            fail(f"{netlist.path} has no output {port}")

    # 1. Only PORT changes, and only by added ones
    compared = [out for out in sorted(patched.outputs)
                if out != port and not any(fnmatch.fnmatchcase(out, pattern) for pattern in args.ignore)]
    changed = [out for out in compared if patched.value(out) != frozen.value(out)]
    frozen_state = frozen.state_inputs()
    patched_state = patched.state_inputs()
    for key, net in sorted(patched_state.items()):
        if key[1] in ("CLK", "clk0", "clk1"):
            continue
        if key not in frozen_state:
            fail(f"register input {key} is not in the frozen netlist")
        if patched.value(net) != frozen.value(frozen_state[key]):
            changed.append(f"{key[0]}/{key[1]}")
    if changed:
        fail(f"the patch changes more than {port}: {', '.join(changed[:10])}")
    new = patched.value(port)
    old = frozen.value(port)
    if new == old:
        fail(f"{port} is unchanged by the patch")
    if old & ~new & MASK:
        fail(f"{port} loses ones under the patch; only an added term is handled")
    added = new & ~old & MASK
    print(f"eco_map: {port} changes in {bin(added).count('1')} of {WIDTH} random states, only by added ones")

    # Functions that the frozen netlist already has
    known = {}
    for net in list(frozen.driver) + list(frozen.loads):
        if net in frozen.driver and frozen.leaf_key(net) is None:
            cell = frozen.instances[frozen.driver[net][0]][0]
            if cell.startswith(KIT + "conb"):
                continue
        if net.startswith(args.prefix):
            continue
        value = frozen.value(net)
        known.setdefault(value, []).append(net)

    # Of nets with one function, take the one with the strongest driver, since the change adds load to it
    def drive(net):
        if net not in frozen.driver:
            return (0, 0)
        match = re.search(r"_(\d+)$", frozen.instances[frozen.driver[net][0]][0])
        strength = int(match.group(1)) if match else 0
        series = 0 if re.search(r"__(buf|inv|clkbuf|dfrtp|sdfrtp|dfxtp|sdfxtp)", frozen.instances[frozen.driver[net][0]][0]) else 1
        return (strength, -series)

    twins = {net: nets for nets in known.values() if len(nets) > 1 for net in nets}
    known = {value: max(nets, key=drive) for value, nets in known.items()}

    def frozen_net(value):
        if value in known:
            return known[value], False
        if (~value & MASK) in known:
            return known[~value & MASK], True
        return None, None

    # 2. The node of the patched cone whose function is the added term
    cone, stack, root = set(), [port], None
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if patched.value(net) == added:
            root = net
            break
        if net in patched.assigns:
            stack.append(patched.assigns[net])
            continue
        if patched.leaf_key(net) is None:
            cell, pins = patched.instances[patched.driver[net][0]]
            stack.extend(pins[p] for p in cells[cell]["inputs"] if p in pins)
    if root is None:
        fail(f"no net of the patched cone of {port} carries the added term alone")
    print(f"eco_map: the added term is net {root} of the patched netlist")

    frontier, gates, order = {}, [], []
    def walk(net):
        if net in frontier or any(g[0] == net for g in gates):
            return
        existing, inverted = frozen_net(patched.value(net))
        if existing is not None and net != root:
            frontier[net] = (existing, inverted)
            return
        if patched.leaf_key(net) is not None:
            fail(f"{net} of the patched cone is a new register or port")
        name, pin = patched.driver[net]
        cell, pins = patched.instances[name]
        for p in cells[cell]["inputs"]:
            if p in pins:
                walk(pins[p])
        gates.append((net, cell, pin, pins))
    walk(root)
    print(f"eco_map: new logic of the patched netlist: {len(gates)} cells, "
          + ", ".join(f"{patched.driver[net][0]} ({cell[len(KIT):]})" for net, cell, _pin, _pins in gates))
    for net, (existing, inverted) in sorted(frontier.items()):
        print(f"eco_map: frontier {net} = {'~' if inverted else ''}{existing} of the frozen netlist")

    # Places to cut: the input of each buffer or inverter on PORT's chain, back from the port
    # A net on the chain with one load can take the new term, so the change may sit where its inputs are.
    places, _ = read_components(args.def_path)
    cuts = []
    net = port
    while net in frozen.driver:
        name, out_pin = frozen.driver[net]
        cell, pins = frozen.instances[name]
        function = (cells[cell]["out"][out_pin] or "").replace(" ", "")
        inputs = [p for p in cells[cell]["inputs"] if p in pins]
        if len(inputs) != 1 or function.strip("()") not in (inputs[0], "!" + inputs[0]):
            break
        feed = pins[inputs[0]]
        polarity = frozen.value(feed)
        if polarity not in (old, ~old & MASK):
            fail(f"net {feed} on the chain of {port} is neither it nor its inverse")
        cuts.append((name, inputs[0], feed, polarity != old))
        if len(frozen.loads.get(feed, [])) != 1 or feed not in frozen.driver:
            break
        net = feed
    if not cuts:
        fail(f"{port} is not driven by a buffer in the frozen netlist")

    # Refuse a frontier net or cut net with wire on a held layer, since its wire is taken off and routed anew
    held = set(args.held.split(","))
    layers = routed_layers(args.def_path, [cut[2] for cut in cuts] + [e for e, _i in frontier.values()])
    for existing, _inverted in frontier.values():
        if layers[existing] & held:
            fail(f"frontier net {existing} has wire on {', '.join(sorted(layers[existing] & held))}")
    for cut in list(cuts):
        if layers[cut[2]] & held:
            print(f"eco_map: no cut on net {cut[2]}, which has wire on {', '.join(sorted(layers[cut[2]] & held))}")
            cuts.remove(cut)
    if not cuts:
        fail(f"every net on the chain of {port} has wire on a held layer")
    for name, pin, feed, inverted in cuts:
        print(f"eco_map: cut candidate {name}/{pin} on net {feed} ({'inverse of' if inverted else 'equal to'} "
              f"the old {port}), {name} at ({places[name][1]:.1f}, {places[name][2]:.1f}) um")

    # Prove each frontier net in every state of its support
    for net, (existing, inverted) in sorted(frontier.items()):
        equal, count = exhaustive_equal(frozen, patched, [existing], net,
                                        lambda values, inverted=inverted: ~values[0] & MASK if inverted else values[0])
        if not equal:
            fail(f"frontier {net} differs from {'~' if inverted else ''}{existing} in some state")
        print(f"eco_map: frontier {net} equals {'~' if inverted else ''}{existing} in all states of {count} leaves")

    # Cover the added term by existing nets that imply it
    # An OR of such nets needs no select of its own, and their drivers may carry fewer loads than the frontier's.
    cover, uncovered = [], added
    implicants = [(value, net) for value, net in known.items() if value and not value & ~added & MASK]
    implicant_layers = routed_layers(args.def_path, [net for _value, net in implicants])
    implicants = [(value, net) for value, net in implicants if not implicant_layers[net] & held]
    while uncovered:
        value, net = max(implicants, key=lambda item: bin(item[0] & uncovered).count("1"), default=(0, None))
        if not value & uncovered:
            break
        cover.append(net)
        uncovered &= ~value
    sources = [("cone", frontier, gates, root)]

    # Clone weak drivers of the frontier
    # A frontier net driven by a cell of drive 1 is replaced by a copy of that cell's logic, through buffers and
    # inverters, so that the new loads fall on the cell's inputs instead.
    cloned_frontier, cloned_gates, cloned = {}, list(gates), []
    for net, (existing, inverted) in sorted(frontier.items()):
        name, _pin = frozen.driver.get(existing, (None, None))
        cell = frozen.instances[name][0] if name else ""
        if not name or frozen.leaf_key(existing) is not None or not cell.endswith("_1"):
            cloned_frontier[net] = (existing, inverted)
            continue
        source, flips = existing, inverted
        while True:
            cell, pins = frozen.instances[frozen.driver[source][0]]
            function = cells[cell]["out"][frozen.driver[source][1]].replace(" ", "")
            ins = [p for p in cells[cell]["inputs"] if p in pins]
            if len(ins) == 1 and function.strip("()") in (ins[0], "!" + ins[0]) and frozen.leaf_key(pins[ins[0]]) is None:
                flips ^= function.strip("()").startswith("!")
                source = pins[ins[0]]
                continue
            break
        cell, pins = frozen.instances[frozen.driver[source][0]]
        out_pin = frozen.driver[source][1]
        copy = f"clone_{source}"
        copy_pins = {}
        for pin in cells[cell]["inputs"]:
            if pin in pins:
                cloned_frontier[f"clone_in_{pins[pin]}"] = (pins[pin], False)
                copy_pins[pin] = f"clone_in_{pins[pin]}"
        copy_pins[out_pin] = copy
        cloned_gates.insert(0, (copy, cell, out_pin, copy_pins))
        inverter = "sky130_fd_sc_hd__inv_2" if flips else "sky130_fd_sc_hd__buf_2"
        out = "Y" if flips else "X"
        cloned_gates.insert(1, (net, inverter, out, {"A": copy, out: net}))
        cloned.append(f"{existing} ({cell[len(KIT):]} from {', '.join(pins[p] for p in cells[cell]['inputs'] if p in pins)})")
    if cloned:
        print(f"eco_map: a copy of the weak drivers of {', '.join(cloned)} may stand in for them")
        sources.append(("clone", cloned_frontier, cloned_gates, root))
    if not uncovered and len(cover) <= MAX_COVER:
        equal, count = exhaustive_equal(frozen, patched, cover, root,
                                        lambda values: functools.reduce(lambda a, b: a | b, values))
        if equal:
            print(f"eco_map: the added term is the OR of {', '.join(cover)} in all states of {count} leaves")
            sources.append(("cover", {f"cover_{net}": (net, False) for net in cover}, None, "cover_term"))
        else:
            print(f"eco_map: the OR of {', '.join(cover)} matches the added term only in the random states")

    plans = [plan_cut(args, cells, header, frozen, places, work, source_frontier, source_gates, source_root, port,
                      cut)
             for cut in cuts for _label, source_frontier, source_gates, source_root in sources]
    plans = [plan for plan in plans if plan is not None]
    if not plans:
        fail("no cut and no source of the term fits the spares")
    best = min(plans, key=lambda plan: plan[0])
    print(f"eco_map: cut at {best[2]}, least weighted wire of all cuts")

    # Hand half the present loads of a weak existing net that the change loads to its twin of the same function
    table = best[1]
    loaded = set()
    for row in table[2:]:
        name, _function, connections = row.split(",")[:3]
        if name.startswith("spare_g"):
            loaded |= {connection.split("=", 1)[1] for connection in connections.split()}
    moved = []
    for net in sorted(loaded):
        if net not in twins or net not in frozen.driver or not frozen.instances[frozen.driver[net][0]][0].endswith("_1"):
            continue
        others = [twin for twin in twins[net] if twin != net and twin in frozen.driver
                  and not (routed_layers(args.def_path, [twin])[twin] & held)]
        if not others:
            continue
        twin = min(others, key=lambda other: len(frozen.loads.get(other, [])))
        twin_point = places[frozen.driver[twin][0]][1:]
        nearest = sorted(frozen.loads[net], key=lambda load: abs(places[load[0]][1] - twin_point[0])
                         + abs(places[load[0]][2] - twin_point[1]))
        for inst, pin in nearest[:len(nearest) // 2]:
            cell, pins = frozen.instances[inst]
            output = [p for p in pins if p in cells[cell]["out"]][0]
            x, y = places[inst][1:]
            moved.append(f"{inst},{cell[len(KIT):]},{pin}={twin},{output}={pins[output]},{x:.2f},{y:.2f}")
            print(f"eco_map: {inst}/{pin} moves from {net} to {twin}, which has the same function, to lighten {net}")
    table = table + moved
    pathlib.Path(args.table).write_text("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"eco_map: wrote {args.table}")


def abc_map(work, module, types, cells, header):
    """Map a Verilog module on the given kit cells with Yosys and ABC: [(cell, instance, {pin: net})]."""
    work.mkdir(parents=True, exist_ok=True)
    (work / "eco_patch.v").write_text(module)
    spare_lib = work / "spare_cells.lib"
    spare_lib.write_text(header + "".join(cells[KIT + t]["text"] for t in types) + "\n}\n")
    script = (f"read_verilog {work / 'eco_patch.v'}; synth -top eco_patch -flatten; "
              f"abc -liberty {spare_lib}; opt_clean; write_verilog -noattr {work / 'eco_mapped.v'}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail("mapping the patch failed: " + result.stderr[-2000:])
    text = (work / "eco_mapped.v").read_text()
    mapped = []
    for cell, name, body in re.findall(r"\n\s*(" + KIT + r"\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        mapped.append((cell, name, {p: n.strip() for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", body)}))
    used = {net for _cell, _name, pins in mapped for net in pins.values()}
    for target, source in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        if target in used or target == "y":
            return None
    return mapped


def fit_group(mapped, group, cost):
    """Spares of one group for the mapped cells, each in one of its forms, or None: [(spare, form)].

    Of every way to fit, the one of least cost(index, spare, form) summed over the cells is taken.
    """
    options = []
    for index, (cell, _name, _pins) in enumerate(mapped):
        options.append([(group[form[0]], form) for form in FORMS[cell[len(KIT):]] if form[0] in group])
    best = None
    for choice in itertools.product(*options):
        if len({spare[0] for spare, _form in choice}) != len(choice):
            continue
        total = sum(cost(index, spare, form) for index, (spare, form) in enumerate(choice))
        if best is None or total < best[0]:
            best = (total, list(choice))
    return None if best is None else best[1]


def plan_cut(args, cells, header, frozen, places, work, frontier, gates, root, port, cut):
    """Map the change onto spares for one cut: weighted wire, table lines and a label.

    The added term is mapped on its own into one spare group near the
    frontier's drivers, so that the new wire among the crowded drivers stays
    inside that group. Spare buffers carry it to the cell that joins it to
    the cut net, which is mapped and placed next to the cut.
    """
    load_name, load_pin, feed, cut_inverted = cut
    label = "cover" if gates is None else ("clone" if any(g[0].startswith("clone_") for g in gates) else "cone")
    work = work / f"cut_{load_name}_{label}"
    patched = args.patched_netlist

    # The term as a module over the frontier
    names = {}
    inputs = []
    def verilog_name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]
    lines = []
    for net, (existing, inverted) in sorted(frontier.items()):
        if existing not in inputs:
            inputs.append(existing)
        lines.append(f"  assign {verilog_name(net)} = {'~' if inverted else ''}{verilog_name('F:' + existing)};")
    if gates is None:
        lines.append(f"  assign {verilog_name(root)} = {' | '.join(verilog_name(net) for net in sorted(frontier))};")
    for net, cell, pin, pins in gates or []:
        function = cells[cell]["out"][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        function = re.sub(r"\b([A-Z]\w*)\b", lambda m: verilog_name(pins[m.group(1)]), function)
        lines.append(f"  assign {verilog_name(net)} = {function};")
    ports = [verilog_name("F:" + net) for net in inputs]
    by_name = {v: k for k, v in names.items()}

    def module_text(output):
        text = ["module eco_patch (" + ", ".join(ports + ["y"]) + ");"]
        text += [f"  input {p};" for p in ports] + ["  output y;"]
        text += [f"  wire {names[n]};" for n in names if not n.startswith("F:")]
        text += lines + [f"  assign y = {output};", "endmodule", ""]
        return "\n".join(text)

    # Groups by distance from the frontier's drivers
    keep_out = [tuple(float(v) for v in region.split(",")) for region in args.keep_out]
    groups = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"^(spare_g\d+)_(\w+)$", name)
        if not match or not master.startswith(KIT) or master.endswith("conb_1") or "sdf" in master:
            continue
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keep_out):
            continue
        groups.setdefault(match.group(1), {})[master[len(KIT):]] = (name, x, y)
    drivers = [places[frozen.driver[net][0]][1:] for net in inputs if net in frozen.driver]
    centre = (sum(p[0] for p in drivers) / len(drivers), sum(p[1] for p in drivers) / len(drivers))

    def group_distance(group):
        spare = next(iter(groups[group].values()))
        return abs(spare[1] - centre[0]) + abs(spare[2] - centre[1])

    nearest = sorted(groups, key=group_distance)[:CLUSTER_GROUPS]

    # Map the term, or its inverse, on every library with at most one function left out
    fits = []
    for polarity, output in (("", verilog_name(root)), ("~", "~" + verilog_name(root))):
        for left_out in [None] + [t for t in FORMS if t not in ("inv_2", "buf_2")]:
            types = [t for t in FORMS if t != left_out]
            tag = f"{'inverse' if polarity else 'term'}_without_{left_out}" if left_out else \
                f"{'inverse' if polarity else 'term'}_all"
            mapped = abc_map(work / tag, module_text(output), types, cells, header)
            if mapped is None:
                continue
            def cost(index, spare, form, mapped=mapped):
                # Load added to each existing driver that the cell reads, weighted by the loads it has
                total = 0.0
                for pin, source in mapped[index][2].items():
                    key = by_name.get(source, "")
                    if key.startswith("F:") and key[2:] in frozen.driver:
                        point = places[frozen.driver[key[2:]][0]][1:]
                        wire = WIRE_FF_PER_UM * (abs(point[0] - spare[1]) + abs(point[1] - spare[2]))
                        pins = sum(cells[KIT + form[0]]["caps"].get(spare_pin, 0.0) for spare_pin in form[1][pin])
                        total += (1 + len(frozen.loads.get(key[2:], []))) * (wire + pins)
                return total

            for group in nearest:
                found = fit_group(mapped, groups[group], cost)
                if found is not None:
                    fits.append((group_distance(group), len(mapped), polarity, tag, group, mapped, found))
                    break
    if not fits:
        print(f"eco_map: from the {label}, the term fits in none of the {CLUSTER_GROUPS} spare groups nearest "
              f"its drivers")
        return None
    distance, count, polarity, tag, group, mapped, found = min(fits, key=lambda fit: (fit[0], fit[1]))
    print(f"eco_map: the {'inverse of the ' if polarity else ''}term fits in {group}, {distance:.0f} um from the "
          f"centre of its drivers, as {count} cells ({tag})")

    # Rows of the term's cells
    term_net = f"{args.prefix}_term" + ("_n" if polarity else "")
    internal = {}
    cells_used = []
    for index, (cell, name, pins) in enumerate(mapped):
        output_pin = [p for p in pins if p in cells[cell]["out"]][0]
        internal[pins[output_pin]] = term_net if pins[output_pin] == "y" else f"{args.prefix}_t{index}"
    for index, ((cell, name, pins), (spare, form)) in enumerate(zip(mapped, found)):
        spare_cell, pin_map, spare_output = form
        connections = []
        for pin in cells[cell]["inputs"]:
            source = pins[pin]
            key = by_name.get(source, "")
            net = internal.get(source) or (key[2:] if key.startswith("F:") else None)
            if net is None:
                fail(f"input {pin} of {spare[0]} is on no known net ({source})")
            connections += [[spare_pin, net] for spare_pin in pin_map[pin]]
        connections.sort(key=lambda connection: cells[KIT + spare_cell]["inputs"].index(connection[0]))
        output_pin = [p for p in pins if p in cells[cell]["out"]][0]
        cells_used.append({"spare": spare[0], "cell": spare_cell, "inputs": connections,
                           "output": [spare_output, internal[pins[output_pin]]], "x": spare[1], "y": spare[2]})
        if spare_cell != cell[len(KIT):]:
            print(f"eco_map: {spare[0]} ({spare_cell}) serves as {cell[len(KIT):]}")

    # The join of the term and the cut net, next to the cut
    join_output = "f & ~t" if cut_inverted else "f | t"
    if polarity:
        join_output = "f & t" if cut_inverted else "f | ~t"
    join = "\n".join(["module eco_patch (f, t, y);", "  input f;", "  input t;", "  output y;",
                      f"  assign y = {join_output};", "endmodule", ""])
    taken = {used["spare"] for used in cells_used}
    spares = {}
    for name, (master, x, y) in places.items():
        if name.startswith("spare_g") and master.startswith(KIT) and name not in taken and \
                not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keep_out):
            spares.setdefault(master, []).append((name, x, y))
    load_point = places[load_name][1:]
    joined = abc_map(work / "join", join, list(FORMS), cells, header)
    if joined is None or len(joined) > 2:
        fail(f"the join at {load_name}/{load_pin} maps to no small cell set")
    join_net = f"{args.prefix}_{port.replace('[', '').replace(']', '')}"
    join_internal = {"f": feed, "t": term_net}
    for index, (cell, name, pins) in enumerate(joined):
        output_pin = [p for p in pins if p in cells[cell]["out"]][0]
        join_internal[pins[output_pin]] = join_net if pins[output_pin] == "y" else f"{args.prefix}_j{index}"
    feed_point = places[frozen.driver[feed][0]][1:]
    for cell, name, pins in joined:
        options = [spare + (form,) for form in FORMS[cell[len(KIT):]] for spare in spares.get(KIT + form[0], [])]
        if not options:
            fail(f"no spare left for {cell} at the join")
        spare = min(options, key=lambda option: abs(option[1] - load_point[0]) + abs(option[2] - load_point[1])
                    + abs(option[1] - feed_point[0]) + abs(option[2] - feed_point[1]))
        spares[KIT + spare[3][0]].remove(spare[:3])
        spare_cell, pin_map, spare_output = spare[3]
        connections = []
        for pin in cells[cell]["inputs"]:
            connections += [[spare_pin, join_internal[pins[pin]]] for spare_pin in pin_map[pin]]
        connections.sort(key=lambda connection: cells[KIT + spare_cell]["inputs"].index(connection[0]))
        output_pin = [p for p in pins if p in cells[cell]["out"]][0]
        cells_used.append({"spare": spare[0], "cell": spare_cell, "inputs": connections,
                           "output": [spare_output, join_internal[pins[output_pin]]], "x": spare[1], "y": spare[2]})
        print(f"eco_map: {spare[0]} ({spare_cell}) joins the term to {feed} as {cell[len(KIT):]}")

    # Buffers on long wire, then the weighted wire of the result
    all_spares = {}
    for name, (master, x, y) in places.items():
        if name.startswith("spare_g") and master.startswith(KIT) and \
                not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keep_out):
            all_spares.setdefault(master, []).append((name, x, y))
    load_net = add_repeaters(args, frozen, places, all_spares, cells_used, join_net, load_point)
    total = 0.0
    nets = {}
    for used in cells_used:
        nets.setdefault(used["output"][1], []).append((used["x"], used["y"]))
        for _pin, net in used["inputs"]:
            nets.setdefault(net, []).append((used["x"], used["y"]))
    nets.setdefault(load_net, []).append(load_point)
    for net, points in nets.items():
        if net in frozen.driver:
            points = points + [places[frozen.driver[net][0]][1:]]
        total += (FRONTIER_WEIGHT if not net.startswith(args.prefix) else 1.0) * \
            (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points))
    print(f"eco_map: cut at {load_name}/{load_pin} from the {label}: "
          f"{len(cells_used)} cells, weighted wire {total:.0f} um")

    table = [f"# Generated by scripts/eco_map.py from {args.patched} and {args.frozen}; do not edit",
             "spare,function,inputs,output,x_um,y_um"]
    for used in cells_used:
        connections = " ".join(f"{pin}={net}" for pin, net in used["inputs"])
        table.append(f"{used['spare']},{used['cell']},{connections},{used['output'][0]}={used['output'][1]},"
                     f"{used['x']:.2f},{used['y']:.2f}")
    load_x, load_y = load_point
    load_cell, load_pins = frozen.instances[load_name]
    load_output = [p for p in load_pins if p in cells[load_cell]["out"]][0]
    table.append(f"{load_name},{load_cell[len(KIT):]},{load_pin}={load_net},"
                 f"{load_output}={load_pins[load_output]},{load_x:.2f},{load_y:.2f}")
    return total, table, f"{load_name}/{load_pin} from the {label}"


def map_and_place(args, cells, header, frozen, places, work, types, names, fixed_inputs, load_name):
    """Map the patch module on the given spare types and choose spares: (cost, cells, choice, names, spares, work)."""
    (work / "eco_patch.v").write_text((work.parent / "eco_patch.v").read_text())
    spare_lib = work / "spare_cells.lib"
    spare_lib.write_text(header + "".join(cells[KIT + t]["text"] for t in types) + "\n}\n")
    script = (f"read_verilog {work / 'eco_patch.v'}; synth -top eco_patch -flatten; "
              f"abc -liberty {spare_lib}; opt_clean; write_verilog -noattr {work / 'eco_mapped.v'}")
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=env)
    if result.returncode != 0:
        fail("mapping the patch failed: " + result.stderr[-2000:])
    mapped_text = (work / "eco_mapped.v").read_text()
    by_name = {v: k for k, v in names.items()}
    mapped = []
    for cell, name, body in re.findall(r"\n\s*(" + KIT + r"\w+)\s+(\S+)\s*\((.*?)\);", mapped_text, re.S):
        pins = {p: n.strip() for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        mapped.append((cell, name, pins))
    if not mapped:
        fail("the mapped patch holds no cell")
    used = {net for _cell, _name, pins in mapped for net in pins.values()}
    for target, source in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", mapped_text):
        if target in used or target == "y":
            fail(f"the mapped patch has an assignment, {target} = {source}")

    # 4. Spares by type, nearest to where each mapped cell would sit
    # A cell's place is the mean of the places its nets reach: the frontier's drivers, the output buffer, and the
    # other mapped cells, found by repeated averaging.
    fixed = {}
    for name, key in by_name.items():
        if key.startswith("F:") and key[2:] in frozen.driver:
            fixed[name] = places[frozen.driver[key[2:]][0]][1:]
    fixed_loads = {"y": [places[load_name][1:]]}
    drivers = {}
    for index, (cell, name, pins) in enumerate(mapped):
        for pin, net in pins.items():
            if pin in cells[cell]["out"]:
                drivers[net] = index
    where = [(0.0, 0.0)] * len(mapped)
    start = list(fixed.values()) + fixed_loads["y"]
    where = [(sum(p[0] for p in start) / len(start), sum(p[1] for p in start) / len(start))] * len(mapped)
    for _round in range(100):
        moved = []
        for index, (cell, name, pins) in enumerate(mapped):
            points = []
            for pin, net in pins.items():
                if pin in cells[cell]["out"]:
                    points += fixed_loads.get(net, [])
                    points += [where[j] for j, (c, _n, p) in enumerate(mapped) if j != index and net in p.values()]
                elif net in fixed:
                    points.append(fixed[net])
                elif net in drivers:
                    points.append(where[drivers[net]])
            moved.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        where = moved
    keep_out = [tuple(float(v) for v in region.split(",")) for region in args.keep_out]
    crowded = [tuple(float(v) for v in region.split(",")) for region in args.crowded]
    spares = {}
    for name, (master, x, y) in places.items():
        if not name.startswith("spare_g") or not master.startswith(KIT):
            continue
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keep_out):
            continue
        spares.setdefault(master, []).append((name, x, y))

    # Choose among the nearest spares of each type the set with the least total wire (half perimeter of each net)
    candidates = []
    for index, (cell, name, pins) in enumerate(mapped):
        options = [spare + (form,) for form in FORMS[cell[len(KIT):]] for spare in spares.get(KIT + form[0], [])]
        if not options:
            return None
        ideal = where[index]
        ranked = sorted(options, key=lambda spare: abs(spare[1] - ideal[0]) + abs(spare[2] - ideal[1]))
        candidates.append(ranked[:CANDIDATES])
    nets = {}
    for index, (cell, name, pins) in enumerate(mapped):
        for pin, net in pins.items():
            nets.setdefault(net, []).append(index)

    def wire(choice):
        total = 0.0
        for net, users in nets.items():
            xs = [choice[i][1] for i in users]
            ys = [choice[i][2] for i in users]
            if net in fixed:
                xs.append(fixed[net][0])
                ys.append(fixed[net][1])
            for point in fixed_loads.get(net, []):
                xs.append(point[0])
                ys.append(point[1])
            weight = FRONTIER_WEIGHT if net in fixed else 1.0
            middle = ((max(xs) + min(xs)) / 2, (max(ys) + min(ys)) / 2)
            if any(x0 <= middle[0] <= x1 and y0 <= middle[1] <= y1 for x0, y0, x1, y1 in crowded):
                weight *= CROWDED_WEIGHT
            total += weight * (max(xs) - min(xs) + max(ys) - min(ys))
        return total

    best = None
    for choice in itertools.product(*candidates):
        if len({spare[0] for spare in choice}) != len(choice):
            continue
        length = wire(choice)
        if best is None or length < best[0]:
            best = (length, choice)
    if best is None:
        return None
    return best[0], mapped, best[1], by_name, spares, work



def add_repeaters(args, frozen, places, spares, cells_used, output_net, load_point):
    """Buffer long new wire with spare buffers, in place.

    A spare drives at most REACH um to its farthest load, and a frontier net
    reaches its new loads through a spare buffer within FRONTIER_REACH um of
    its driver when they lie farther than that.
    """
    # A repeater is a spare buffer; an XOR2 or MUX2 with its other inputs on the tie net drove 230 um at 1.2 ns
    taken = {used["spare"] for used in cells_used}
    pool = [spare + (cell, pins) for cell, pins in REPEATERS.items()
            for spare in spares.get(KIT + cell, []) if spare[0] not in taken]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def take(spare):
        pool.remove(spare)
        return spare

    def repeater(spare, source, target):
        cell, (input_pin, output_pin) = spare[3], spare[4]
        return {"spare": spare[0], "cell": cell, "inputs": [[input_pin, source]], "output": [output_pin, target],
                "x": spare[1], "y": spare[2]}

    count = 0
    # Frontier nets with far new loads
    frontier_nets = sorted({net for used in cells_used for _pin, net in used["inputs"]
                            if not net.startswith(args.prefix)})
    for net in frontier_nets:
        driver = places[frozen.driver[net][0]][1:]
        loads = [(used, index) for used in cells_used for index, (_pin, n) in enumerate(used["inputs"]) if n == net]
        if max(distance(driver, (used["x"], used["y"])) for used, _i in loads) <= FRONTIER_REACH:
            continue
        near = [spare for spare in pool if distance(driver, spare[1:3]) <= FRONTIER_REACH]
        if not near:
            print(f"eco_map: WARNING: net {net} reaches far loads and no spare buffer lies near its driver")
            continue
        spare = take(min(near, key=lambda spare: distance(driver, spare[1:3])))
        count += 1
        buffered = f"{args.prefix}_r{count}"
        for used, index in loads:
            used["inputs"][index][1] = buffered
        cells_used.append(repeater(spare, net, buffered))
        print(f"eco_map: {spare[0]} buffers {net} for its new loads")

    # New nets longer than a spare can drive
    for used in list(cells_used):
        net = used["output"][1]
        loads = [(other, index) for other in cells_used for index, (_pin, n) in enumerate(other["inputs"]) if n == net]
        points = [(other["x"], other["y"]) for other, _i in loads] + ([load_point] if net == output_net else [])
        start = (used["x"], used["y"])
        if len(points) != 1 or distance(start, points[0]) <= REACH:
            continue
        target = points[0]
        current, here = net, start
        # Buffer a logic cell's far output in its own group first
        beside = [spare for spare in pool if distance(here, spare[1:3]) <= BESIDE]
        if used["cell"] not in REPEATERS and beside:
            spare = take(min(beside, key=lambda spare: distance(here, spare[1:3])))
            count += 1
            following = f"{args.prefix}_r{count}"
            cells_used.append(repeater(spare, current, following))
            print(f"eco_map: {spare[0]} buffers net {current} in its own group")
            current, here = following, spare[1:3]
        while distance(here, target) > REACH_BUFFER:
            steps = [spare for spare in pool if distance(here, spare[1:3]) <= REACH_BUFFER
                     and distance(spare[1:3], target) < distance(here, target)]
            if not steps:
                print(f"eco_map: WARNING: no spare buffer carries net {net} on towards ({target[0]:.0f}, {target[1]:.0f})")
                break
            spare = take(min(steps, key=lambda spare: distance(spare[1:3], target)))
            count += 1
            following = f"{args.prefix}_r{count}"
            cells_used.append(repeater(spare, current, following))
            print(f"eco_map: {spare[0]} repeats net {current}")
            current, here = following, spare[1:3]
        if current != net:
            if net == output_net:
                output_net = current
            for other, index in loads:
                other["inputs"][index][1] = current
    return output_net

if __name__ == "__main__":
    main()
