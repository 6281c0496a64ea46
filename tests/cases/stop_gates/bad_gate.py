#!/usr/bin/env python3
# ==============================================================================
# bad_gate.py
# Netlist copies with one class 0 stop gate broken
# ==============================================================================

import re
import sys


def gate_span(text, output):
    match = re.search(r"^\s*(\w+)\s+\\?u_arbiter_" + str(output) + r"\.u_stop_gate\.u_nor\s*\((.*?)\)\s*;",
                      text, re.M | re.S)
    if match is None:
        raise SystemExit(f"bad_gate: no stop gate in arbiter {output}")
    return match


# moved: arbiter 2's A pin goes to the net on arbiter 5's A pin.
# resized: arbiter 6's gate becomes a NOR2x2.
def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("moved", "resized"):
        raise SystemExit("usage: bad_gate.py moved|resized NETLIST OUT")
    kind, netlist, out = sys.argv[1:]
    text = open(netlist).read()

    if kind == "moved":
        source = re.search(r"\.A\s*\(\s*([^()]*?)\s*\)", gate_span(text, 5).group(2)).group(1)
        target = gate_span(text, 2)
        pins = re.sub(r"\.A\s*\(\s*[^()]*?\s*\)", lambda _: f".A({source})", target.group(2), count=1)
        text = text[:target.start(2)] + pins + text[target.end(2):]
    else:
        target = gate_span(text, 6)
        text = text[:target.start(1)] + target.group(1).replace("NOR2x1_", "NOR2x2_") + text[target.end(1):]

    with open(out, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
