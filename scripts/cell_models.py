#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# Simulation models of the kit cells from Liberty
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = ["RVT", "LVT", "SLVT"]


def library_files(lib_dir, corner):
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*")))
            if not found:
                raise SystemExit(f"cell_models: no {group} {flavour} {corner} Liberty in {lib_dir}")
            files.append(found[0])
    return files


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as source:
            return source.read()
    with open(path) as source:
        return source.read()


# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Liberty describes the integrated clock gates only by their pin roles, so
# Yosys leaves them out. The model is the latch on the low clock phase and
# the AND gate that the roles describe.
def clock_gates(text):
    gates = []
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        following = text[match.end():]
        end = re.search(r"\bcell\s*\(", following)
        body = following[:end.start()] if end else following
        if "clock_gating_integrated_cell" not in body:
            continue
        roles = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            for role in ("clock", "enable", "test", "out"):
                if re.search(rf"clock_gate_{role}_pin\s*:\s*true", pin.group(2)):
                    roles[role] = pin.group(1)
        if set(roles) != {"clock", "enable", "test", "out"}:
            raise SystemExit(f"cell_models: clock gate {name} lacks a pin role ({sorted(roles)})")
        gates.append((name, roles))
    return gates


def clock_gate_model(name, roles):
    clock, enable, test, out = roles["clock"], roles["enable"], roles["test"], roles["out"]
    return (f"module {name} ({out}, {enable}, {test}, {clock});\n"
            f"  output {out};\n"
            f"  input {enable}, {test}, {clock};\n"
            f"  reg enabled;\n"
            f"  always @({clock} or {enable} or {test})\n"
            f"    if (!{clock})\n"
            f"      enabled = {enable} | {test};\n"
            f"  assign {out} = {clock} & enabled;\n"
            f"endmodule\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lib", "NLDM"))
    args = parser.parse_args()

    files = library_files(args.lib_dir, args.corner)
    gates = []
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as work:
        script = []
        for index, path in enumerate(files):
            text = read_text(path)
            gates.extend(clock_gates(text))
            plain = os.path.join(work, f"{index}.lib")
            with open(plain, "w") as target:
                target.write(text)
            script.append(f"read_liberty -ignore_miss_func {plain}")
        logic = os.path.join(work, "logic.v")
        script.append(f"write_verilog -noattr {logic}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            raise SystemExit("cell_models: Yosys could not read the Liberty files")
        with open(logic) as source:
            models = source.read()

    modelled = set(re.findall(r"^module (\w+)", models, re.M))
    missing = [name for name, _ in gates if name in modelled]
    if missing:
        raise SystemExit(f"cell_models: clock gates already modelled: {', '.join(missing)}")
    with open(args.out, "w") as target:
        target.write(models)
        for name, roles in gates:
            target.write("\n" + clock_gate_model(name, roles))
    print(f"cell_models: {len(modelled)} cells from {len(files)} Liberty files and {len(gates)} clock gates "
          f"in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
