#!/usr/bin/env python3
# ==============================================================================
# b_spares.py
# Spare gates used by each B change, count and map
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stop_gates import Unreadable, connectivity, default_libraries, read_libraries, read_netlist  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
LIMIT = 30


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def read_step(text, cells):
    if "=" not in text:
        raise Unreadable(f"'{text}' is not NAME=NETLIST")
    name, path = text.split("=", 1)
    netlist = read_netlist(path)
    drivers, loads, unknown = connectivity(netlist, cells)
    if unknown:
        raise Unreadable(f"{path}: masters without a library cell: {', '.join(sorted(unknown)[:6])}")
    spares = {instance: netlist["instances"][instance] for instance in netlist["instances"] if SPARE.match(instance)}
    if not spares:
        raise Unreadable(f"{path}: no spare cells")
    return {"name": name, "path": path, "netlist": netlist, "drivers": drivers, "loads": loads, "spares": spares}


# What drives a net, followed through plain assignments, as an instance pin,
# a port or a constant
def source(step, net):
    seen = set()
    while net in step["netlist"]["assigns"] and net not in seen:
        seen.add(net)
        net = step["netlist"]["assigns"][net]
    if net in step["drivers"]:
        return step["drivers"][net]
    if net in step["netlist"]["inputs"]:
        return ("port", net)
    return ("net", net)


# A spare is used by a change when one of its inputs is driven from
# elsewhere afterwards, or one of its outputs gains a load.
def used_spares(before, after, cells):
    used = {}
    if set(before["spares"]) != set(after["spares"]):
        gone = sorted(set(before["spares"]) ^ set(after["spares"]))
        raise Unreadable(f"{after['path']}: spare cells differ from {before['path']} ({', '.join(gone[:4])})")
    for name, instance in after["spares"].items():
        old = before["spares"][name]
        if old["master"] != instance["master"]:
            used[name] = f"master {old['master']} became {instance['master']}"
            continue
        directions = cells[instance["master"]]["pins"]
        for pin, nets in sorted(instance["pins"].items()):
            old_nets = old["pins"].get(pin, [])
            if directions.get(pin) == "input":
                was = [source(before, net) for net in old_nets]
                now = [source(after, net) for net in nets]
                if was != now:
                    used[name] = f"{pin} from {describe(now)}, was {describe(was)}"
                    break
            elif directions.get(pin) == "output":
                was = {load for net in old_nets for load in before["loads"].get(net, [])}
                now = {load for net in nets for load in after["loads"].get(net, [])}
                if now - was:
                    gained = sorted(now - was)
                    used[name] = f"{pin} drives {describe(gained)}"
                    break
    return used


def describe(pins):
    text = ", ".join("/".join(pin) for pin in pins[:3])
    return text + (f" and {len(pins) - 3} more" if len(pins) > 3 else "") if pins else "nothing"


def read_steps(texts, libraries):
    cells = read_libraries(libraries or default_libraries())
    if len(texts) < 2:
        raise Unreadable("give the base netlist and one netlist after each change")
    return cells, [read_step(text, cells) for text in texts]


# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

def count(args):
    try:
        cells, steps = read_steps(args.steps, args.lib)
        changes = [(after["name"], used_spares(before, after, cells)) for before, after in zip(steps, steps[1:])]
    except Unreadable as error:
        print(f"FAIL inputs   {error}")
        print("spare gates: 0 passed, 1 failed")
        return 1
    print(f"PASS inputs   {', '.join(step['path'] for step in steps)}")

    failed = 0
    for name, used in changes:
        ok = 0 < len(used) <= args.limit
        failed += 0 if ok else 1
        verdict = "PASS" if ok else "FAIL"
        print(f"{verdict} {name:<8} {len(used)} spare gates used, limit {args.limit}")
        for instance, reason in sorted(used.items()):
            print(f"     {instance:<20} {reason}")
    print(f"spare gates: {len(changes) - failed} passed, {failed} failed")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

# Each change's own record, a line 'instance function' for every spare it
# used, must name exactly the spares that the netlists show.
def read_uses(text):
    if "=" not in text:
        raise Unreadable(f"'{text}' is not CHANGE=FILE")
    change, path = text.split("=", 1)
    uses = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        if line.strip() and not line.startswith("#"):
            instance, _, function = line.strip().partition(" ")
            if not function.strip():
                raise Unreadable(f"{path}: no function for {instance}")
            uses[instance] = function.strip()
    return change, uses


def spare_map(args):
    try:
        cells, steps = read_steps(args.steps, args.lib)
        records = dict(read_uses(text) for text in args.uses)
        marks = {}
        for before, after in zip(steps, steps[1:]):
            change = after["name"]
            found = set(used_spares(before, after, cells))
            recorded = set(records.get(change, {}))
            if found != recorded:
                extra = sorted(found - recorded)
                lost = sorted(recorded - found)
                raise Unreadable(f"{change}: the netlists show {', '.join(extra[:4]) or 'nothing'} beyond the record, "
                                 f"the record names {', '.join(lost[:4]) or 'nothing'} beyond the netlists")
            for instance in found:
                marks[instance] = f"{change}: {records[change][instance]}"
        lines = open(args.spares).read().splitlines()
    except OSError as error:
        print(f"map: {args.spares}: {error.strerror}")
        return 1
    except Unreadable as error:
        print(f"map: {error}")
        return 1

    listed = set()
    output = []
    for line in lines:
        if line.startswith("#"):
            output.append(line)
            continue
        fields = line.split()
        if len(fields) == 4 and SPARE.match(fields[0]):
            listed.add(fields[0])
            if fields[0] in marks:
                line = f"{line}  used by {marks[fields[0]]}"
        output.append(line)
    missing = sorted(set(marks) - listed)
    if missing:
        print(f"map: used spares not in {args.spares}: {', '.join(missing)}")
        return 1

    totals = ", ".join(f"{sum(mark.startswith(after['name'] + ':') for mark in marks.values())} by {after['name']}"
                       for after in steps[1:])
    header = [f"# {args.stepping} stepping: {len(marks)} spare cells used ({totals}), {len(listed) - len(marks)} free"]
    with open(args.out, "w") as target:
        target.write("\n".join(header + output) + "\n")
    print(f"map: {args.out}, {len(marks)} of {len(listed)} spare cells used ({totals})")
    return 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("count")
    first.add_argument("steps", nargs="+", metavar="NAME=NETLIST", help="the base, then each change in order")
    first.add_argument("--limit", type=int, default=LIMIT)
    first.add_argument("--lib", action="append", default=[])
    second = commands.add_parser("map")
    second.add_argument("steps", nargs="+", metavar="NAME=NETLIST")
    second.add_argument("--spares", required=True, help="A's spare map")
    second.add_argument("--uses", action="append", default=[], metavar="CHANGE=FILE")
    second.add_argument("--out", required=True)
    second.add_argument("--stepping", default="B", help="the stepping named in the map's first line")
    second.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()
    return count(args) if args.command == "count" else spare_map(args)


if __name__ == "__main__":
    sys.exit(main())
