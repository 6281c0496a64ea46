#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py
# Chain lengths and inversions for the scan flush
# ==============================================================================

import argparse
import re
import sys

CHAINS = 12

FLOP = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_directions(cells_file):
    directions = {}
    try:
        text = open(cells_file).read()
    except OSError as error:
        raise Unreadable(f"{cells_file}: {error.strerror}")
    for module in re.finditer(r"^module (\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?([^;]+);", module.group(3), re.M):
            for name in names.split(","):
                pins[name.strip()] = kind
        directions[module.group(1)] = pins
    return directions


def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = re.search(r"^module\s+almach_csw\s*\(", text, re.M)
    if header is None:
        raise Unreadable(f"{path}: no module almach_csw")
    body = text[header.end():text.find("endmodule", header.end())]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = {pin: normalize(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)",
                                                                   match.group(3), re.S)}
        instances[normalize(match.group(2))] = (master, pins)
    assigns = [(normalize(lhs), normalize(rhs)) for lhs, rhs in
               re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M)]
    return text, instances, assigns


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def trace_chains(instances, assigns, directions):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for lhs, rhs in assigns:
        aliases.setdefault(rhs, []).append(lhs)

    def output_of(name):
        master, pins = instances[name]
        outs = [net for pin, net in pins.items() if directions.get(master, {}).get(pin) == "output"]
        return outs[0] if len(outs) == 1 else None

    # Next scan input or scan output reached from a net through repeaters,
    # with the inverters passed on the way
    def next_stops(net, chain, seen):
        stops = []
        if net == f"scan_out[{chain}]":
            stops.append(("PORT", 0))
        for alias in aliases.get(net, []):
            stops.extend(next_stops(alias, chain, seen))
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if FLOP.match(master) and pin == "SI":
                stops.append((name, 0))
            elif REPEATER.match(master) and name not in seen:
                seen.add(name)
                out = output_of(name)
                if out is not None:
                    inverting = 1 if master.startswith(("INV", "CKINV")) else 0
                    stops.extend((stop, inversions + inverting) for stop, inversions in next_stops(out, chain, seen))
        return stops

    traces = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops, inverters, problem = [], 0, None
        while True:
            stops = next_stops(net, chain, set())
            if len(stops) != 1:
                problem = f"{len(stops)} next stops after {len(flops)} flops"
                break
            stop, inversions = stops[0]
            inverters += inversions
            if stop == "PORT":
                break
            if stop in flops:
                problem = f"loop at {stop}"
                break
            flops.append(stop)
            net = output_of(stop)
            if net is None:
                problem = f"no single output on {stop}"
                break
        traces[chain] = (flops, inverters, problem)
    return traces


def read_chain_list(path):
    lengths = {}
    try:
        for line in open(path):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                lengths[int(fields[0])] = int(fields[1])
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if sorted(lengths) != list(range(CHAINS)):
        raise Unreadable(f"{path}: chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# The expected length is the one that the stitching wrote, so a flop lost
# from a chain shows in the flush. The trace gives only the inversions: every
# scan flop of the kit drives QN, and an inverter on the way adds one more.
def prepare(args):
    lengths = read_chain_list(args.chains)
    directions = read_directions(args.cells)
    _, instances, assigns = read_netlist(args.netlist)
    traces = trace_chains(instances, assigns, directions)
    with open(args.plusargs, "w") as target:
        for chain in range(CHAINS):
            flops, inverters, problem = traces[chain]
            length = lengths[chain]
            invert = (length + inverters) % 2
            target.write(f"+length{chain}={length}\n+invert{chain}={invert}\n")
            note = f"trace stops: {problem}" if problem else f"traced {len(flops)} flops, {inverters} inverters"
            if not problem and len(flops) != length:
                note += f", not the {length} stitched"
            print(f"scan chain {chain:2d}: length {length}, inverted {invert}; {note}")
    return 0


# A copy of the netlist in which one flop in the middle of the chain takes
# its scan input from a constant
def break_chain(args):
    directions = read_directions(args.cells)
    text, instances, assigns = read_netlist(args.netlist)
    flops = trace_chains(instances, assigns, directions)[args.chain][0]
    if len(flops) < 3:
        raise Unreadable(f"chain {args.chain} traces only {len(flops)} flops")
    victim = flops[len(flops) // 2]
    name = re.escape(victim)
    pattern = re.compile(r"((?:\\" + name + r"\s|\b" + name + r"\b)\s*\([^;]*?\.SI\()\s*[^()]*?\s*(\))", re.S)
    copy, count = pattern.subn(lambda m: m.group(1) + "1'b0" + m.group(2), text, count=1)
    if count != 1:
        raise Unreadable(f"no SI connection of {victim} found")
    with open(args.out, "w") as target:
        target.write(copy)
    print(f"scan chain {args.chain}: SI of {victim}, flop {len(flops) // 2 + 1} of {len(flops)}, tied low in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--cells", required=True)
    first.add_argument("--plusargs", required=True)
    second = commands.add_parser("break")
    second.add_argument("--netlist", required=True)
    second.add_argument("--cells", required=True)
    second.add_argument("--chain", type=int, default=4)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else break_chain(args)
    except Unreadable as error:
        print(f"scan flush: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
