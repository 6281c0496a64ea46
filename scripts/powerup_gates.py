#!/usr/bin/env python3
# ==============================================================================
# powerup_gates.py
# Register access include for the netlist power-up bench
# ==============================================================================

import argparse
import re
import sys

# RTL register and width, as the bench names it
REGISTERS = [
    ("u_reset_ring.stage", 1),
    ("u_reset_ring.rst_n_out", 1),
    ("u_ring.ring_state", 2),
    ("u_ring.ring_count", 6),
    ("u_ring.request", 1),
    ("u_ring.u_acknowledge_sync.meta", 1),
    ("u_ring.u_acknowledge_sync.q", 1),
    ("u_ring.packet", 48),
    ("u_ring.armed", 1),
    ("u_ring.accessing", 1),
    ("u_frame.run", 1),
    ("u_ring.access_addr", 8),
    ("u_ring.access_write", 1),
    ("u_ring.access_data", 18),
    ("u_ring.threshold_shadow", 72),
]


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# A flop model drives QN from a reg of its own. That reg is where a value is
# deposited, since a force on the QN net is undone by its release.
def read_flop_models(path):
    models = {}
    text = read_text(path)
    for module in re.finditer(r"^module (\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        body = module.group(3)
        registers = set(re.findall(r"^\s*reg\s+(\w+)\s*;", body, re.M))
        driver = re.search(r"^\s*assign\s+QN\s*=\s*(\w+)\s*;", body, re.M)
        if driver and driver.group(1) in registers and re.search(r"^\s*input\s+CLK\s*;", body, re.M):
            models[module.group(1)] = driver.group(1)
    if not models:
        raise Unreadable(f"{path}: no flop model drives QN from a reg")
    return models


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Flop instances keep the RTL register name before the synthesis suffix
# ($_DFFE_PP_ and the like).
def read_flops(path, models):
    text = read_text(path)
    header = re.search(r"^module\s+almach_csw\s*\(", text, re.M)
    if header is None:
        raise Unreadable(f"{path}: no module almach_csw")
    flops = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in statement.finditer(text, header.end()):
        master, instance = match.groups()
        if master not in models:
            continue
        name = instance.lstrip("\\").split("$")[0]
        if name in flops:
            raise Unreadable(f"{path}: register {name} has two flops")
        flops[name] = (master, instance)
    return flops


def bits(flops, register, width):
    found = []
    for index in range(width):
        name = register if width == 1 else f"{register}[{index}]"
        if name not in flops:
            raise Unreadable(f"no flop for {name}")
        found.append(flops[name])
    return found


# ------------------------------------------------------------------------------
# Include
# ------------------------------------------------------------------------------

def identifier(register):
    return register.replace(".", "_")


def write_include(out, netlist, models, flops, root):
    lines = [f"// Written by scripts/powerup_gates.py from {netlist}", ""]
    for register, width in REGISTERS:
        name = identifier(register)
        cells = bits(flops, register, width)
        lines.append(f"function automatic logic [{width - 1}:0] value_{name}();")
        lines.append(f"  value_{name} = {{")
        terms = [f"    ~{root}.{instance} .QN" for _, instance in reversed(cells)]
        lines.append(",\n".join(terms))
        lines.append("  };")
        lines.append("endfunction")
        lines.append("")
        lines.append(f"task automatic deposit_{name}(input logic [{width - 1}:0] value);")
        for index, (master, instance) in enumerate(cells):
            lines.append(f"  {root}.{instance} .{models[master]} = ~value[{index}];")
        lines.append("endtask")
        lines.append("")
    with open(out, "w") as target:
        target.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="register access include for the netlist power-up bench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default="dut", help="hierarchical path of the netlist's instance")
    arguments = parser.parse_args()

    try:
        models = read_flop_models(arguments.cells)
        flops = read_flops(arguments.netlist, models)
        write_include(arguments.out, arguments.netlist, models, flops, arguments.root)
    except Unreadable as error:
        print(f"FAIL powerup_gates: {error}")
        return 1
    count = sum(width for _, width in REGISTERS)
    print(f"powerup_gates: {count} register bits of {len(REGISTERS)} registers found in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
