#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import glob
import math
import os
import re
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 4.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = 7
NARROW_GAP_UM = 14.0
SPARE_REACH_UM = 20.0
REACH_LATTICE_UM = 1.0
REACH_TOLERANCE_UM = 0.1
CLUSTER_GAP_UM = 5.0
M4_PITCH_UM = 0.048
HALO_UM = 1.0
CHAIN_SPREAD = 0.10
CLK_CHAINS = 11
CHAINS = 12
RESET_FLOP = re.compile(r"^u_reset_(core|ring)\.")

CELL_SRAM = "fakeram7_64x256"
POINTER_SRAM = "fakeregfile_64x64"

SIDES = {
    "west": ["in_valid", "in_soc", "in_data", "grant", "mem_full"],
    "east": ["out_valid", "out_soc", "out_data", "stop"],
    "north": ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in",
              "ring_in", "ring_in_valid", "ring_in_sop", "frame_sync", "cfg_apply"],
    "south": ["ring_out", "ring_out_valid", "ring_out_sop", "scan_out"],
}

# One cluster: master stem and count
SPARE_SET = {"INVx1": 1, "NAND2x1": 1, "NOR2x1": 1, "AOI22x1": 1,
             "XOR2x1": 1, "AO22x1": 1, "SDFHx1": 2}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M):
            if match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    if not masters:
        raise Unreadable("no LEF macro was read")
    return masters, layers


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.M | re.S):
        sections[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return sections


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", die.group(1))]
    design = {
        "die": (min(p[0] for p in points), min(p[1] for p in points),
                max(p[0] for p in points), max(p[1] for p in points)),
        "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {},
    }
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / scale, int(y) / scale
        width = max(int(count_x) * int(step_x), 1) / scale
        height = max(int(count_y) * int(step_y), 0) / scale
        design["rows"].append((site, x, y, width, height))
    sections = def_sections(text)
    if "COMPONENTS" not in sections or "PINS" not in sections:
        raise Unreadable(f"{path}: no COMPONENTS or PINS section")

    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "status": place.group(1) if place else "UNPLACED",
            "orient": place.group(4) if place else "N",
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else (0, 0, 0, 0),
        }

    for statement in sections["PINS"]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }

    for statement in sections.get("BLOCKAGES", []):
        if not statement.startswith("- PLACEMENT"):
            continue
        soft = "+ SOFT" in statement or "+ PARTIAL" in statement
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x1, y1, x2, y2 = (int(v) / scale for v in rect)
            design["blockages"].append(((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), soft))

    for statement in sections.get("NETS", []):
        head = statement.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        wiring = statement.split("+", 1)[1] if "+" in statement else ""
        wire_layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", wiring))
        design["nets"][head[1]] = {"pins": pins, "layers": wire_layers}
    return design


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_config(path):
    try:
        lines = open(path).read().replace("\\\n", " ").splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    values = {}
    for line in lines:
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        value = value.strip()
        values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
    return values


def layer_index(name):
    match = re.match(r"[Mm](?:et(?:al)?)?(\d+)$", name or "")
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def transform(point, component, masters):
    width, height = masters[component["master"]]["size"]
    px, py = point
    x, y = component["at"]
    orient = component["orient"]
    if orient == "N":
        return (x + px, y + py)
    if orient == "FN":
        return (x + width - px, y + py)
    if orient == "S":
        return (x + width - px, y + height - py)
    if orient == "FS":
        return (x + px, y + height - py)
    if orient == "W":
        return (x + height - py, y + px)
    if orient == "E":
        return (x + py, y + width - px)
    if orient == "FW":
        return (x + py, y + px)
    return (x + height - py, y + width - px)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def line(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name:<18} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_box(design):
    if not design["rows"]:
        return design["die"]
    return (min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]),
            max(r[1] + r[3] for r in design["rows"]),
            max(r[2] for r in design["rows"]) + row_height(design))


def row_height(design):
    ys = sorted({r[2] for r in design["rows"]})
    return min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.27


def check_die_area(report, design, limit):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.line("die_area", width * height <= limit,
                f"die {width:.3f} x {height:.3f} um = {width * height:,.1f} um2, goal at most {limit:,.1f} um2")


def check_outline(report, design, masters, config, target):
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width if width else 0.0
    report.line("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                f"core {width:.2f} x {height:.2f} um, north-south to east-west {aspect:.3f} (target {ASPECT})")
    if target.die_area is not None:
        check_die_area(report, design, target.die_area)

    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["at"] is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "SPACER" not in master["class"] and not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
    core_area = width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area if core_area else 0.0
    report.line("utilization", abs(utilization - target.utilization) <= UTILIZATION_TOLERANCE_PCT,
                f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f}),"
                f" target {target.utilization:g} +- {UTILIZATION_TOLERANCE_PCT:.0f}")

    # A frozen outline holds the core, and CORE_TARGET_UTIL then sets only
    # the derived core that the floorplan reports.
    if target.frozen_core:
        check_frozen_core(report, config, width, height)
    else:
        check_utilization_set(report, config, target.utilization)
    if "CORE_ASPECT" in config or "CORE_ASPECT_RATIO" in config:
        name = "CORE_ASPECT" if "CORE_ASPECT" in config else "CORE_ASPECT_RATIO"
        try:
            ok = abs(float(config[name]) - ASPECT) < 1e-3
        except ValueError:
            ok = False
        report.line("aspect_set", ok, f"{name} {config[name]}")


def check_frozen_core(report, config, width, height):
    setting = config.get("FROZEN_CORE", "")
    try:
        frozen = [float(value) for value in setting.split()]
    except ValueError:
        frozen = []
    ok = len(frozen) == 2 and abs(frozen[0] - width) < 1e-3 and abs(frozen[1] - height) < 1e-3
    report.line("core_set", ok, f"FROZEN_CORE {setting or 'not set'}, placed core {width:.3f} x {height:.3f} um")


def check_utilization_set(report, config, utilization):
    settings = []
    if "CORE_UTILIZATION" in config:
        settings.append(("CORE_UTILIZATION", config["CORE_UTILIZATION"], 1.0))
    if "CORE_TARGET_UTIL" in config:
        settings.append(("CORE_TARGET_UTIL", config["CORE_TARGET_UTIL"], 100.0))
    if not settings:
        report.line("utilization_set", False, "neither CORE_UTILIZATION nor CORE_TARGET_UTIL is set")
    for name, value, scale in settings:
        try:
            ok = abs(float(value) * scale - utilization) < 0.5
        except ValueError:
            ok = False
        report.line("utilization_set", ok, f"{name} {value}")


def check_macros(report, design, masters, target):
    srams = {name: c for name, c in design["components"].items() if c["master"] == CELL_SRAM}
    pointers = {name: c for name, c in design["components"].items() if c["master"] == POINTER_SRAM}
    placed = all(c["at"] is not None for c in list(srams.values()) + list(pointers.values()))
    report.line("macro_count", len(srams) == 8 and len(pointers) == 1 and placed,
                f"{len(srams)} {CELL_SRAM}, {len(pointers)} {POINTER_SRAM}, all placed: {placed}")
    if len(srams) != 8 or not placed:
        report.line("macro_orientation", False, "needs eight placed cell SRAMs")
        report.line("macro_rows", False, "needs eight placed cell SRAMs")
        return srams, pointers

    boxes = {name: outline(c, masters) for name, c in srams.items()}
    by_x = sorted(srams, key=lambda name: boxes[name][0])
    columns = [by_x[:4], by_x[4:]]
    misses = []
    for column, names in enumerate(columns):
        want = "east" if column == 0 else "west"
        for name in names:
            component = srams[name]
            points = []
            for pin in masters[CELL_SRAM]["pins"].values():
                if pin["use"] != "SIGNAL":
                    continue
                for rect in pin["rects"]:
                    points.append(transform(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), component, masters))
            box = boxes[name]
            centre = (box[0] + box[2]) / 2
            mean_x = sum(p[0] for p in points) / len(points)
            side = "east" if mean_x > centre else "west"
            if side != want:
                misses.append(f"{name} ({component['orient']}) pins face {side}, column {column} wants {want}")
    report.line("macro_orientation", not misses,
                "; ".join(misses) if misses else "column 0 pins face east, column 1 pins face west")

    row_misses = []
    for column, names in enumerate(columns):
        xs = {round(boxes[n][0], 3) for n in names}
        if len(xs) != 1:
            row_misses.append(f"column {column} not aligned (x {sorted(xs)})")
    if boxes[columns[0][0]][2] > boxes[columns[1][0]][0]:
        row_misses.append("columns overlap in x")
    channel = (max(boxes[n][2] for n in columns[0]), min(boxes[n][0] for n in columns[1]))
    for name, component in pointers.items():
        box = outline(component, masters)
        if box[0] < channel[0] or box[2] > channel[1]:
            row_misses.append(f"{name} outside the channel between the columns")
    report.line("macro_rows", not row_misses,
                "; ".join(row_misses) if row_misses else
                f"two aligned columns of four, channel {channel[1] - channel[0]:.2f} um wide with the pointer SRAM")
    if target.sram_rows:
        check_sram_rows(report, boxes, target.sram_rows)
    return srams, pointers


def check_sram_rows(report, boxes, wanted):
    origins = sorted({round(box[1], 3) for box in boxes.values()}, reverse=True)
    misses = []
    if len(origins) != len(wanted) or any(abs(a - b) > 1e-3 for a, b in zip(origins, wanted)):
        misses.append(f"origins y {', '.join(f'{y:.3f}' for y in origins)}, not {', '.join(f'{y:.3f}' for y in wanted)}")
    off_grid = [y for y in origins if round(y * 1000) % round(M4_PITCH_UM * 1000)]
    if off_grid:
        misses.append(f"off the {M4_PITCH_UM} um track grid at y {', '.join(f'{y:.3f}' for y in off_grid)}")
    tops = sorted({round(box[3], 3) for box in boxes.values()}, reverse=True)
    gaps = [round(upper - lower, 3) for upper, lower in zip(origins, tops[1:])]
    narrow = [gap for gap in gaps if gap < 2 * HALO_UM]
    if narrow:
        misses.append(f"gaps {', '.join(f'{gap:.3f}' for gap in narrow)} um cannot hold two {HALO_UM:g} um halos")
    report.line("sram_rows", not misses, "; ".join(misses) if misses else
                f"origins y {', '.join(f'{y:.3f}' for y in origins)} on the {M4_PITCH_UM} um grid, "
                f"gaps {', '.join(f'{gap:.3f}' for gap in gaps)} um")


def check_keepouts(report, design, masters, srams, pointers):
    macros = []
    for name, component in list(srams.items()) + list(pointers.items()):
        if component["at"] is None:
            continue
        box = outline(component, masters)
        left, bottom, right, top = component["halo"]
        macros.append((name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    hard = [box for box, soft in design["blockages"] if not soft]
    inside_macro = []
    inside_blockage = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["at"] is None or master["class"].startswith("BLOCK"):
            continue
        box = outline(component, masters)
        for macro, keepout in macros:
            if overlap(box, keepout):
                inside_macro.append(f"{name} in {macro}")
                break
        for blockage in hard:
            if overlap(box, blockage):
                inside_blockage.append(name)
                break
    report.line("keepouts", not inside_macro,
                f"{len(inside_macro)} cells inside a macro or its halo" +
                (f", first {inside_macro[0]}" if inside_macro else ""))

    gaps = []
    if len(srams) == 8 and all(c["at"] for c in srams.values()):
        boxes = sorted((outline(c, masters) for c in srams.values()), key=lambda b: (b[0], b[1]))
        for lower, upper in zip(boxes, boxes[1:]):
            if abs(lower[0] - upper[0]) > 1e-3:
                continue
            gap = upper[1] - lower[3]
            if 1e-3 < gap < NARROW_GAP_UM:
                region = (lower[0], lower[3], lower[2], upper[1])
                covered = any(b[0] <= region[0] + 1e-3 and b[2] >= region[2] - 1e-3 and
                              b[1] <= region[1] + 1e-3 and b[3] >= region[3] - 1e-3 for b in hard)
                if not covered:
                    gaps.append(f"{gap:.2f} um gap at x {region[0]:.2f}, y {region[1]:.2f}")
    report.line("blockages", not gaps and not inside_blockage,
                f"{len(hard)} hard placement blockages, {len(gaps)} narrow gaps uncovered"
                f"{' (' + '; '.join(gaps) + ')' if gaps else ''}, {len(inside_blockage)} cells inside one")


def check_pins(report, design):
    die = design["die"]
    owner = {base: side for side, bases in SIDES.items() for base in bases}
    found = {side: 0 for side in SIDES}
    wrong = {side: [] for side in SIDES}
    unknown = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        side = owner.get(base)
        if side is None:
            unknown.append(name)
            continue
        if pin["at"] is None:
            wrong[side].append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(edges, key=edges.get)
        found[side] += 1
        if actual != side:
            wrong[side].append(f"{name} on {actual}")
    for side in SIDES:
        missing = [b for b in SIDES[side] if not any(n.split("[")[0] == b for n in design["pins"])]
        detail = f"{found[side]} pins"
        if wrong[side]:
            detail += f", {len(wrong[side])} misplaced: " + ", ".join(wrong[side][:6])
        if missing:
            detail += ", missing " + ", ".join(missing)
        report.line(f"pins_{side}", not wrong[side] and not missing, detail)
    if unknown:
        report.line("pins_unknown", False, "ports with no edge in the plan: " + ", ".join(unknown[:8]))

    order_misses = []
    for base in ("in_data", "out_data"):
        lanes = []
        for lane in range(8):
            ys = [design["pins"][f"{base}[{bit}]"]["at"][1]
                  for bit in range(32 * lane, 32 * lane + 32)
                  if f"{base}[{bit}]" in design["pins"] and design["pins"][f"{base}[{bit}]"]["at"]]
            lanes.append(sum(ys) / len(ys) if ys else None)
        if None in lanes:
            order_misses.append(f"{base} incomplete")
        elif any(a <= b for a, b in zip(lanes, lanes[1:])):
            order_misses.append(f"{base} lanes not north to south")
    report.line("lane_order", not order_misses,
                "; ".join(order_misses) if order_misses else "in_data and out_data lanes 0 to 7 north to south")


def check_layers(report, design, layers, config):
    misses = []
    setting = config.get("MAX_ROUTING_LAYER")
    if setting is None:
        misses.append("MAX_ROUTING_LAYER not set")
    elif (layer_index(setting) or 99) > TOP_SIGNAL_LAYER:
        misses.append(f"MAX_ROUTING_LAYER {setting}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if (layer_index(layer) or 0) > TOP_SIGNAL_LAYER:
                misses.append(f"pin {name} on {layer}")
    wired = 0
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if (layer_index(layer) or 0) > TOP_SIGNAL_LAYER]
        wired += bool(net["layers"])
        if high:
            misses.append(f"net {name} on {','.join(sorted(high))}")
    report.line("routing_layers", not misses,
                "; ".join(misses[:6]) if misses else
                f"MAX_ROUTING_LAYER {setting}, pins and {wired} routed nets on M{TOP_SIGNAL_LAYER} or below")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_repeater(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF"))


def check_chains(report, design, masters):
    pin_net = {}
    port_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                port_net[pin] = net_name
            else:
                pin_net[(instance, pin)] = net_name
    components = design["components"]

    def direction(instance, pin):
        master = masters.get(components[instance]["master"]) if instance in components else None
        if master is None or pin not in master["pins"]:
            return "INPUT"
        return master["pins"][pin]["direction"]

    def driver(net_name):
        for instance, pin in design["nets"][net_name]["pins"]:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("use") != "POWER":
                    return ("PIN", pin)
            elif direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def outputs(instance):
        master = masters.get(components[instance]["master"])
        return [p for p, d in master["pins"].items() if d["direction"] == "OUTPUT" and d["use"] == "SIGNAL"]

    def next_stops(net_name, seen):
        stops = []
        for instance, pin in design["nets"][net_name]["pins"]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("PIN", pin))
                continue
            master = components[instance]["master"]
            if is_flop(master) and pin == "SI":
                stops.append((instance, pin))
            elif is_repeater(master) and direction(instance, pin) == "INPUT" and instance not in seen:
                seen.add(instance)
                for out in outputs(instance):
                    if (instance, out) in pin_net:
                        stops.extend(next_stops(pin_net[(instance, out)], seen))
        return stops

    def clock_of(instance):
        net_name = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net_name is None:
                return None
            source = driver(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net_name = pin_net.get((source[0], "CLK"))
            elif is_repeater(master):
                inputs = [p for p, d in masters[master]["pins"].items()
                          if d["direction"] == "INPUT" and d["use"] != "POWER"]
                net_name = pin_net.get((source[0], inputs[0])) if inputs else None
            else:
                return None
        return None

    chains = {}
    problems = []
    on_chain = set()
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net_name = port_net.get(port)
        flops = []
        while net_name is not None:
            stops = next_stops(net_name, set())
            if len(stops) != 1:
                problems.append(f"chain {index} forks or stops after {len(flops)} flops ({len(stops)} next stops)")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                chains[index] = flops
                break
            if instance in on_chain or len(flops) > 100000:
                problems.append(f"chain {index} loops at {instance}")
                break
            flops.append(instance)
            on_chain.add(instance)
            out = [pin_net[(instance, o)] for o in outputs(instance) if (instance, o) in pin_net]
            net_name = out[0] if out else None
        else:
            problems.append(f"chain {index} has no net from {port}")

    domain_misses = []
    for index, flops in chains.items():
        want = "ring_clk" if index == CHAINS - 1 else "clk"
        others = [f for f in flops if clock_of(f) != want]
        if others:
            domain_misses.append(f"chain {index}: {len(others)} flops not on {want}, first {others[0]}")

    # The reset synchronizers' flops stay plain and off the chains.
    reset_flops = [n for n, c in components.items() if RESET_FLOP.match(n) and is_flop(c["master"])]
    reset_scan = [n for n in reset_flops if not components[n]["master"].startswith("DFF") or n in on_chain]
    if reset_scan:
        problems.append(f"{len(reset_scan)} reset synchronizer flops on a scan master or chain, first {reset_scan[0]}")
    scan_flops = [n for n, c in components.items() if c["master"].startswith("SDF") and n not in reset_flops]
    off_chain = [n for n in scan_flops if n not in on_chain]
    plain = [n for n, c in components.items() if c["master"].startswith("DFF") and n not in reset_flops]

    lengths = [len(chains[i]) for i in range(CLK_CHAINS) if i in chains]
    spread = (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else float("inf")
    ok = (len(chains) == CHAINS and not problems and not domain_misses and not off_chain and not plain
          and spread <= CHAIN_SPREAD)
    detail = (f"{len(chains)} of {CHAINS} traced, clk lengths {min(lengths) if lengths else 0} to "
              f"{max(lengths) if lengths else 0} (spread {spread * 100:.1f}%, limit {CHAIN_SPREAD * 100:.0f}%), "
              f"ring_clk chain {len(chains.get(CHAINS - 1, []))}, {len(off_chain)} scan flops off chain, "
              f"{len(plain)} flops without scan, {len(reset_flops) - len(reset_scan)} of {len(reset_flops)} reset "
              f"synchronizer flops plain and off the chains")
    misses = problems + domain_misses
    if misses:
        detail += "; " + "; ".join(misses[:4])
    report.line("scan_chains", ok, detail)


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

def check_spares(report, design, masters):
    missing = [stem for stem in SPARE_SET if not any(m.startswith(stem + "_") for m in masters)]
    spares = [(n, c) for n, c in design["components"].items()
              if "spare" in n.lower() and c["at"] is not None and c["master"] in masters]
    report.line("spare_masters", not missing and bool(spares),
                (f"missing masters {', '.join(missing)}; " if missing else "all cluster masters in the kit; ") +
                f"{len(spares)} spare cells placed")

    boxes = [outline(c, masters) for _, c in spares]
    cluster = list(range(len(boxes)))

    def find(i):
        while cluster[i] != i:
            cluster[i] = cluster[cluster[i]]
            i = cluster[i]
        return i

    order = sorted(range(len(boxes)), key=lambda i: boxes[i][0])
    for a_position, a in enumerate(order):
        for b in order[a_position + 1:]:
            if boxes[b][0] - boxes[a][2] > CLUSTER_GAP_UM:
                break
            gap_x = max(boxes[b][0] - boxes[a][2], boxes[a][0] - boxes[b][2], 0)
            gap_y = max(boxes[b][1] - boxes[a][3], boxes[a][1] - boxes[b][3], 0)
            if gap_x <= CLUSTER_GAP_UM and gap_y <= CLUSTER_GAP_UM:
                cluster[find(a)] = find(b)
    groups = {}
    for i in range(len(boxes)):
        groups.setdefault(find(i), []).append(i)

    complete = []
    partial = 0
    for members in groups.values():
        counts = {}
        for i in members:
            stem = spares[i][1]["master"].split("_")[0]
            counts[stem] = counts.get(stem, 0) + 1
        if all(counts.get(stem, 0) >= need for stem, need in SPARE_SET.items()):
            complete.append((min(boxes[i][0] for i in members), min(boxes[i][1] for i in members),
                             max(boxes[i][2] for i in members), max(boxes[i][3] for i in members)))
        else:
            partial += 1

    if complete:
        worst, worst_point = spare_reach(design, masters, complete)
    else:
        worst, worst_point = float("inf"), core_box(design)[:2]
    report.line("spare_coverage", bool(complete) and partial == 0 and worst <= SPARE_REACH_UM,
                f"{len(complete)} complete clusters, {partial} incomplete, farthest core point "
                f"{worst:.1f} um from a cluster at ({worst_point[0]:.2f}, {worst_point[1]:.2f}), "
                f"limit {SPARE_REACH_UM:.0f}")


def lattice(low, high, breaks):
    stops = sorted({low, high} | {b for b in breaks if low < b < high})
    points = [low]
    for a, b in zip(stops, stops[1:]):
        steps = max(1, math.ceil((b - a) / REACH_LATTICE_UM - 1e-9))
        points += [a + (b - a) * k / steps for k in range(1, steps + 1)]
    return points


# Farthest core point from a complete cluster. The lattice runs through the
# core edges and the centrelines of every macro, where the widest gaps lie.
# The distance changes no faster than the point moves, so a lattice cell whose
# worst corner plus half its diagonal stays within REACH_TOLERANCE_UM of the
# worst found can hide nothing worse. Every other cell is split.
def spare_reach(design, masters, clusters):
    core = core_box(design)
    macros = [outline(c, masters) for c in design["components"].values()
              if c["at"] is not None and masters[c["master"]]["class"].startswith("BLOCK")]
    xs = lattice(core[0], core[2], [(m[0] + m[2]) / 2 for m in macros])
    ys = lattice(core[1], core[3], [(m[1] + m[3]) / 2 for m in macros])

    known = {}

    def reach(x, y):
        if (x, y) not in known:
            known[(x, y)] = min(box_distance((x, y), box) for box in clusters)
        return known[(x, y)]

    worst, worst_point = -1.0, (core[0], core[1])
    for y in ys:
        for x in xs:
            if reach(x, y) > worst:
                worst, worst_point = known[(x, y)], (x, y)

    cells = [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]
    while cells:
        x0, y0, x1, y1 = cells.pop()
        corners = max(reach(x0, y0), reach(x1, y0), reach(x0, y1), reach(x1, y1))
        if corners + math.hypot(x1 - x0, y1 - y0) / 2 <= worst + REACH_TOLERANCE_UM:
            continue
        xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
        for x, y in ((xm, ym), (xm, y0), (xm, y1), (x0, ym), (x1, ym)):
            if reach(x, y) > worst:
                worst, worst_point = known[(x, y)], (x, y)
        cells += [(x0, y0, xm, ym), (xm, y0, x1, ym), (x0, ym, xm, y1), (xm, ym, x1, y1)]
    return worst, worst_point


# ------------------------------------------------------------------------------
# Reference layout
# ------------------------------------------------------------------------------

def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if match is None:
        return None
    return [" ".join(s.split()) for s in match.group(1).split(";") if s.strip()]


# Die, rows, pins, macros and supply wiring of a DEF, each statement with its
# spacing normalized
def read_frame(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    die = re.search(r"^DIEAREA\b[^;]*;", text, re.M)
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    sections = {}
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        sections[section] = def_statements(text, section)
        if sections[section] is None:
            raise Unreadable(f"{path}: no {section} section")

    pins = {}
    for statement in sections["PINS"]:
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            pins[words[1]] = statement

    macros = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if len(words) > 2 and words[0] == "-" and masters.get(words[2], {}).get("class", "").startswith("BLOCK"):
            macros[words[1]] = " ".join(words[2:])

    # Wiring pieces of a supply net are compared as a set, since their order
    # says nothing about the metal.
    straps = {}
    for statement in sections["SPECIALNETS"]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        parts = re.split(r"(?:\+ (ROUTED|FIXED|COVER|SHIELD)|\bNEW)\s", statement)
        status = ""
        pieces = []
        for keyword, piece in zip(parts[1::2], parts[2::2]):
            status = keyword or status
            pieces.append(f"{status} {piece.strip()}")
        straps[words[1]] = (parts[0].strip(), sorted(pieces))

    return {
        "die": re.sub(r"^DIEAREA |\s*;$", "", " ".join(die.group(0).split())),
        "rows": sorted(" ".join(row.split()) for row in re.findall(r"^ROW\b[^;]*;", text, re.M)),
        "blockages": sorted(def_statements(text, "BLOCKAGES") or []),
        "pins": pins,
        "macros": macros,
        "straps": straps,
    }


def pin_place(statement):
    layer = re.search(r"\+ LAYER (\S+)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    where = f"({place.group(1)} {place.group(2)}) {place.group(3)}" if place else "unplaced"
    return f"{where} on {layer.group(1)}" if layer else where


# The design must keep the reference's die, rows, pins, macros and supply
# wiring exactly, so that it can take the reference's place on a chip.
def check_reference(report, def_file, reference_file, masters):
    names = ("same_outline", "same_pin_names", "same_pin_places", "same_macros", "same_straps")
    try:
        reference = read_frame(reference_file, masters)
        design = read_frame(def_file, masters)
    except Unreadable as error:
        for name in names:
            report.line(name, False, f"reference comparison cannot run: {error}")
        return

    misses = []
    if design["die"] != reference["die"]:
        misses.append(f"die {design['die']}, reference {reference['die']}")
    if design["rows"] != reference["rows"]:
        changed = sorted(set(design["rows"]) ^ set(reference["rows"]))
        misses.append(f"{len(design['rows'])} rows, reference {len(reference['rows'])}, {len(changed)} differ, "
                      f"first {changed[0] if changed else 'in order'}")
    if design["blockages"] != reference["blockages"]:
        misses.append(f"placement blockages {'; '.join(design['blockages'])}, reference {'; '.join(reference['blockages'])}")
    report.line("same_outline", not misses, "; ".join(misses) if misses else
                f"die {reference['die']}, {len(reference['rows'])} rows and {len(reference['blockages'])} blockages "
                f"as in {reference_file}")

    missing = sorted(set(reference["pins"]) - set(design["pins"]))
    extra = sorted(set(design["pins"]) - set(reference["pins"]))
    detail = []
    if missing:
        detail.append(f"{len(missing)} missing, first {missing[0]}")
    if extra:
        detail.append(f"{len(extra)} extra, first {extra[0]}")
    report.line("same_pin_names", not missing and not extra, "; ".join(detail) if detail else
                f"{len(reference['pins'])} pins, each named in {reference_file}")

    moved = [name for name in sorted(reference["pins"])
             if name in design["pins"] and design["pins"][name] != reference["pins"][name]]
    if moved:
        first = moved[0]
        detail = (f"{len(moved)} of {len(reference['pins'])} pins differ, first {first} at "
                  f"{pin_place(design['pins'][first])}, reference {pin_place(reference['pins'][first])}")
    else:
        detail = f"every common pin has the layer, shape, place and direction of {reference_file}"
    report.line("same_pin_places", not moved, detail)

    misses = []
    for name in sorted(reference["macros"]):
        if name not in design["macros"]:
            misses.append(f"{name} missing")
        elif design["macros"][name] != reference["macros"][name]:
            misses.append(f"{name} {design['macros'][name]}, reference {reference['macros'][name]}")
    misses += [f"{name} extra" for name in sorted(set(design["macros"]) - set(reference["macros"]))]
    report.line("same_macros", not misses, "; ".join(misses[:3]) if misses else
                f"{len(reference['macros'])} macros with the master, place and orientation of {reference_file}")

    misses = []
    for name in sorted(set(reference["straps"]) | set(design["straps"])):
        if name not in design["straps"]:
            misses.append(f"{name} missing")
            continue
        if name not in reference["straps"]:
            misses.append(f"{name} extra")
            continue
        head, pieces = design["straps"][name]
        reference_head, reference_pieces = reference["straps"][name]
        if head != reference_head:
            misses.append(f"{name} reads '{head}', reference '{reference_head}'")
        if pieces != reference_pieces:
            own = sorted(set(pieces) - set(reference_pieces))
            lost = sorted(set(reference_pieces) - set(pieces))
            misses.append(f"{name} has {len(pieces)} wires and vias, reference {len(reference_pieces)}, "
                          f"first extra '{own[0] if own else 'none'}', first missing '{lost[0] if lost else 'none'}'")
    count = sum(len(pieces) for _, pieces in reference["straps"].values())
    report.line("same_straps", not misses, "; ".join(misses[:3]) if misses else
                f"{', '.join(sorted(reference['straps']))} with the {count} wires and vias of {reference_file}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/place/almach_csw.def")
    parser.add_argument("--config", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT)
    parser.add_argument("--die-area", type=float)
    parser.add_argument("--frozen-core", action="store_true")
    parser.add_argument("--sram-rows", type=lambda text: [float(y) for y in text.split(",")], default=[])
    parser.add_argument("--reference")
    args = parser.parse_args()
    configs = args.config or ["flow/config.mk"]

    report = Report()
    try:
        # Later settings files override earlier ones, as make includes them
        config = {}
        for path in configs:
            config.update(read_config(path))
        lefs = list(args.lef)
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
        masters, layers = read_lefs(lefs)
        design = read_def(args.def_file)
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
        if unknown:
            raise Unreadable("masters without a LEF: " + ", ".join(unknown[:6]))
    except Unreadable as error:
        report.line("inputs", False, str(error))
        print(f"floorplan: {report.passed} passed, {report.failed} failed")
        return 1
    report.line("inputs", True, f"{args.def_file}: {len(design['components'])} instances, "
                f"{len(design['pins'])} pins, {len(design['nets'])} nets; {', '.join(configs)}")

    check_outline(report, design, masters, config, args)
    srams, pointers = check_macros(report, design, masters, args)
    check_keepouts(report, design, masters, srams, pointers)
    check_pins(report, design)
    check_layers(report, design, layers, config)
    check_chains(report, design, masters)
    check_spares(report, design, masters)
    if args.reference:
        check_reference(report, args.def_file, args.reference, masters)

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
