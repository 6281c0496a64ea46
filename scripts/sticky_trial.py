#!/usr/bin/env python3
# ==============================================================================
# sticky_trial.py
# Depth flag on spare cells, netlist copy
# ==============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import sys

from stop_gates import Unreadable, read_netlist

CELL_LIMIT = 30
VECTORS = 4096
SEED = 18
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")


# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

# Nets that the change taps, each a function of named registers of A. The
# polarity that a gate needs is asked for with the suffix _n.
TAPS = {
    "count_4":   "link_count[4], the link stage's count of the linked output",
    "count_5":   "link_count[5]",
    "count_6":   "link_count[6]",
    "count_7":   "link_count[7]",
    "count_8":   "link_count[8]",
    "link":      "link_valid",
    "load":      "load enable of the ring access registers",
    "packet":    "packet[3][2], bit 18 of the ring write data",
    "write":     "ring write of ERROR (write_made and address 0x01)",
    "address":   "ring access address 0x01",
    "made":      "access_made",
    "reset":     "released clk-domain reset, rst_n of the logic",
}

# Spare gates in order: instance, master, output net, inputs. An input names
# a tap, a new net or a spare flop's output (its scan net).
GATES = [
    ("spare_116_nand2", "NAND2x1", "sticky_count_high",
     {"A": "count_8_n", "B": "count_6_n"}),
    ("spare_116_ao22", "AO22x1", "sticky_count_upper",
     {"A1": "count_5", "A2": "count_4", "B1": "count_7", "B2": "count_7"}),
    ("spare_116_aoi22", "AOI22x1", "sticky_set_n",
     {"A1": "link", "A2": "sticky_count_high", "B1": "link", "B2": "sticky_count_upper"}),
    ("spare_073_aoi22", "AOI22x1", "sticky_data",
     {"A1": "load", "A2": "packet_n", "B1": "load_n", "B2": "@spare_073_flop0"}),
    ("spare_036_nor2", "NOR2x1", "sticky_clear",
     {"A": "write_n", "B": "@spare_073_flop0"}),
    ("spare_117_ao22", "AO22x1", "sticky_hold_n",
     {"A1": "sticky_set_n", "A2": "@spare_116_flop0", "B1": "sticky_set_n", "B2": "sticky_clear"}),
    ("spare_117_nor2", "NOR2x1", "sticky_next",
     {"A": "reset_n", "B": "sticky_hold_n"}),
    ("spare_116_nor2", "NOR2x1", "sticky_read",
     {"A": "address_n", "B": "@spare_116_flop0"}),
    ("spare_073_ao22", "AO22x1", "sticky_answer",
     {"A1": "sticky_read", "A2": "made", "B1": "&answer", "B2": "&answer"}),
]

# Spare flops: instance and the net on D. QN keeps its scan net, which
# carries the complement of the register.
FLOPS = [
    ("spare_073_flop0", "sticky_data"),
    ("spare_116_flop0", "sticky_next"),
]

# The D pin of answer_data[18] moves from its own logic (&answer) to the
# gate that adds ERROR bit 18 for address 0x01.
BREAKS = [
    ("u_ring.answer_data[18]", "D", "answer", "sticky_answer"),
]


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
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            functions = {}
            heads = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            for number, head in enumerate(heads):
                stop = heads[number + 1].start() if number + 1 < len(heads) else len(body)
                group = body[head.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
                if direction:
                    pins[head.group(1)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                if function:
                    functions[head.group(1)] = function.group(1)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body)
                              or "clock_gating_integrated_cell" in body)
            cells[match.group(1)] = {"pins": pins, "functions": functions, "sequential": sequential}
    if not cells:
        raise Unreadable("no cells in the libraries")
    return cells


# A Liberty function as a Python expression over whole words of vectors
def expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s~&|^()]", text):
        raise Unreadable(f"function {function!r} not read")
    return "(" + text.strip() + ")"


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_places(path):
    places = {}
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    inside = False
    name = None
    with source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if head:
                name = head.group(1).replace("\\", "")
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if place and name:
                places[name] = (int(place.group(1)), int(place.group(2)))
    if not places:
        raise Unreadable(f"{path}: no placed components")
    units = 1000
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
                break
            if line.startswith("COMPONENTS"):
                break
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


# ------------------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------------------

class Logic:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        unknown = sorted({instance["master"] for instance in netlist["instances"].values()
                          if instance["master"] not in cells})
        if unknown:
            raise Unreadable(f"masters without a library cell: {', '.join(unknown[:6])}")
        for name, instance in netlist["instances"].items():
            cell = cells[instance["master"]]
            for pin, nets in instance["pins"].items():
                if cell["pins"].get(pin) == "output":
                    for net in nets:
                        self.drivers[net] = (name, pin)
        self.registers = {}
        for name, instance in netlist["instances"].items():
            cell = cells[instance["master"]]
            if cell["sequential"] and "QN" in instance["pins"] and instance["pins"]["QN"]:
                self.registers[name.split("$")[0]] = (name, instance["pins"]["QN"][0])

    def combinational(self, name):
        cell = self.cells[self.netlist["instances"][name]["master"]]
        return not cell["sequential"] and bool(cell["functions"])

    def order(self):
        instances = self.netlist["instances"]
        logic = [name for name in instances if self.combinational(name)]
        waiting = {}
        after = {}
        for name in logic:
            instance = instances[name]
            cell = self.cells[instance["master"]]
            count = 0
            for pin, nets in instance["pins"].items():
                if cell["pins"].get(pin) != "input":
                    continue
                for net in nets:
                    driver = self.drivers.get(net)
                    if driver and self.combinational(driver[0]):
                        count += 1
                        after.setdefault(driver[0], []).append(name)
            waiting[name] = count
        ready = [name for name in logic if waiting[name] == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for later in after.get(name, []):
                waiting[later] -= 1
                if waiting[later] == 0:
                    ready.append(later)
        if len(ordered) != len(logic):
            raise Unreadable(f"combinational loop through {len(logic) - len(ordered)} cells")
        return ordered

    # Every net's value over the vectors, from random register and port values
    def simulate(self, width, generator, fixed):
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for name, instance in self.netlist["instances"].items():
            cell = self.cells[instance["master"]]
            if self.combinational(name):
                continue
            for pin, nets in instance["pins"].items():
                if cell["pins"].get(pin) == "output":
                    for net in nets:
                        values[net] = generator.getrandbits(width)
        for net in self.netlist["inputs"]:
            values[net] = generator.getrandbits(width)
        for register, value in fixed.items():
            values[self.register_net(register)] = ~value & mask
        for name in self.order():
            instance = self.netlist["instances"][name]
            cell = self.cells[instance["master"]]
            scope = {}
            for pin, direction in cell["pins"].items():
                if direction == "input":
                    nets = instance["pins"].get(pin) or ["1'b0"]
                    if nets[0] not in values:
                        raise Unreadable(f"{name} {pin}: net {nets[0]} has no driver")
                    scope[pin] = values[nets[0]]
            for pin, function in cell["functions"].items():
                if cell["pins"].get(pin) == "output" and instance["pins"].get(pin):
                    values[instance["pins"][pin][0]] = eval(expression(function), {}, scope) & mask
        return values

    def register_net(self, register):
        if register not in self.registers:
            raise Unreadable(f"no register {register}")
        return self.registers[register][1]

    # The repeater tree that a net belongs to is named by the net at its root.
    def root(self, net):
        seen = 0
        while net in self.drivers and seen < 64:
            name, _ = self.drivers[net]
            instance = self.netlist["instances"][name]
            if not REPEATER.match(instance["master"]):
                break
            net = instance["pins"]["A"][0]
            seen += 1
        return net


# Values of A's registers as the RTL names them (QN holds the complement)
def register_values(logic, values, width):
    mask = (1 << width) - 1

    def value(register):
        return ~values[logic.register_net(register)] & mask
    return value


def targets(value, width):
    mask = (1 << width) - 1
    found = {}

    destination = [value(f"u_queue.link_dest[{output}]") for output in range(8)]
    for bit in range(4, 9):
        selected = 0
        for output in range(8):
            count = value(f"u_queue.count[{9 * output + bit}]")
            selected = (selected & ~destination[output]) | (destination[output] & count)
        found[f"count_{bit}"] = selected & mask

    address = [value(f"u_ring.access_addr[{bit}]") for bit in range(8)]
    first = address[0]
    for bit in range(1, 8):
        first &= ~address[bit]
    made = value("u_ring.accessing") & value("u_ring.armed") & value("u_frame.run")

    found["link"] = value("u_queue.link_valid")
    found["load"] = value("u_ring.u_request_sync.q") & ~(value("u_ring.acknowledge") | value("u_ring.accessing")) & mask
    found["packet"] = value("u_ring.packet[26]")
    found["write"] = made & value("u_ring.access_write") & first & mask
    found["address"] = first & mask
    found["made"] = made
    found["reset"] = value("u_reset_core.rst_n_out")
    return found


# ------------------------------------------------------------------------------
# Trial
# ------------------------------------------------------------------------------

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def spare_checks(instances):
    problems = []
    for name, master, _, _ in GATES:
        instance = instances.get(name)
        if instance is None or not instance["master"].startswith(master + "_"):
            problems.append(f"{name}: {'missing' if instance is None else instance['master']}, not {master}")
        elif any(not re.match(r"^spare_\d+_low$", net) for nets in instance["pins"].values() for net in nets):
            problems.append(f"{name} is already in use")
    for name, _ in FLOPS:
        instance = instances.get(name)
        if instance is None or not instance["master"].startswith("SDFHx1_"):
            problems.append(f"{name}: {'missing' if instance is None else instance['master']}, not SDFHx1")
        elif not all(re.match(r"^spare_\d+_low$", net) for net in instance["pins"].get("D", [])):
            problems.append(f"{name}: D is already in use")
    return problems


# Nets of each tap in both polarities, each from one repeater tree. Logic
# elsewhere can equal a register (the reset ANDed with a value that is
# always 1), so a register's own tree is taken first, else the largest.
def tap_nets(logic, values, wanted, mask):
    by_value = {}
    for net, value in values.items():
        if net in logic.drivers:
            by_value.setdefault(value, []).append(net)
    found = {}
    for tap, value in wanted.items():
        for suffix, target in (("", value), ("_n", ~value & mask)):
            trees = {}
            for net in by_value.get(target, []):
                trees.setdefault(logic.root(net), []).append(net)
            roots = sorted(trees, key=lambda root: (root not in logic.drivers
                                                    or logic.combinational(logic.drivers[root][0]),
                                                    -len(trees[root]), root))
            found[tap + suffix] = sorted(trees[roots[0]]) if roots else []
    return found


def spot(places, name):
    place = places.get(name)
    return f"{place[0]:.3f} {place[1]:.3f}" if place else "unplaced"


def trial(args):
    try:
        cells = read_libraries(args.lib or default_libraries())
        netlist = read_netlist(args.netlist)
        places = read_places(args.def_file)
        logic = Logic(netlist, cells)
    except Unreadable as error:
        print(f"FAIL inputs          {error}")
        print("sticky trial: 0 passed, 1 failed")
        return 1
    print(f"PASS inputs          {args.netlist}: {len(netlist['instances'])} instances, "
          f"{len(places)} placed in {args.def_file}")
    instances = netlist["instances"]

    problems = spare_checks(instances)
    for problem in problems:
        print(f"FAIL spare           {problem}")
    if problems:
        print(f"sticky trial: 0 passed, {len(problems)} failed")
        return 1

    # Half of the vectors hold access address 0x01, so that its decodes are
    # seen at all.
    generator = random.Random(SEED)
    mask = (1 << VECTORS) - 1
    first = generator.getrandbits(VECTORS)
    fixed = {}
    try:
        for bit in range(8):
            spread = generator.getrandbits(VECTORS) & ~first
            fixed[f"u_ring.access_addr[{bit}]"] = spread | (first if bit == 0 else 0)
        values = logic.simulate(VECTORS, generator, fixed)
        wanted = targets(register_values(logic, values, VECTORS), VECTORS)
        registers = {register: logic.registers[register] for register, _, _, _ in BREAKS}
    except (Unreadable, KeyError) as error:
        print(f"FAIL logic           {error}")
        print("sticky trial: 0 passed, 1 failed")
        return 1
    failed = 0
    for tap, value in wanted.items():
        if value in (0, mask):
            print(f"FAIL tap {tap:11s} the vectors never toggle {TAPS[tap]}")
            failed += 1
    found = tap_nets(logic, values, wanted, mask)

    # Each gate pin takes the nearest net of its tap.
    connections = {}
    for name, _, output, inputs in GATES:
        place = places.get(name, (0.0, 0.0))
        pins = []
        for pin, source in inputs.items():
            if source.startswith("@"):
                net = instances[source[1:]]["pins"]["QN"][0]
            elif source.startswith("&"):
                register, break_pin, _, _ = next(entry for entry in BREAKS if entry[2] == source[1:])
                net = instances[registers[register][0]]["pins"][break_pin][0]
            elif source.startswith("sticky_"):
                net = source
            elif found.get(source):
                net = min(found[source], key=lambda candidate: distance(
                    places.get(logic.drivers[candidate][0], (1e9, 1e9)), place))
                driver, driver_pin = logic.drivers[net]
                print(f"PASS tap {source:11s} {name}/{pin} on {net} from {driver}/{driver_pin} "
                      f"({instances[driver]['master']}) at {spot(places, driver)}")
            else:
                tap = source[:-2] if source.endswith("_n") else source
                form = "inverted" if source.endswith("_n") else "true"
                print(f"FAIL tap {tap:11s} no {form} net of {TAPS[tap]}")
                failed += 1
                continue
            pins.append(f".{pin}({net})")
        pins.append(f".Y({output})")
        connections[name] = pins
    if failed:
        print(f"sticky trial: 0 passed, {failed} failed")
        return 1

    # Netlist copy
    text = netlist["text"]
    edits = []
    for name, _, _, _ in GATES:
        start, end = instances[name]["span"]
        edits.append((start, end, ", ".join(connections[name])))
        print(f"PASS gate {name:16s} {instances[name]['master']} at {spot(places, name)}: "
              f"{', '.join(connections[name])}")
    moves = [(name, "D", net) for name, net in FLOPS]
    moves += [(registers[register][0], pin, net) for register, pin, _, net in BREAKS]
    for name, pin, net in moves:
        start, end = instances[name]["span"]
        old = instances[name]["pins"][pin][0]
        body, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end])
        if count != 1:
            print(f"FAIL copy            {name} has {count} {pin} connections")
            return 1
        edits.append((start, end, body))
        print(f"PASS move {name}/{pin} at {spot(places, name)}: from {old} to {net}")
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    if first_wire is None:
        print("FAIL copy            no wire declaration to follow")
        return 1
    wires = "".join(f" wire {output};\n" for _, _, output, _ in GATES)
    text = text[:first_wire.start()] + "\n" + wires.rstrip("\n") + text[first_wire.start():]
    with open(args.out, "w") as target:
        target.write(text)

    used = len(GATES) + len(FLOPS)
    verdict = "PASS" if used <= CELL_LIMIT else "FAIL"
    print(f"{verdict} cells           {len(GATES)} gates and {len(FLOPS)} flops, {used} of {CELL_LIMIT}")
    print(f"sticky trial: copy in {args.out}")
    return 0 if verdict == "PASS" else 1


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    return trial(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
