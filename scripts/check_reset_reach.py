#!/usr/bin/env python3
"""Core reset reach check."""

import argparse
import re
import sys
import tomllib

GROUPS_SKIPPED = {
    "timing", "internal_power", "leakage_power", "lu_table_template",
    "power_lut_template", "output_current_template", "normalized_driver_waveform",
    "receiver_capacitance", "output_ccb", "input_ccb", "operating_conditions",
    "wire_load", "dynamic_current", "intrinsic_parasitic", "leakage_current",
}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
            "supply0", "supply1", "tri", "wand", "wor"}


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read Liberty groups
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


SIGNIFICANT = re.compile(r"\s*(?:([A-Za-z_][\w.]*)\s*(:|\()|(\}))")
SIMPLE_VALUE = re.compile(r"\s*(\"(?:[^\"\\]|\\.)*\"|[^;\n]*?)\s*;")
GROUP_ARGS = re.compile(r"([^)]*)\)\s*(\{|;)?")
BRACE = re.compile(r"[{}]")


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    size = len(text)
    while position < size:
        match = SIGNIFICANT.match(text, position)
        if match is None:
            if text[position:].strip() == "":
                break
            raise CheckError(f"{path}: cannot parse near offset {position}")
        if match.group(3):
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            position = match.end()
            continue
        name, mark = match.group(1), match.group(2)
        position = match.end()
        if mark == ":":
            value = SIMPLE_VALUE.match(text, position)
            if value is None:
                raise CheckError(f"{path}: attribute {name} has no value")
            stack[-1].attributes[name] = value.group(1).strip().strip('"')
            position = value.end()
            continue
        arguments = GROUP_ARGS.match(text, position)
        if arguments is None:
            raise CheckError(f"{path}: group {name} is not closed")
        position = arguments.end()
        if arguments.group(2) != "{":
            continue
        if name in GROUPS_SKIPPED:
            depth = 1
            while depth:
                brace = BRACE.search(text, position)
                if brace is None:
                    raise CheckError(f"{path}: group {name} is not closed")
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            continue
        group = Group(name, arguments.group(1).strip().strip('"'))
        stack[-1].children.append(group)
        stack.append(group)
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


# Evaluate Liberty functions in three values
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"cannot parse function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if index != len(tokens):
        raise CheckError(f"cannot parse function {text!r}")
    return tree


def evaluate(tree, values):
    """Kleene logic: 0, 1 or None for unknown."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


def pins_of(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            pins_of(child, found)
    return found


def sensitized(tree, pin, values):
    """Whether the function can change with pin, for some value of its inputs that are not constant."""
    support = pins_of(tree)
    if pin not in support:
        return False
    free = sorted(name for name in support if name != pin and values.get(name) is None)
    fixed = {name: values[name] for name in support if name != pin and values.get(name) is not None}
    for code in range(1 << len(free)):
        trial = dict(fixed)
        for index, name in enumerate(free):
            trial[name] = (code >> index) & 1
        if evaluate(tree, {**trial, pin: 0}) != evaluate(tree, {**trial, pin: 1}):
            return True
    return False


# Describe each cell
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.state = None
        self.enable_pins = set()
        self.gated_output = None
        self.memory = False

    @property
    def sequential(self):
        return self.state is not None or self.enable_pins or self.memory


def bus_bits(name):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if match is None:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


def cells_of(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).children:
            for group in library.children:
                if group.kind != "cell":
                    continue
                cell = Cell(group.args)
                cell.memory = any(child.kind == "memory" for child in group.children)
                members = []
                for child in group.children:
                    if child.kind == "pin":
                        members.append((child.args, child))
                    elif child.kind == "bus":
                        for pin in child.children:
                            if pin.kind == "pin":
                                for bit in bus_bits(pin.args):
                                    members.append((bit, child))
                for name, pin in members:
                    direction = pin.attributes.get("direction")
                    if direction == "input":
                        cell.inputs.add(name)
                        if pin.attributes.get("clock_gate_enable_pin") == "true" or \
                           pin.attributes.get("clock_gate_test_pin") == "true":
                            cell.enable_pins.add(name)
                    elif direction == "output":
                        function = pin.attributes.get("function")
                        cell.outputs[name] = parse_function(function) if function else None
                        if pin.attributes.get("clock_gate_out_pin") == "true":
                            cell.gated_output = name
                for child in group.children:
                    if child.kind in ("ff", "latch"):
                        state = {}
                        for key in ("clear", "preset", "clocked_on", "next_state", "enable", "data_in"):
                            if key in child.attributes:
                                state[key] = parse_function(child.attributes[key])
                        cell.state = state
                cells[cell.name] = cell
    return cells


# Read the netlist
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{[^}]*\}|\\\S+\s*(?:\[\d+\])?|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+\s*(?:\[\d+\])?|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+\s*(?:\[\d+\])?|[\w$]+(?:\[\d+\])?|\d+'[bh][01xz]+)\s*;")
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]*);")


def net_name(text):
    text = text.strip()
    match = re.match(r"^(\\\S+)\s*(\[\d+\])?$", text)
    if match:
        return plain(match.group(1)) + (match.group(2) or "")
    return text


def constant_of(text):
    match = re.match(r"^\d*'b([01])$", text.strip())
    return int(match.group(1)) if match else None


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if body is None:
            raise CheckError(f"no module in {path}")
        if re.search(r"\bmodule\b", text[body.end():]):
            raise CheckError(f"{path} holds more than one module")
        self.top = body.group(1)
        text = body.group(3)

        # Declare ports and vectors
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        statements = [statement.strip() + ";" for statement in text.split(";")]
        for statement in statements:
            match = DECLARATION.match(statement)
            if match is None:
                continue
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name.strip())
                if not name:
                    continue
                bits = [name]
                if high is not None:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                    self.widths[name] = bits
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)

        # Connect instances
        self.master = {}
        self.connections = {}
        self.sinks = {}
        self.driver = {}
        self.constants = {}
        for statement in statements:
            if statement.startswith("assign"):
                match = ASSIGN.match(statement)
                if match is None:
                    raise CheckError(f"unparsed line: {statement[:120]}")
                target, source = net_name(match.group(1)), match.group(2)
                value = constant_of(source)
                if value is not None:
                    self.constants[target] = value
                else:
                    self.sinks.setdefault(net_name(source), []).append(("assign", target))
                continue
            if statement == ";" or DECLARATION.match(statement):
                continue
            match = INSTANCE.match(statement)
            if match is None or match.group(1) in KEYWORDS:
                raise CheckError(f"unparsed line: {statement[:120]}")
            master, name = match.group(1), plain(match.group(2))
            if master not in cells:
                # Fill and tap cells carry no signal and have no Liberty
                if PIN.findall(match.group(3)):
                    raise CheckError(f"{name}: no Liberty for {master}")
                continue
            cell = cells[master]
            pins = {}
            for pin, connection in PIN.findall(match.group(3)):
                connection = connection.strip()
                if connection.startswith("{"):
                    parts = [part.strip() for part in connection[1:-1].split(",")]
                    bits = [bit for bit in cell.inputs | set(cell.outputs) if bit.startswith(pin + "[")]
                    bits.sort(key=lambda bit: -int(bit[len(pin) + 1:-1]))
                    if len(bits) != len(parts):
                        raise CheckError(f"{name}.{pin}: {len(parts)} nets for {len(bits)} bits")
                    for bit, part in zip(bits, parts):
                        pins[bit] = part
                elif connection:
                    bits = [bit for bit in cell.inputs | set(cell.outputs) if bit.startswith(pin + "[")]
                    if bits:
                        vector = self.widths.get(net_name(connection))
                        if vector is None or len(vector) != len(bits):
                            raise CheckError(f"{name}.{pin}: cannot split {connection}")
                        bits.sort(key=lambda bit: -int(bit[len(pin) + 1:-1]))
                        pins.update(zip(bits, vector))
                    else:
                        pins[pin] = connection
            self.master[name] = cell
            self.connections[name] = {}
            for pin, connection in pins.items():
                value = constant_of(connection)
                if value is not None:
                    self.connections[name][pin] = ("const", value)
                    continue
                net = net_name(connection)
                self.connections[name][pin] = net
                if pin in cell.outputs:
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.sinks.setdefault(net, []).append((name, pin))
                else:
                    raise CheckError(f"{name}: {master} has no pin {pin}")
        if not self.master:
            raise CheckError(f"no cell instances in {path}")

    def pin_value(self, instance, pin, values):
        net = self.connections[instance].get(pin)
        if net is None:
            return None
        if isinstance(net, tuple):
            return net[1]
        return values.get(net)


# Propagate the case constants
def propagate_constants(netlist, case):
    values = dict(netlist.constants)
    for port, value in case.get("ports", {}).items():
        if port not in netlist.inputs:
            raise CheckError(f"case names port {port}, which the netlist lacks")
        values[port] = value
    for pattern, value in case.get("registers", {}).items():
        found = [instance for instance, cell in netlist.master.items()
                 if cell.state is not None and re.fullmatch(pattern, instance)]
        if len(found) != 1:
            raise CheckError(f"case register {pattern} matches {len(found)} cells, not one")
        cell = netlist.master[found[0]]
        for output, function in cell.outputs.items():
            net = netlist.connections[found[0]].get(output)
            if net is None or isinstance(net, tuple):
                continue
            inverted = function is not None and (function[0] == "not" or
                                                 (function[0] == "pin" and function[1].endswith("_N")))
            values[net] = 1 - value if inverted else value

    # Seed with tie cells, then follow the sinks of every constant net
    for instance, cell in netlist.master.items():
        if cell.inputs or cell.sequential:
            continue
        for output, function in cell.outputs.items():
            net = netlist.connections[instance].get(output)
            if function is not None and net and not isinstance(net, tuple):
                value = evaluate(function, {})
                if value is not None:
                    values.setdefault(net, value)
    work = list(values)
    while work:
        net = work.pop()
        for instance, pin in netlist.sinks.get(net, []):
            if instance == "assign":
                if pin not in values:
                    values[pin] = values[net]
                    work.append(pin)
                continue
            cell = netlist.master[instance]
            if cell.sequential:
                continue
            inputs = {name: netlist.pin_value(instance, name, values) for name in cell.inputs}
            for output, function in cell.outputs.items():
                target = netlist.connections[instance].get(output)
                if function is None or target is None or isinstance(target, tuple) or target in values:
                    continue
                value = evaluate(function, inputs)
                if value is not None:
                    values[target] = value
                    work.append(target)
    return values


# Trace the assertion
# Each changed net carries the set of its origins: the reset port, or a register that the reset clears. A net with
# one origin changes at most once as the reset asserts, since the other inputs on its way stay still.
def trace(netlist, values, source):
    if source not in netlist.inputs:
        raise CheckError(f"reset port {source} is not an input of {netlist.top}")
    origins = [source]
    origin_of = {}
    masks = {source: 1}
    work = [source]
    cleared = set()
    captures = set()
    while work:
        net = work.pop()
        mask = masks[net]
        for instance, pin in netlist.sinks.get(net, []):
            updates = []
            if instance == "assign":
                updates = [(pin, mask)]
            else:
                cell = netlist.master[instance]
                inputs = {name: netlist.pin_value(instance, name, values) for name in cell.inputs}
                state = cell.state or {}
                asynchronous = [state[key] for key in ("clear", "preset") if key in state]
                timed = [state[key] for key in ("next_state", "clocked_on", "enable", "data_in") if key in state]
                if any(sensitized(function, pin, inputs) for function in asynchronous):
                    if instance not in cleared:
                        cleared.add(instance)
                        origin_of[instance] = len(origins)
                        origins.append(instance)
                    bit = 1 << origin_of[instance]
                    updates = [(target, bit) for output, target in netlist.connections[instance].items()
                               if output in cell.outputs and not isinstance(target, tuple)]
                elif cell.memory:
                    captures.add((instance, pin, net))
                elif cell.gated_output:
                    # An enable counts unless another enable pin is held at 1, and the clock pin always counts
                    if not any(inputs.get(other) == 1 for other in cell.enable_pins - {pin}):
                        captures.add((instance, pin, net))
                elif state:
                    if any(sensitized(function, pin, inputs) for function in timed):
                        captures.add((instance, pin, net))
                    elif not any(pin in pins_of(function) for function in timed + asynchronous):
                        raise CheckError(f"{instance}: pin {pin} of {cell.name} has no role in its Liberty")
                elif cell.sequential:
                    raise CheckError(f"{instance}: {cell.name} is sequential but has no state in its Liberty")
                else:
                    for output, function in cell.outputs.items():
                        target = netlist.connections[instance].get(output)
                        if target is None or isinstance(target, tuple):
                            continue
                        if function is None:
                            raise CheckError(f"{instance}: output {output} of {cell.name} has no function")
                        if sensitized(function, pin, inputs):
                            updates.append((target, mask))
            for target, bits in updates:
                if values.get(target) is not None:
                    continue
                merged = masks.get(target, 0) | bits
                if merged != masks.get(target):
                    masks[target] = merged
                    work.append(target)
    ports = {net for net in masks if net in netlist.outputs}
    reached = [(instance, pin, masks[net]) for instance, pin, net in captures]
    return masks, cleared, reached, ports, origins


def origin_names(mask, origins):
    return [origins[index] for index in range(len(origins)) if (mask >> index) & 1]


# Find the flops behind a clock gate
def gated_flops(netlist, gate):
    cell = netlist.master[gate]
    start = netlist.connections[gate].get(cell.gated_output)
    flops = set()
    seen = set()
    work = [start] if start else []
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.sinks.get(net, []):
            if instance == "assign":
                work.append(pin)
                continue
            sink = netlist.master[instance]
            if sink.gated_output and pin not in sink.enable_pins:
                work.append(netlist.connections[instance].get(sink.gated_output))
            elif sink.sequential:
                flops.add(instance)
            elif len(sink.inputs) == 1:
                work.extend(net for output, net in netlist.connections[instance].items()
                            if output in sink.outputs and not isinstance(net, tuple))
            else:
                raise CheckError(f"the clock of {gate} passes {instance} ({sink.name}), which is not a buffer")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--show", type=int, default=40)
    arguments = parser.parse_args()

    try:
        with open(arguments.listing, "rb") as handle:
            listing = tomllib.load(handle)
        print(f"check_reset_reach: reading {len(arguments.liberty)} Liberty files")
        cells = cells_of(arguments.liberty)
        print(f"check_reset_reach: reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist, cells)
        case = listing.get("case", {})
        values = propagate_constants(netlist, case)
        source = listing.get("reset", {}).get("port")
        if not source:
            raise CheckError("the listing names no reset port")
        changed, cleared, captures, ports, origins = trace(netlist, values, source)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_reset_reach: FAIL, {error}", file=sys.stderr)
        return 1

    print(f"check_reset_reach: {len(netlist.master)} cells, {len(values)} constant nets in the case")
    print(f"check_reset_reach: the fall of {source} reaches {len(changed)} nets and clears "
          f"{len(cleared)} registers asynchronously")
    print(f"check_reset_reach: it reaches {len(ports)} output ports, which the interface lets fall with it")

    # Keep captures outside the core reset
    outside = []
    for instance, pin, mask in captures:
        if instance in cleared:
            continue
        cell = netlist.master[instance]
        behind = 0
        if cell.gated_output:
            flops = gated_flops(netlist, instance)
            if flops and flops <= cleared:
                continue
            behind = len(flops - cleared)
        outside.append((instance, pin, behind, mask))

    entries = listing.get("capture", [])
    matched = {index: [] for index in range(len(entries))}
    unlisted = []
    for instance, pin, behind, mask in sorted(outside):
        for index, entry in enumerate(entries):
            if re.fullmatch(entry["instances"], instance) and re.fullmatch(entry.get("pins", ".*"), pin):
                matched[index].append((instance, pin, behind, mask))
                break
        else:
            unlisted.append((instance, pin, behind, mask))

    failed = False
    for index, entry in enumerate(entries):
        found = matched[index]
        if not found:
            print(f"check_reset_reach: FAIL, listed captures '{entry['name']}' match nothing")
            failed = True
            continue
        print(f"check_reset_reach: listed '{entry['name']}': {len(found)} capture pins on "
              f"{len({instance for instance, _, _, _ in found})} cells ({entry['outcome']})")
        if entry.get("single_source", False):
            for instance, pin, _, mask in found:
                names = origin_names(mask, origins)
                if len(names) != 1:
                    print(f"check_reset_reach: FAIL, {instance}/{pin} of '{entry['name']}' changes with "
                          f"{len(names)} sources, not one: {', '.join(names[:6])}")
                    failed = True
            sources = sorted({origin_names(mask, origins)[0] for _, _, _, mask in found
                              if len(origin_names(mask, origins)) == 1})
            print(f"check_reset_reach:   each pin changes with one source: {', '.join(sources[:8])}"
                  f"{' ...' if len(sources) > 8 else ''}")
    for instance, pin, behind, mask in unlisted[:arguments.show]:
        extra = f", gating {behind} registers outside the core reset" if behind else ""
        count = len(origin_names(mask, origins))
        print(f"check_reset_reach: unlisted capture {instance}/{pin} ({netlist.master[instance].name}, "
              f"{count} source{'s' if count != 1 else ''}{extra})")
    if len(unlisted) > arguments.show:
        print(f"check_reset_reach: ... {len(unlisted) - arguments.show} more unlisted capture pins")
    if unlisted:
        groups = {}
        for instance, _, _, _ in unlisted:
            key = re.sub(r"(\[\d+\])?\$.*$|\[\d+\]$|_copy\d+$", "", instance)
            groups[key] = groups.get(key, 0) + 1
        for key, count in sorted(groups.items()):
            print(f"check_reset_reach: unlisted group {key}: {count}")
        print(f"check_reset_reach: FAIL, {len(unlisted)} capture pins outside the core reset see its "
              f"asynchronous assertion and are not listed")
        failed = True
    if failed:
        return 1
    print(f"check_reset_reach: PASS, every capture outside the core reset that its assertion reaches is listed "
          f"({sum(len(found) for found in matched.values())} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
