#!/usr/bin/env python3
# ==============================================================================
# extra_gates.py
# Netlist copy with more spare inverters wired in
# ==============================================================================

import argparse
import re


# The input of each of the first COUNT spare inverters still on its
# cluster's tie-low net moves to the output net of arbiter 0's stop gate.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()

    gate = re.search(r"^\s*\w+\s+\\?u_arbiter_0\.u_stop_gate\.u_nor\s*\((.*?)\)\s*;", text, re.M | re.S)
    if gate is None:
        raise SystemExit("extra_gates: no stop gate in arbiter 0")
    target = re.search(r"\.Y\s*\(\s*([^()]*?)\s*\)", gate.group(1)).group(1)

    inverters = re.compile(r"^(\s*INVx1_ASAP7_75t_R\s+\\?(spare_(\d+)_inv)\s*\(.*?\.A\s*\(\s*)(spare_\3_low)(\s*\))",
                           re.M | re.S)
    moved = 0

    def rewire(match):
        nonlocal moved
        if moved == args.count:
            return match.group(0)
        moved += 1
        return match.group(1) + target + match.group(5)

    text = inverters.sub(rewire, text)
    if moved != args.count:
        raise SystemExit(f"extra_gates: found {moved} free spare inverters, not {args.count}")
    with open(args.out, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
