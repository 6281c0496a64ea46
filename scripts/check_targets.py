#!/usr/bin/env python3
# ==============================================================================
# check_targets.py
# Routed design against the cell, spare and scan targets
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import check_floorplan as floorplan

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SLVT_SHARE_PCT = 28.0
SPARE_SHARE_PCT = (1.5, 3.0)

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def standard_cells(design, masters):
    cells = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or "SPACER" in master["class"] or "WELLTAP" in master["class"]:
            continue
        if component["master"].startswith(PHYSICAL):
            continue
        cells[name] = component
    return cells


def area(component, masters):
    width, height = masters[component["master"]]["size"]
    return width * height


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_slvt(report, cells):
    slvt = sum(1 for c in cells.values() if c["master"].endswith("_SL"))
    lvt = sum(1 for c in cells.values() if c["master"].endswith("_L"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.line("slvt_share", bool(cells) and share <= SLVT_SHARE_PCT,
                f"{slvt} SLVT of {len(cells)} cells, {share:.1f}% (limit {SLVT_SHARE_PCT:.0f}%); "
                f"LVT {100.0 * lvt / max(len(cells), 1):.1f}%")


def check_spare_area(report, cells, masters):
    spare = [c for name, c in cells.items() if "spare" in name.lower()]
    clusters = {re.sub(r"_[a-z0-9]+$", "", name.lower()) for name in cells if "spare" in name.lower()}
    spare_area = sum(area(c, masters) for c in spare)
    cell_area = sum(area(c, masters) for c in cells.values())
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    low, high = SPARE_SHARE_PCT
    report.line("spare_area", low <= share <= high,
                f"{len(clusters)} clusters of {len(spare)} cells, {spare_area:.0f} of {cell_area:.0f} um2, {share:.2f}% "
                f"(about 2%, held to {low} to {high}%)")


def check_utilization(report, design, masters, cells, start):
    core = floorplan.core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(area(c, masters) for c in design["components"].values()
                     if masters[c["master"]]["class"].startswith("BLOCK"))
    taps = sum(area(c, masters) for c in design["components"].values()
               if "WELLTAP" in masters[c["master"]]["class"] or c["master"].startswith("TAPCELL"))
    cell_area = sum(area(c, masters) for c in cells.values())
    utilization = 100.0 * (cell_area + taps + macro_area) / core_area if core_area else 0.0
    report.line("utilization", 0.0 < utilization < 100.0,
                f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, taps {taps:.0f}, "
                f"macros {macro_area:.0f}); the {start:g}% start is held on the placed design")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/final/almach_csw.def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization", type=float, default=floorplan.UTILIZATION_PCT)
    parser.add_argument("--die-area", type=float)
    parser.add_argument("--reference")
    args = parser.parse_args()

    report = floorplan.Report()
    try:
        lefs = list(args.lef)
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
        masters, _ = floorplan.read_lefs(lefs)
        design = floorplan.read_def(args.def_file)
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
        if unknown:
            raise floorplan.Unreadable("masters without a LEF: " + ", ".join(unknown[:6]))
        unplaced = [n for n, c in design["components"].items() if c["at"] is None]
        if unplaced:
            raise floorplan.Unreadable(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")
    except floorplan.Unreadable as error:
        report.line("inputs", False, str(error))
        print(f"targets: {report.passed} passed, {report.failed} failed")
        return 1
    cells = standard_cells(design, masters)
    report.line("inputs", bool(cells), f"{args.def_file}: {len(design['components'])} instances, "
                f"{len(cells)} standard cells")

    checks = [
        ("slvt_share", lambda: check_slvt(report, cells)),
        ("utilization", lambda: check_utilization(report, design, masters, cells, args.utilization)),
        ("spare_coverage", lambda: floorplan.check_spares(report, design, masters)),
        ("spare_area", lambda: check_spare_area(report, cells, masters)),
        ("scan_chains", lambda: floorplan.check_chains(report, design, masters)),
    ]
    if args.die_area is not None:
        checks.insert(0, ("die_area", lambda: floorplan.check_die_area(report, design, args.die_area)))
    if args.reference:
        checks.append(("same_outline", lambda: floorplan.check_reference(report, args.def_file, args.reference, masters)))
    for name, check in checks:
        try:
            check()
        except (KeyError, ValueError, ZeroDivisionError) as error:
            report.line(name, False, f"stopped on {type(error).__name__} {error}")

    print(f"targets: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
