#!/usr/bin/env python3
"""Scan chain tracer."""

import argparse
import re
import sys

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)u_[^.]*sync[^.]*\.stage1(\$|$)")
SPARE = re.compile(r"^spare_g\d+_")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.M)
STITCH_LINE = re.compile(r"chain (\d+), (\d+) flops, ends on (\S+)")


class TraceError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"^\s*module\s+(\S+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S)
        if body is None:
            raise TraceError(f"no module in {path}")
        self.top = body.group(1)
        text = body.group(2)

        # Index instances and net drivers
        self.masters = {}
        self.pins = {}
        self.driver = {}
        for master, name, connections in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            pins = {pin: net for pin, net in PIN.findall(connections)}
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net and not net.startswith("{"):
                    if net in self.driver:
                        raise TraceError(f"net {plain(net)} has two drivers")
                    self.driver[net] = (name, pin)
        for target, source in ASSIGN.findall(text):
            if target in self.driver:
                raise TraceError(f"net {plain(target)} has two drivers")
            self.driver[target] = ("assign", source)
        if not self.masters:
            raise TraceError(f"no cell instances in {path}")

    def scan_flop(self, name):
        return "SCD" in self.pins[name]

    def spare(self, name):
        return SPARE.match(plain(name)) is not None

    def clock_root(self, name):
        """Walk a flop's clock back through gates, buffers and inverters to a port."""
        net = self.pins[name].get("CLK")
        inverted = False
        for _ in range(64):
            if net is None:
                return None
            if net not in self.driver:
                return ("~" if inverted else "") + plain(net)
            instance, pin = self.driver[net]
            if instance == "assign":
                net = pin
                continue
            master = self.masters[instance]
            if CLOCK_GATE.match(master):
                net = self.pins[instance].get("CLK")
            elif BUFFER.match(master):
                net = self.pins[instance].get("A")
            elif INVERTER.match(master):
                net = self.pins[instance].get("A")
                inverted = not inverted
            else:
                return None
        return None

    def trace(self, index):
        """Walk back from scan_out[index] through buffers and SCD pins to scan_in[index]."""
        source = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        chain = []
        inverted = False
        seen = set()
        while net != source:
            if net in seen:
                raise TraceError(f"chain {index} loops at net {plain(net)}")
            seen.add(net)
            if net not in self.driver:
                raise TraceError(f"chain {index} stops at net {plain(net)}, which no cell drives "
                                 f"(after {len(chain)} flops from the output)")
            instance, pin = self.driver[net]
            if instance == "assign":
                net = pin
                continue
            master = self.masters[instance]
            pins = self.pins[instance]
            if self.scan_flop(instance):
                if pin == "Q_N":
                    inverted = not inverted
                elif pin != "Q":
                    raise TraceError(f"chain {index} leaves {plain(instance)} by pin {pin}")
                chain.append(instance)
                net = pins.get("SCD")
            elif BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inverted = not inverted
                net = pins.get("A")
            else:
                raise TraceError(f"chain {index} runs into {plain(instance)} ({master}), "
                                 f"which is neither a scan flop nor a buffer")
            if not net:
                raise TraceError(f"chain {index} has an open input at {plain(instance)}")
            if net.startswith("scan_in[") and net != source:
                raise TraceError(f"chain {index} starts at {net}")
        chain.reverse()
        return chain, inverted


def read_stitch_log(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.search(line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--clocks", default="clk,clk,clk,clk,clk,clk,clk,hclk",
                        help="expected clock of each chain, by index")
    parser.add_argument("--stitch-log", help="stitching log to compare with (optional)")
    parser.add_argument("--list", help="write every chain, one flop a line, to this file")
    parser.add_argument("--plusargs", help="write the testbench plusargs to this file")
    args = parser.parse_args()
    clocks = args.clocks.split(",")

    # Read the netlist
    try:
        netlist = Netlist(args.netlist)
    except (OSError, TraceError) as error:
        print(f"scan_chains: cannot read the netlist: {error}", file=sys.stderr)
        return 2
    scan_flops = [name for name in netlist.masters if netlist.scan_flop(name) and not netlist.spare(name)]
    spares = [name for name in netlist.masters if netlist.scan_flop(name) and netlist.spare(name)]
    print(f"scan_chains: {args.netlist}, top {netlist.top}, {len(netlist.masters)} instances, "
          f"{len(scan_flops)} scan flops and {len(spares)} spare flops")

    # Trace every chain
    failures = []
    chains = {}
    for index, expected_clock in enumerate(clocks):
        try:
            chain, inverted = netlist.trace(index)
        except TraceError as error:
            print(f"scan_chains: FAIL {error}")
            failures.append(f"chain {index} not traced")
            continue
        roots = {netlist.clock_root(name) for name in chain}
        clock = roots.pop() if len(roots) == 1 else None
        if clock is None or None in roots:
            names = ", ".join(sorted(str(root) for root in roots | {clock}))
            print(f"scan_chains: FAIL chain {index} has flops on several or untraced clocks ({names})")
            failures.append(f"chain {index} clock")
            clock = "mixed"
        elif clock != expected_clock:
            print(f"scan_chains: FAIL chain {index} shifts on {clock}, expected {expected_clock}")
            failures.append(f"chain {index} clock")
        chains[index] = (chain, inverted, clock)
        print(f"scan_chains: chain {index}, {len(chain)} flops on {clock}"
              f"{', inverting' if inverted else ''}, ends on {plain(chain[-1]) if chain else '-'}")

    # Check that every scan flop sits on exactly one chain
    placed = {}
    for index, (chain, _, _) in chains.items():
        for name in chain:
            if name in placed:
                print(f"scan_chains: FAIL {plain(name)} is on chains {placed[name]} and {index}")
                failures.append("shared flop")
            placed[name] = index
    if len(chains) == len(clocks):
        missing = [name for name in scan_flops if name not in placed]
        if missing:
            print(f"scan_chains: FAIL {len(missing)} scan flops are on no chain, "
                  f"first {plain(missing[0])}")
            failures.append("flops off the chains")

    # Report balance and chain ends
    lengths = [len(chain) for chain, _, _ in chains.values()]
    # Test time follows the longest chain, so it is given against the mean
    # length, as the floorplan check judges it; this listing only reports it.
    if lengths and max(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        excess = 100.0 * (max(lengths) - mean) / mean
        print(f"scan_chains: chains of {min(lengths)} to {max(lengths)} flops, "
              f"longest {excess:.1f}% above the mean of {mean:.1f}")
    synchronizer_ends = [index for index, (chain, _, _) in chains.items()
                         if chain and SYNCHRONIZER_FIRST_STAGE.search(plain(chain[-1]))]
    print(f"scan_chains: {len(synchronizer_ends)} chains end on a synchronizer first stage"
          f"{' (' + ', '.join(map(str, synchronizer_ends)) + ')' if synchronizer_ends else ''}")
    if synchronizer_ends:
        failures.append("synchronizer at a chain end")

    # Compare with the stitching log
    if args.stitch_log:
        try:
            stitched = read_stitch_log(args.stitch_log)
        except OSError as error:
            print(f"scan_chains: cannot read the stitching log: {error}", file=sys.stderr)
            return 2
        if not stitched:
            print(f"scan_chains: no chain lines in the stitching log {args.stitch_log}", file=sys.stderr)
            return 2
        for index, (chain, _, _) in chains.items():
            if index not in stitched:
                print(f"scan_chains: FAIL chain {index} is missing from the stitching log")
                failures.append("stitching log")
                continue
            length, last = stitched[index]
            if length != len(chain) or last != plain(chain[-1]):
                print(f"scan_chains: FAIL chain {index} differs from the stitching log "
                      f"({length} flops ending on {last})")
                failures.append("stitching log")
        if not any("stitching log" in failure for failure in failures):
            print(f"scan_chains: stitching log agrees on all {len(stitched)} chains")

    # Write the chain list and plusargs
    if args.list:
        with open(args.list, "w") as handle:
            for index, (chain, _, clock) in sorted(chains.items()):
                for position, name in enumerate(chain):
                    handle.write(f"{index} {position} {clock} {plain(name)}\n")
    if args.plusargs:
        words = []
        for index, (chain, inverted, clock) in sorted(chains.items()):
            words += [f"+length{index}={len(chain)}", f"+invert{index}={int(inverted)}",
                      f"+hclk{index}={int(clock == 'hclk')}"]
        with open(args.plusargs, "w") as handle:
            handle.write(" ".join(words) + "\n")

    if failures:
        print(f"scan_chains: FAIL, {len(failures)} check{'s' if len(failures) > 1 else ''} failed")
        return 1
    left_out = [name for name in spares if name not in placed]
    print(f"scan_chains: {len(chains)} chains traced, {len(left_out)} spare flops left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
