#!/usr/bin/env python3
# ==============================================================================
# bad_netlist.py
# Netlist copies that the sticky flag trial must refuse
# ==============================================================================

import re
import sys


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+(\\?" + re.escape(name) + r"\S*)\s*\((.*?)\)\s*;", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"bad_netlist: no instance {name}")
    return match


# used: the spare NAND2 of cluster 116 already drives logic from the
# released reset. renamed: the released reset's register under another name.
def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("used", "renamed"):
        raise SystemExit("usage: bad_netlist.py used|renamed NETLIST OUT")
    kind, netlist, out = sys.argv[1:]
    text = open(netlist).read()

    if kind == "used":
        reset = instance_span(text, "u_reset_core.rst_n_out")
        net = re.search(r"\.QN\s*\(\s*([^()]*?)\s*\)", reset.group(2)).group(1)
        target = instance_span(text, "spare_116_nand2")
        pins = re.sub(r"\.A\s*\(\s*[^()]*?\s*\)", f".A({net})", target.group(2), count=1)
        text = text[:target.start(2)] + pins + text[target.end(2):]
    else:
        target = instance_span(text, "u_reset_core.rst_n_out")
        text = text[:target.start(1)] + target.group(1).replace("rst_n_out", "rst_n_copy") + text[target.end(1):]

    with open(out, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
