#!/usr/bin/env python3
# ==============================================================================
# strip_ports.py
# Netlist copy with named top outputs turned into wires
# ==============================================================================

import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise SystemExit(f"strip_ports: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    if any(name.startswith(("input", "output", "inout")) for name in names):
        raise SystemExit("strip_ports: ANSI port lists are not handled")
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2).replace("wire", "", 1) + port + ";",
                                       body)
        if count != 1:
            raise SystemExit(f"strip_ports: no single output declaration of {port}")

    return text[:header.start()] + f"module {top}({kept});" + body + text[end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: strip_ports.py NETLIST TOP OUT PORT..")
    netlist, top, out = sys.argv[1:4]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(strip(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
