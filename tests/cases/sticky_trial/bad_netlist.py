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


def pin_net(pins, pin):
    return re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", pins).group(1)


def driver(text, net, master):
    match = re.search(r"^\s*" + master + r"\w*\s+\S+\s*\(([^;]*?\.Y\s*\(\s*" + re.escape(net) + r"\s*\)[^;]*?)\)\s*;",
                      text, re.M)
    if match is None:
        raise SystemExit(f"bad_netlist: {net} is not driven by an {master}")
    return match.group(1)


# Copies of A's netlist: used, the spare NAND2 of cluster 116 already drives
# logic from the released reset, and renamed, the released reset's register
# under another name. Copies of the trial's netlist: read_polarity, the read
# gate's address input taken from before the decode's inverter, so that bit
# 18 shows the flag at every address but 0x01, and unread, answer_data[18]
# back on its old D logic, so that the flag is never read.
def main():
    kinds = ("used", "renamed", "read_polarity", "unread")
    if len(sys.argv) != 4 or sys.argv[1] not in kinds:
        raise SystemExit(f"usage: bad_netlist.py {'|'.join(kinds)} NETLIST OUT")
    kind, netlist, out = sys.argv[1:]
    text = open(netlist).read()

    if kind == "used":
        reset = instance_span(text, "u_reset_core.rst_n_out")
        net = pin_net(reset.group(2), "QN")
        target = instance_span(text, "spare_116_nand2")
        pins = re.sub(r"\.A\s*\(\s*[^()]*?\s*\)", f".A({net})", target.group(2), count=1)
        text = text[:target.start(2)] + pins + text[target.end(2):]
    elif kind == "read_polarity":
        target = instance_span(text, "spare_116_nor2")
        address = pin_net(target.group(2), "A")
        decode = pin_net(driver(text, address, "INV"), "A")
        pins = target.group(2).replace(f".A({address})", f".A({decode})", 1)
        text = text[:target.start(2)] + pins + text[target.end(2):]
    elif kind == "unread":
        target = instance_span(text, "u_ring.answer_data[18]")
        answer = pin_net(target.group(2), "D")
        old = pin_net(driver(text, answer, "AO22"), "B1")
        pins = target.group(2).replace(f".D({answer})", f".D({old})", 1)
        text = text[:target.start(2)] + pins + text[target.end(2):]
    else:
        target = instance_span(text, "u_reset_core.rst_n_out")
        text = text[:target.start(1)] + target.group(1).replace("rst_n_out", "rst_n_copy") + text[target.end(1):]

    with open(out, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
