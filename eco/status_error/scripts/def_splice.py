#!/usr/bin/env python3
"""Splice routed nets into a layout.

Usage: def_splice.py BASE_DEF ROUTED_DEF NET_LIST TECH_LEF LAYERS OUT_DEF

Takes the wiring of each net in NET_LIST that differs between the two files
from ROUTED_DEF and puts it in place of that net's entry in BASE_DEF. Every
other line of BASE_DEF is kept as it is. A net of the list must have the same
pins in both files, and the wiring taken may use only the layers in LAYERS
(comma-separated, cut layers included) and vias made of them. Vias that
ROUTED_DEF defines and BASE_DEF lacks are added.
"""
import re
import sys


def fail(message):
    print(f"def_splice: FAIL: {message}")
    sys.exit(1)


def sections(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        return None, None
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        fail(f"{name} has no end")
    return start, end


def entries(lines, start, end):
    """Name -> (first line, last line) of each entry between the section's header and end."""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            fail(f"unexpected line {index + 1}: {line.strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index)
        index += 1
    return found


def via_layers(lines):
    """Via name -> set of layers, from a DEF VIAS section or a LEF's VIA blocks."""
    layers = {}
    start, end = sections(lines, "VIAS")
    if start is not None:
        for name, (first, last) in entries(lines, start, end).items():
            text = " ".join(lines[first:last + 1])
            found = set(re.findall(r"\+ RECT (\S+)", text))
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if match:
                found |= set(match.groups())
            layers[name] = found
    return layers


def lef_via_layers(path):
    layers = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*VIA (\S+)", line)
        if match:
            name = match.group(1)
            layers[name] = set()
            continue
        if name is not None:
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layers[name].add(match.group(1))
            elif re.match(rf"\s*END {re.escape(name)}\b", line):
                name = None
    return layers


def pins(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 7:
        fail(__doc__.strip().splitlines()[2])
    base_path, routed_path, list_path, lef_path, allowed_text, out_path = sys.argv[1:]
    allowed = set(allowed_text.split(","))
    base = open(base_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    names = [line.strip() for line in open(list_path) if line.strip()]
    if not names:
        fail(f"{list_path} names no net")

    # Vias
    known = lef_via_layers(lef_path)
    base_vias = via_layers(base)
    routed_vias = via_layers(routed)
    known.update(base_vias)
    added_vias = {}
    for name, layers in routed_vias.items():
        if name in base_vias:
            if base_vias[name] != layers:
                fail(f"via {name} differs between the two files")
        else:
            added_vias[name] = layers
            known[name] = layers

    # Nets
    base_start, base_end = sections(base, "NETS")
    routed_start, routed_end = sections(routed, "NETS")
    base_nets = entries(base, base_start, base_end)
    routed_nets = entries(routed, routed_start, routed_end)
    replaced = {}
    for name in names:
        if name not in base_nets or name not in routed_nets:
            fail(f"net {name} is missing from one of the files")
        first, last = base_nets[name]
        old_text = "\n".join(base[first:last + 1])
        first, last = routed_nets[name]
        new_lines = routed[first:last + 1]
        new_text = "\n".join(new_lines)
        if new_text == old_text:
            continue
        if pins(old_text) != pins(new_text):
            fail(f"net {name} has other pins in {routed_path}")
        if "+ ROUTED" not in new_text:
            fail(f"net {name} is not routed in {routed_path}")
        used = set()
        wiring = new_text.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
        for statement in re.split(r"\bNEW\b", wiring):
            words = re.sub(r"\([^()]*\)", " ", statement).split()
            if not words:
                continue
            used.add(words[0])
            skip = False
            for word in words[1:]:
                if skip:
                    skip = False
                    continue
                if word in ("MASK", "TAPERRULE", "STYLE"):
                    skip = True
                    continue
                if word in ("TAPER", "RECT", "VIRTUAL"):
                    continue
                if word not in known:
                    fail(f"net {name} uses {word}, which is neither a via nor a keyword")
                used |= known[word]
        if not used <= allowed:
            fail(f"net {name} uses {', '.join(sorted(used - allowed))}, outside {allowed_text}")
        replaced[name] = new_lines

    # Write the spliced file
    out = []
    skip_until = -1
    starts = {first: name for name, (first, last) in base_nets.items() if name in replaced}
    ends = {name: last for name, (first, last) in base_nets.items()}
    via_start, via_end = sections(base, "VIAS")
    for index, line in enumerate(base):
        if index <= skip_until:
            continue
        if index in starts:
            out.extend(replaced[starts[index]])
            skip_until = ends[starts[index]]
            continue
        if added_vias and index == via_end:
            start, end = sections(routed, "VIAS")
            for name, (first, last) in entries(routed, start, end).items():
                if name in added_vias:
                    out.extend(routed[first:last + 1])
        if added_vias and index == via_start:
            count = int(re.search(r"VIAS (\d+)", line).group(1)) + len(added_vias)
            line = f"VIAS {count} ;"
        out.append(line)
    if added_vias and via_start is None:
        fail("the base file has no VIAS section for the added vias")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_splice: {len(replaced)} of {len(names)} nets spliced, {len(added_vias)} vias added, wrote {out_path}")


if __name__ == "__main__":
    main()
