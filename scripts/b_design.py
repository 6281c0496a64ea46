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

    with open(args.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"b_design: {args.out} names {len(design['files'])} RTL files under {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
