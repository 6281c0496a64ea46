#!/usr/bin/env python3
# ==============================================================================
# b_design.py
# Design description of the patched B source copy
# ==============================================================================

import argparse
import json
import os
import sys


# Paths that name files of the copy, as (section, key)
COPIED = [(None, "files"), (None, "inc"), (None, "model"),
          ("bench", "files"), ("bench", "inc"), ("bench", "data")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="root of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock, for a speed grade")
    parser.add_argument("--run", action="append", default=[], metavar="OLD=NEW",
                        help="a bench run whose vectors a speed grade replaces by its own")
    args = parser.parse_args()

    try:
        with open(os.path.join(args.source, "design.json")) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        print(f"b_design: {error}")
        return 1

    # Sign-off reads every path from the project root.
    missing = []
    for section, key in COPIED:
        table = design if section is None else design.get(section) or {}
        value = table.get(key)
        if value is None:
            continue
        paths = value if isinstance(value, list) else [value]
        moved = [os.path.join(args.source, path) for path in paths]
        missing += [path for path in moved if not os.path.exists(path)]
        table[key] = moved if isinstance(value, list) else moved[0]
    if missing:
        print(f"b_design: not in the copy: {', '.join(missing[:6])}")
        return 1

    # Speed grade clocks
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == port]
        try:
            period_ns = float(period)
        except ValueError:
            period_ns = 0.0
        if len(clocks) != 1 or period_ns <= 0.0:
            print(f"b_design: no clock or period in '{setting}'")
            return 1
        clocks[0]["period_ns"] = period_ns
        clocks[0]["target_ns"] = period_ns

    # Speed grade vectors: each named run must stand once in the bench's list,
    # and its replacement's vectors in the copy.
    plusargs = (design.get("bench") or {}).get("plusargs") or []
    data = (design.get("bench") or {}).get("data") or []
    for setting in args.run:
        old, _, new = setting.partition("=")
        entries = [index for index, entry in enumerate(plusargs) if entry == f"+test={old}"]
        vectors = [os.path.join(folder, f"{new}.hex") for folder in data]
        if not old or not new or len(entries) != 1:
            print(f"b_design: no single bench run +test={old} for '{setting}'")
            return 1
        if not any(os.path.isfile(path) for path in vectors):
            print(f"b_design: no vectors {new}.hex in {', '.join(data) or 'the bench data'}")
            return 1
        plusargs[entries[0]] = f"+test={new}"

    with open(args.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"b_design: {args.out} names {len(design['files'])} RTL files under {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
