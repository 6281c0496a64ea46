#!/usr/bin/env python3
# ==============================================================================
# sync_mtbf.py
# Synchronizer MTBF from stage slacks at SS
# ==============================================================================

import argparse
import hashlib
import math
import re
import sys

# Resolution constant and window from the kit's SS Liberty: tau is the delay
# of INVx1 at a fanout of four, T0 the setup and hold window of SDFHx1 at
# 20 ps slews. The reset synchronizers' DFFHQN flops have a narrower window,
# so T0 errs on the safe side for them.
TAU_PS = 24.0
WINDOW_PS = 40.0
SECONDS_PER_YEAR = 365.25 * 86400

HEADER = {
    "level": re.compile(r"^level (\S+)$"),
    "netlist": re.compile(r"^netlist (\S+)$"),
    "spef": re.compile(r"^spef (\S+)$"),
    "sdc": re.compile(r"^sdc (\S+)$"),
    "period": re.compile(r"^period clk ([0-9.]+)$"),
}
SYNC = re.compile(r"^sync (\S+) first (\S+) second (\S+) clock (\S+) period ([0-9.]+) "
                  r"slack (-?[0-9.]+) toggle ([0-9.]+)$")
END = re.compile(r"^end (\d+)$")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Slack file
# ------------------------------------------------------------------------------

def read_slacks(path):
    header = {}
    rows = []
    count = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if count is not None:
                raise Unreadable(f"{path} line {number}: text after the end line")
            match = SYNC.match(line)
            if match:
                name, first, second, clock, period, slack, toggle = match.groups()
                rows.append({"name": name, "first": first, "second": second, "clock": clock,
                             "period": float(period), "slack": float(slack), "toggle": float(toggle)})
                continue
            match = END.match(line)
            if match:
                count = int(match.group(1))
                continue
            for key, pattern in HEADER.items():
                match = pattern.match(line)
                if match:
                    header[key] = match.group(1)
                    break
            else:
                raise Unreadable(f"{path} line {number} not understood: {line}")

    missing = [key for key in HEADER if key not in header]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)} line")
    if count is None:
        raise Unreadable(f"{path}: no end line, the slack run stopped early")
    if count == 0 or count != len(rows):
        raise Unreadable(f"{path}: {len(rows)} synchronizers read, the end line gives {count}")
    for row in rows:
        if row["period"] <= 0 or row["toggle"] <= 0:
            raise Unreadable(f"{path}: {row['name']} has period {row['period']} and toggle rate {row['toggle']}")
    return header, rows


def short_hash(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# ------------------------------------------------------------------------------
# MTBF
# ------------------------------------------------------------------------------

# MTBF = exp(t_r / tau) / (T0 x f_clk x f_data), kept as a base-10 logarithm
# because the ring_clk synchronizers overflow a float.
def log_mtbf_years(slack_ps, period_ps, toggle_mhz):
    clock_hz = 1e12 / period_ps
    toggle_hz = toggle_mhz * 1e6
    log_seconds = slack_ps / TAU_PS / math.log(10) - math.log10(WINDOW_PS * 1e-12 * clock_hz * toggle_hz)
    return log_seconds - math.log10(SECONDS_PER_YEAR)


def years_text(log_years):
    if log_years < 3:
        return f"{10 ** log_years:.3g}"
    exponent = math.floor(log_years)
    mantissa = round(10 ** (log_years - exponent), 1)
    if mantissa >= 10:
        mantissa, exponent = 1.0, exponent + 1
    return f"{mantissa:.1f}e{exponent}"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def write_report(path, header, rows):
    lines = [
        f"Synchronizer MTBF of {header['level']} at SS",
        "",
        f"Netlist      {header['netlist']} (sha1 {short_hash(header['netlist'])})",
        f"Parasitics   {header['spef']} (sha1 {short_hash(header['spef'])})",
        f"Constraints  {header['sdc']}, clk period {header['period']} ps",
        f"MTBF         exp(t_r / tau) / (T0 x f_clk x f_data), tau {TAU_PS:g} ps, T0 {WINDOW_PS:g} ps,",
        "             t_r the setup slack from the first stage's clock pin to the second stage's D",
        "",
        f"{'synchronizer':<26} {'clock':<9} {'f_clk MHz':>9} {'t_r ps':>9} {'f_data MHz':>11} {'MTBF years':>11}",
    ]
    for row in rows:
        log_years = log_mtbf_years(row["slack"], row["period"], row["toggle"])
        row["years"] = years_text(log_years)
        lines.append(f"{row['name']:<26} {row['clock']:<9} {1e6 / row['period']:>9.1f} {row['slack']:>9.1f} "
                     f"{row['toggle']:>11.1f} {row['years']:>11}")
    lines += ["", f"{'synchronizer':<26} {'first stage':<40} second stage"]
    for row in rows:
        lines.append(f"{row['name']:<26} {row['first']:<40} {row['second']}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="MTBF of each synchronizer from its stage slack")
    parser.add_argument("slacks", help="slack file of scripts/sync_slack.tcl")
    parser.add_argument("report", help="report to write")
    args = parser.parse_args()
    try:
        header, rows = read_slacks(args.slacks)
        write_report(args.report, header, rows)
    except (OSError, Unreadable) as error:
        print(f"sync_mtbf: {error}", file=sys.stderr)
        return 1
    with open(args.report) as handle:
        print(handle.read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
