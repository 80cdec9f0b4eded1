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
        outs, inputs = {}, []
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
        cells[match.group(1)] = {"out": outs, "inputs": inputs, "seq": seq, "text": text[match.start():end]}
    return header, cells


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, function, "eval")


# Gate-level Verilog
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
CANDIDATES = 4
# Wire on a frontier net counts ten times, since its driver was sized for its present loads
FRONTIER_WEIGHT = 10.0
# Longest new wire for a spare of drive 2 at the slow corner, and for an existing driver's new branch
# Routes in the band run up to twice the distance, and a NOR2 or A21OI of drive 2 passed 0.75 ns of slew at
# 250 um of wire there.
REACH = 280.0
FRONTIER_REACH = 150.0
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
                    self.values[current] = random.Random(repr(key)).getrandbits(WIDTH)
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
        known.setdefault(value, net)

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

    plans = [plan_cut(args, cells, header, frozen, places, work, frontier, gates, root, port, cut)
             for cut in cuts]
    best = min(plans, key=lambda plan: plan[0])
    print(f"eco_map: cut at {best[2]}, least weighted wire of all cuts")
    pathlib.Path(args.table).write_text("\n".join(best[1]) + "\n")
    print("\n".join(best[1]))
    print(f"eco_map: wrote {args.table}")


def plan_cut(args, cells, header, frozen, places, work, frontier, gates, root, port, cut):
    """Map the change onto spares for one cut: total wire, table lines and a label."""
    load_name, load_pin, feed, inverted = cut
    patched = args.patched_netlist
    # 3. The patch as a module over the frontier, mapped on the spare cells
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
    for net, cell, pin, pins in gates:
        function = cells[cell]["out"][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        function = re.sub(r"\b([A-Z]\w*)\b", lambda m: verilog_name(pins[m.group(1)]), function)
        lines.append(f"  assign {verilog_name(net)} = {function};")
    if feed not in inputs:
        inputs.append(feed)
    if inverted:
        lines.append(f"  assign y = {verilog_name('F:' + feed)} & ~{verilog_name(root)};")
    else:
        lines.append(f"  assign y = {verilog_name('F:' + feed)} | {verilog_name(root)};")
    ports = [verilog_name("F:" + net) for net in inputs]
    module = ["module eco_patch (" + ", ".join(ports + ["y"]) + ");"]
    module += [f"  input {p};" for p in ports] + ["  output y;"]
    module += [f"  wire {names[n]};" for n in names if not n.startswith("F:")]
    module += lines + ["endmodule", ""]
    work = work / f"cut_{load_name}"
    work.mkdir(parents=True, exist_ok=True)
    (work / "eco_patch.v").write_text("\n".join(module))
    # Map on every library of spare cells with at most one type left out, and keep the least weighted wire
    # One type fewer can let ABC use cells of which the nearest groups still have one.
    results = []
    for left_out in [None] + [t for t in SPARE_TYPES if t not in ("inv_2", "buf_2")]:
        types = [t for t in SPARE_TYPES if t != left_out]
        variant = work / f"without_{left_out}" if left_out else work / "all"
        variant.mkdir(parents=True, exist_ok=True)
        result = map_and_place(args, cells, header, frozen, places, variant, types, names, fixed_inputs=None,
                               load_name=load_name)
        if result is not None:
            results.append(result)
    if not results:
        fail(f"no mapping fits the spares for the cut at {load_name}/{load_pin}")
    cost, mapped, choice, by_name, spares, variant = min(results, key=lambda r: r[0])
    print(f"eco_map: cut at {load_name}/{load_pin}: {len(mapped)} cells from {variant.name}, "
          f"least weighted wire {cost:.0f} um")

    def net_of(name):
        key = by_name.get(name, "")
        return key[2:] if key.startswith("F:") else None

    best = (cost, choice)
    internal = {}
    rows = []
    for index, (cell, name, pins) in enumerate(mapped):
        spare, x, y = best[1][index]
        output_pin = [p for p in pins if p in cells[cell]["out"]][0]
        out_name = pins[output_pin]
        out_net = f"{args.prefix}_{port.replace('[', '').replace(']', '')}" if out_name == "y" \
            else f"{args.prefix}_n{index}"
        internal[out_name] = out_net
        rows.append([spare, cell[len(KIT):], pins, output_pin, out_net, x, y])
    cells_used = []
    for spare, cell, pins, output_pin, out_net, x, y in rows:
        connections = []
        for pin in cells[KIT + cell]["inputs"]:
            name = pins[pin]
            net = internal.get(name) or net_of(name)
            if net is None:
                fail(f"input {pin} of {spare} is on no known net ({name})")
            connections.append([pin, net])
        cells_used.append({"spare": spare, "cell": cell, "inputs": connections, "output": [output_pin, out_net],
                           "x": x, "y": y})
    load_net = add_repeaters(args, frozen, places, spares, cells_used, internal["y"], places[load_name][1:])
    table = [f"# Generated by scripts/eco_map.py from {args.patched} and {args.frozen}; do not edit",
             "spare,function,inputs,output,x_um,y_um"]
    for used in cells_used:
        inputs = " ".join(f"{pin}={net}" for pin, net in used["inputs"])
        table.append(f"{used['spare']},{used['cell']},{inputs},{used['output'][0]}={used['output'][1]},"
                     f"{used['x']:.2f},{used['y']:.2f}")
    # The cut cell keeps its place and output, and takes the new net on its input
    load_x, load_y = places[load_name][1:]
    load_cell, load_pins = frozen.instances[load_name]
    load_output = [p for p in load_pins if p in cells[load_cell]["out"]][0]
    table.append(f"{load_name},{load_cell[len(KIT):]},{load_pin}={load_net},"
                 f"{load_output}={load_pins[load_output]},{load_x:.2f},{load_y:.2f}")
    return best[0], table, f"{load_name}/{load_pin}"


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
        if not spares.get(cell):
            return None
        ideal = where[index]
        ranked = sorted(spares[cell], key=lambda spare: abs(spare[1] - ideal[0]) + abs(spare[2] - ideal[1]))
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
        while distance(here, target) > REACH:
            steps = [spare for spare in pool if distance(here, spare[1:3]) <= REACH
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
