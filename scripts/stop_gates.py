#!/usr/bin/env python3
# ==============================================================================
# stop_gates.py
# Class 0 stop gates of a netlist, check and tie-off
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

OUTPUTS = 8
GATE_MASTER = "NOR2x1_ASAP7_75t_R"
GATE_PATH = "u_arbiter_{output}.u_stop_gate."
STOP_REGISTER = re.compile(r"^(?:u_egress_(\d)\.stop_q|stop_round\[(\d)\])(?:\$.*)?$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
CONE_LIMIT = 20000


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def default_libraries():
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
        paths += glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_DFFHQN*_{vt}_SS_nldm_FAKE.lib"))
    paths += [os.path.join(lib_dir, name) for name in ("fakeram7_64x256.lib", "fakeregfile_64x64.lib")]
    return sorted(paths)


def read_libraries(paths):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                text = source.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        starts = [m for m in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                direction = re.compile(r"\bdirection\s*:\s*\"?(\w+)").search(body, pin.end())
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body)
                              or "clock_gating_integrated_cell" in body)
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    if not cells:
        raise Unreadable("no cells in the libraries")
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [normalize(part) for part in expression[1:-1].split(",") if part.strip()]
    return [normalize(expression)] if expression else []


def read_netlist(path, top="almach_csw"):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if header is None:
        raise Unreadable(f"{path}: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    inputs = set()
    for names in re.findall(r"^\s*input\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        width, declared = names
        for name in declared.split(","):
            name = normalize(name)
            bits = re.match(r"\[(\d+):(\d+)\]", width.strip()) if width else None
            if bits:
                high, low = sorted((int(bits.group(1)), int(bits.group(2))), reverse=True)
                inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            inputs.add(name)

    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg", "supply0", "supply1"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?=,|$)", match.group(3), re.S):
            pins[pin] = split_nets(net)
        instances[normalize(match.group(2))] = {"master": master, "pins": pins,
                                                "span": (header.end() + match.start(3), header.end() + match.end(3))}
    if not instances:
        raise Unreadable(f"{path}: no instances in {top}")
    assigns = {}
    for lhs, rhs in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        assigns[normalize(lhs)] = normalize(rhs)
    return {"text": text, "instances": instances, "inputs": inputs, "assigns": assigns}


def connectivity(netlist, cells):
    drivers = {}
    loads = {}
    unknown = set()
    for name, instance in netlist["instances"].items():
        cell = cells.get(instance["master"])
        if cell is None:
            unknown.add(instance["master"])
            continue
        for pin, nets in instance["pins"].items():
            direction = cell["pins"].get(pin)
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                elif direction == "input":
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads, unknown


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def stop_gate(netlist, output):
    prefix = GATE_PATH.format(output=output)
    return sorted(name for name in netlist["instances"] if name.startswith(prefix))


# Registers, ports and constants that reach a net through logic
def cone(netlist, cells, drivers, net):
    sources = set()
    seen_nets = set()
    seen_cells = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if re.match(r"^\d*'[bh]", net):
            sources.add(("constant", net))
            continue
        if net in netlist["assigns"]:
            pending.append(netlist["assigns"][net])
            continue
        if net in netlist["inputs"]:
            sources.add(("port", net))
            continue
        if net not in drivers:
            sources.add(("undriven", net))
            continue
        name, _ = drivers[net]
        instance = netlist["instances"][name]
        cell = cells[instance["master"]]
        if cell["sequential"]:
            sources.add(("register", name))
            continue
        if name in seen_cells:
            continue
        seen_cells.add(name)
        if len(seen_cells) > CONE_LIMIT:
            raise Unreadable(f"cone of more than {CONE_LIMIT} cells")
        for pin, nets in instance["pins"].items():
            if cell["pins"].get(pin) == "input":
                pending.extend(nets)
    return sources


# Loads that are logic, passed through buffers and inverters
def logic_loads(netlist, loads, net, seen=None):
    seen = set() if seen is None else seen
    found = []
    for name, pin in loads.get(net, []):
        instance = netlist["instances"][name]
        if REPEATER.match(instance["master"]):
            if name in seen:
                continue
            seen.add(name)
            for out_pin, nets in instance["pins"].items():
                if out_pin == "Y":
                    for out in nets:
                        found += logic_loads(netlist, loads, out, seen)
        else:
            found.append((name, pin))
    return found


def stop_registers(sources):
    owners = {}
    for kind, name in sources:
        match = STOP_REGISTER.match(name) if kind == "register" else None
        if match:
            owner = int(match.group(1) if match.group(1) is not None else match.group(2))
            owners.setdefault(owner, set()).add("stop_q" if match.group(1) is not None else "stop_round")
    return owners


def check_output(netlist, cells, drivers, loads, output):
    gates = stop_gate(netlist, output)
    if len(gates) != 1:
        return False, f"{len(gates)} cells under {GATE_PATH.format(output=output)[:-1]}, not 1"
    name = gates[0]
    instance = netlist["instances"][name]
    if instance["master"] != GATE_MASTER:
        return False, f"{name} is {instance['master']}, not {GATE_MASTER}"
    pins = instance["pins"]
    if any(len(pins.get(pin, [])) != 1 for pin in ("A", "B", "Y")):
        return False, f"{name} has an open pin"

    used = logic_loads(netlist, loads, pins["Y"][0])
    if not used:
        return False, f"{name} Y ({pins['Y'][0]}) drives no logic"

    owners = stop_registers(cone(netlist, cells, drivers, pins["A"][0]))
    own = owners.pop(output, set())
    problems = []
    if own != {"stop_q", "stop_round"}:
        problems.append(f"A reaches {', '.join(sorted(own)) or 'no stop register'} of output {output}, "
                        f"not both stop_q and stop_round")
    if owners:
        problems.append(f"A reaches stop registers of output {', '.join(map(str, sorted(owners)))}")
    if stop_registers(cone(netlist, cells, drivers, pins["B"][0])):
        problems.append("B reaches a stop register")
    if problems:
        return False, f"{name}: " + "; ".join(problems)
    return True, f"{name} A on {pins['A'][0]} from stop_q and stop_round, Y drives {len(used)} logic pins"


def check(args):
    try:
        cells = read_libraries(args.lib or default_libraries())
        netlist = read_netlist(args.netlist)
        drivers, loads, unknown = connectivity(netlist, cells)
        if unknown:
            raise Unreadable(f"masters without a library cell: {', '.join(sorted(unknown)[:6])}")
    except Unreadable as error:
        print(f"FAIL inputs          {error}")
        print("stop gates: 0 passed, 1 failed")
        return 1
    print(f"PASS inputs          {args.netlist}: {len(netlist['instances'])} instances")

    failed = 0
    for output in range(OUTPUTS):
        try:
            ok, detail = check_output(netlist, cells, drivers, loads, output)
        except Unreadable as error:
            ok, detail = False, str(error)
        print(f"{'PASS' if ok else 'FAIL'} arbiter_{output}        {detail}")
        failed += 0 if ok else 1
    print(f"stop gates: {OUTPUTS - failed} passed, {failed} failed")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Tie-off
# ------------------------------------------------------------------------------

# A copy of the netlist with the A pin of every stop gate on a low constant,
# which is the class 0 change of the B stepping. A spare cluster's tie-low
# net is taken where the netlist has one, as the metal change would.
def tie(args):
    try:
        netlist = read_netlist(args.netlist)
    except Unreadable as error:
        print(f"tie: {error}")
        return 1
    text = netlist["text"]
    low = sorted({net for instance in netlist["instances"].values() if instance["master"].startswith("TIELO")
                  for net in instance["pins"].get("L", []) if re.match(r"^spare_\d+_low$", net)})
    constant = low[0] if low else "1'b0"

    edits = []
    for output in range(OUTPUTS):
        gates = stop_gate(netlist, output)
        if len(gates) != 1 or netlist["instances"][gates[0]]["master"] != GATE_MASTER:
            print(f"tie: arbiter {output} has no single stop gate ({len(gates)} cells)")
            return 1
        start, end = netlist["instances"][gates[0]]["span"]
        connections, count = re.subn(r"\.A\s*\(\s*[^()]*?\s*\)", f".A({constant})", text[start:end])
        if count != 1:
            print(f"tie: {gates[0]} has {count} A connections")
            return 1
        edits.append((start, end, connections))
    for start, end, connections in sorted(edits, reverse=True):
        text = text[:start] + connections + text[end:]
    with open(args.out, "w") as target:
        target.write(text)
    print(f"tie: A of {len(edits)} stop gates on {constant} in {args.out}")
    return 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("check")
    first.add_argument("--netlist", required=True)
    first.add_argument("--lib", action="append", default=[])
    second = commands.add_parser("tie")
    second.add_argument("--netlist", required=True)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else tie(args)


if __name__ == "__main__":
    sys.exit(main())
