#!/usr/bin/env python3
# ==============================================================================
# b_cases.py
# B stepping testbench vectors from the cycle model
# ==============================================================================

import argparse
import math
import os
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import csw_model as m  # noqa: E402
import gen_cases as g  # noqa: E402

# Every Switch that the runs below build is a B stepping, or a C stepping
# with --stepping C, the 1 GHz grade's C with --stepping 1G_C, a D stepping
# with --stepping D, or an E stepping with --stepping E.
m.STEPPING = "B"

COMMAND = "python3 tests/cases/b_cases.py"
PORTS = m.PORTS
ERROR = g.ERROR
DEPTH = 1 << m.ERR_DEPTH
frame = g.frame

# A one-packet group that starts at a frame start, with the ring master idle,
# makes its access this many clk cycles later at the bench's clocks (ring_clk
# 10 ns, 5.3 ns late), by clk period. The calibration reads of run b_ring fail
# if the access lands in another cycle.
ACCESS_DELAYS = {Fraction("1.25"): 63, Fraction("1.0"): 78}
ACCESS_DELAY = ACCESS_DELAYS[Fraction("1.25")]

# clk cycles between frame starts that stand alike against ring_clk
ACCESS_ALIGN = 8

# cycles from a cell's header beat to its link, by lane
LINK_OFFSET = {lane: (phase - 2) % 8 + 2 for phase, lane in m.LINK_LANE.items()}


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# At 1.0 ns the clk and ring_clk edges repeat only every fifth frame (40 ns),
# so a timed group must start on one of those frames to keep its delay.
def set_core_period(period_ns):
    global ACCESS_DELAY, ACCESS_ALIGN
    period = Fraction(str(period_ns))
    if period not in ACCESS_DELAYS:
        raise ValueError("no access delay found for a %s ns clk" % period_ns)
    g.set_core_period(period_ns)
    ACCESS_DELAY = ACCESS_DELAYS[period]
    ACCESS_ALIGN = 8 * g.RING_CYCLE // math.gcd(8, g.RING_CYCLE)


def stop_at(sc, cycle):
    value = 0
    for t in sorted(sc.stops):
        if t > cycle:
            break
        value = sc.stops[t]
    return value


# Class 0 passes a stop in B, so a class 0 cell that an A run holds behind a
# stop is sent as class 1 in the B copy of that run, directed or queued.
def lift(sc):
    for (cycle, lane), header in list(sc.cells.items()):
        dest = header & 7
        if (header >> 4) & 7 == 0 and (stop_at(sc, cycle) >> dest) & 1:
            sc.cells[(cycle, lane)] = header | 1 << 4

    def lifted(hook, cycle):
        def run(sc, model, t):
            hook(sc, model, t)
            stopped = stop_at(sc, cycle)
            for adapter in sc.adapters:
                for dest in range(PORTS):
                    if (stopped >> dest) & 1:
                        queue = adapter.queues[dest]
                        for k, cls in enumerate(queue):
                            if cls == 0:
                                queue[k] = 1
        return run

    for cycle in sc.hooks:
        sc.hooks[cycle] = [lifted(hook, cycle) for hook in sc.hooks[cycle]]
    return sc


def last_deadline(sc):
    return max([group.end for group in sc.groups] + [sc.end])


def next_frame(cycle, spare=2):
    return (cycle + 7) // 8 + spare


# the first frame from next_frame on that a timed group may start at
def timed_frame(cycle):
    f = next_frame(cycle)
    while frame(f) % ACCESS_ALIGN:
        f += 1
    return f


# a cell whose link falls in the given cycle, on the lane that links in its phase
def cell_linked_at(sc, cycle, dest, cls):
    for lane, offset in LINK_OFFSET.items():
        if (cycle - offset) % 8 == 0:
            sc.cell(cycle - offset, lane, dest, cls)
            return lane
    raise ValueError("no lane links in cycle %d" % cycle)


# one packet whose access the model makes in its exact cycle, instead of over
# the group's window
def timed_access(sc, start, op):
    if start % ACCESS_ALIGN:
        raise ValueError("%s: timed access off an aligned frame start at %d" % (sc.name, start))
    if any(group.end > start for group in sc.groups if group.start <= start):
        raise ValueError("%s: timed access at %d while the ring master is busy" % (sc.name, start))
    access = start + ACCESS_DELAY
    op.check = "none"

    def make(sc, model, t):
        if not model.ready():
            raise ValueError("%s: timed access at %d meets a reset" % (sc.name, t))
        op.expect_mode = g.EXPECT["exact"]
        op.expect_command = op.command() | 0x40
        if op.kind == "w":
            model.write_register(op.address, op.data)
            op.low = op.high = op.data
        else:
            op.low = op.high = model.read_register(op.address)
    sc.at(access, make)
    return access, sc.ring(start, [op])


def fill(sc, first, dest, count, lanes=range(PORTS)):
    """count cells to dest from the given lanes, one a lane and frame, classes 1 to 7"""
    lanes = list(lanes)
    f = first
    sent = 0
    while sent < count:
        for lane in lanes:
            if sent == count:
                break
            sc.cell(frame(f), lane, dest, 1 + (sent + f) % 7)
            sent += 1
        f += 1
    return f


# ------------------------------------------------------------------------------
# Stop: class 0 in a round where stop rises or falls
# ------------------------------------------------------------------------------

# stop of the output before the round's phase 0 edge, at it, and after it
STOP_WAVES = [
    (0, 1, 1),
    (0, 1, 0),
    (1, 0, 0),
    (1, 0, 1),
    (1, 1, 0),
    (0, 0, 1),
    (1, 1, 1),
    (0, 0, 0),
]


def stop_round(sc, first, turn):
    """Round first + 2 of every output meets one stop wave, with a class 0 and a
    class 1 to 7 cell visible; returns the next free frame"""
    r = first + 2
    waves = [STOP_WAVES[(o + turn) % len(STOP_WAVES)] for o in range(PORTS)]

    # a weighted cell visible from round r - 1, class 0 from round r
    sc.stop(frame(first), 0xFF)
    for o in range(PORTS):
        sc.cell(frame(first), (o + 3 + turn) % PORTS, o, 1 + (o + turn) % 7)
        sc.cell(frame(first + 1), (o + 5 + turn) % PORTS, o, 0)

    def mask(index):
        return sum(wave[index] << o for o, wave in enumerate(waves))
    sc.stop(frame(r - 1, 1), mask(0))
    sc.stop(frame(r), mask(1))
    sc.stop(frame(r, 1), mask(2))
    sc.stop(frame(r + 3), 0)
    return r + 8


def run_b_stop():
    sc = lift(g.run_stop())
    sc.name = "b_stop"
    sc.about = ("stop asserted and released on several outputs; class 0 in rounds where stop "
                "rises or falls, and under a held stop")
    f = next_frame(last_deadline(sc))

    for turn in range(len(STOP_WAVES)):
        f = stop_round(sc, f, turn)

    # class 0 passes a stop held for twelve rounds, and the round robin of
    # classes 1 to 3 resumes where it stopped
    done = sc.ring(frame(f), [g.write(g.WEIGHT(4, c), c + 1) for c in (1, 2, 3)]
                   + [g.write(g.WEIGHT(1, 2), 3)])
    f = next_frame(done)
    sc.apply(frame(f))
    f += 1
    for n in range(4):
        for lane, cls in ((1, 1), (2, 2), (3, 3)):
            sc.cell(frame(f + n), lane, 4, cls)
            sc.cell(frame(f + n), lane + 4, 1, cls)
    sc.stop(frame(f + 5), (1 << 4) | (1 << 1))
    for n in range(6):
        sc.cell(frame(f + 6 + n), 0, 4, 0)
        sc.cell(frame(f + 6 + n), 4, 1, 0)
    sc.stop(frame(f + 17), 0)
    f += 40

    sc.end = frame(f)
    sc.ring(sc.end, g.reads(g.every(g.OUT_CELLS) + g.every(g.OCCUPANCY) + [ERROR]))
    return sc


# ------------------------------------------------------------------------------
# Weights and lists of A's logic, at values that A's runs leave out
# ------------------------------------------------------------------------------

def run_b_weights():
    sc = lift(g.run_weights())
    sc.name = "b_weights"
    sc.about = ("contention, strict class 0 and weighted round robin, weights applied in "
                "traffic; every weighted class at weights 15 and 2")
    f = next_frame(last_deadline(sc))

    # Credits of 14 and 1 set every credit bit once and clear it once.
    weighted = range(1, m.CLASSES)
    for weight in (15, 2):
        done = sc.ring(frame(f), [g.write(g.WEIGHT(o, c), weight)
                                  for o in range(PORTS) for c in weighted])
        f = next_frame(done)
        sc.apply(frame(f))
        f += 2
        for pair in range(4):
            sc.stop(frame(f), 0xFF)
            for n in range(32):
                for i in range(PORTS):
                    sc.cell(frame(f + n), i, pair + 4 * (n % 2), 1 + (n // 2 + i) % 7)
            sc.stop(frame(f + 34), 0x00)
            f += 34 + 134
    sc.end = frame(f)
    sc.ring(sc.end, g.reads([g.WEIGHT_ACT(o, 1 + o % 7) for o in range(PORTS)]))
    return sc


def run_b_stream():
    sc = lift(g.run_stream())
    sc.name = "b_stream"
    sc.about = ("one input to one output for 64 frames with the link and dequeue in one cycle; "
                "every list of classes 1 to 7 once at 64 cells")
    f = next_frame(last_deadline(sc))

    # four lists of one class at a time, 64 cells each from every location
    for c in range(1, m.CLASSES):
        for half in (0, 4):
            sc.stop(frame(f), 0xFF)
            for n in range(32):
                for i in range(PORTS):
                    sc.cell(frame(f + n), i, half + (n + i) % 4, c)
            sc.stop(frame(f + 34), 0x00)
            f += 34 + 70
    sc.end = frame(f)
    sc.ring(sc.end, g.reads(g.every(g.OCCUPANCY) + g.every(g.OUT_CELLS) + [ERROR]))
    return sc


# ------------------------------------------------------------------------------
# Ring: the DEPTH flag
# ------------------------------------------------------------------------------

def run_b_ring():
    sc = lift(g.run_ring())
    sc.name = "b_ring"
    sc.about = ("every register kind, hop counts, discarded packets; DEPTH at 47 and 48 cells, "
                "with a dequeue, against a clear, a drop and both resets")
    f = next_frame(last_deadline(sc))
    done = sc.ring(frame(f), [g.write(ERROR, 0xFFFFFFFF), g.read(ERROR)])
    f = next_frame(done)

    # 47 cells held on output 5, then one more (47 plus a link) and another (48 plus a link)
    sc.stop(frame(f), 1 << 5)
    f = fill(sc, f, 5, 47)
    done = sc.ring(frame(f + 2), g.reads([g.OCCUPANCY(5), ERROR]))
    f = next_frame(done)
    sc.cell(frame(f), 6, 5, 2)
    done = sc.ring(frame(f + 2), g.reads([g.OCCUPANCY(5), ERROR]))
    f = next_frame(done)
    sc.cell(frame(f), 3, 5, 4)
    done = sc.ring(frame(f + 2), g.reads([g.OCCUPANCY(5), ERROR]))

    # written 0 the bit stays, written 1 it clears and stays clear without a link
    done = sc.ring(done + 8, [g.write(ERROR, ~DEPTH), g.read(ERROR), g.write(ERROR, DEPTH),
                              g.read(ERROR)])
    f = next_frame(done, 8)
    done = sc.ring(frame(f), [g.read(ERROR), g.read(g.OCCUPANCY(5))])

    # a link to another output while output 5 holds 49 cells, then one to output 5
    f = next_frame(done)
    sc.cell(frame(f), 1, 2, 1)
    done = sc.ring(frame(f + 3), [g.read(ERROR)])
    f = next_frame(done)
    sc.cell(frame(f), 7, 5, 6)
    done = sc.ring(frame(f + 3), [g.read(ERROR), g.write(ERROR, DEPTH), g.read(ERROR)])

    # output 5 drains; outputs 0 and 4 are filled to exactly 48
    f = next_frame(done)
    sc.stop(frame(f), (1 << 0) | (1 << 4))
    f = fill(sc, f, 0, 48)
    f = fill(sc, f, 4, 48)
    done = sc.ring(frame(f + 2), g.reads([g.OCCUPANCY(0), g.OCCUPANCY(4), ERROR]))

    # a link in the cycle of a dequeue of its output reads 48 and sets the flag:
    # lane 0 links in phase 2 when output 0 dequeues, lane 2 in phase 3 with output 4
    held = (1 << 0) | (1 << 4)
    for dest, lane, other in ((0, 0, 2), (4, 2, 4)):
        f = next_frame(done)
        sc.stop(frame(f), held & ~(1 << dest))
        sc.stop(frame(f, 1), held)
        sc.cell(frame(f), lane, dest, 3)
        done = sc.ring(frame(f + 3), g.reads([g.OCCUPANCY(dest), ERROR])
                       + [g.write(ERROR, DEPTH), g.read(ERROR)])

        # one cycle after the dequeue the count reads 47
        f = next_frame(done)
        sc.stop(frame(f), held & ~(1 << dest))
        sc.stop(frame(f, 1), held)
        sc.cell(frame(f), other, dest, 5)
        done = sc.ring(frame(f + 3), g.reads([g.OCCUPANCY(dest), ERROR]))

    # the read of OCCUPANCY(0) is made in the access cycle found for the
    # timed writes below: a link one cycle before it shows, one in it does not
    for offset in (-1, 0):
        f = timed_frame(done)
        access, done = timed_access(sc, frame(f), g.read(g.OCCUPANCY(0)))
        cell_linked_at(sc, access + offset, 0, 2)

    # a write of 1 to bit 18 and a setting link one cycle before it, in its
    # cycle and one cycle after it
    for offset in (-1, 0, 1):
        f = timed_frame(done)
        access, done = timed_access(sc, frame(f), g.write(ERROR, DEPTH))
        cell_linked_at(sc, access + offset, 0, 6)
        done = sc.ring(frame(next_frame(done)), [g.read(ERROR)])

    # outputs 0 and 4 drain, then input 1 fills its memory on output 7 and
    # a dropped cell is not linked
    f = next_frame(done)
    sc.stop(frame(f), 1 << 7)
    done = sc.ring(frame(f + 60), [g.write(ERROR, 0xFFFFFFFF), g.read(ERROR)]
                   + g.reads(g.every(g.OCCUPANCY)))
    f = next_frame(done)
    start = f
    f = fill(sc, f, 7, 32, lanes=[1])
    fill(sc, start, 7, 16, lanes=[2, 4, 6])
    sc.cell(frame(f), 1, 7, 3)
    done = sc.ring(frame(f + 3), g.reads([g.OCCUPANCY(7), g.IN_CELLS(1), ERROR, g.DROPS]))
    f = next_frame(done)
    sc.cell(frame(f), 2, 7, 3)
    done = sc.ring(frame(f + 3), g.reads([g.OCCUPANCY(7), ERROR]))

    # a ring reset keeps the flag, and rst_n clears it
    again = sc.ring_reset(done + 40, 6, junk=False)
    done = sc.ring(frame(next_frame(again, 1)), [g.read(ERROR)])
    cut = frame(next_frame(done), 3)
    sc.reset(cut, 20)
    sc.end = frame(next_frame(cut + 20, 4))
    sc.ring(sc.end, g.reads([ERROR, g.OCCUPANCY(7)]))
    return sc


# b_latency, then a clk reset released in phase 3 of a frame, a cycle later
# than the release in phase 2 at the start, and the counters read again. All
# ring accesses of a run fall on one parity of the clk cycle count, since a
# ring_clk cycle is a whole, even number of clk cycles (8 at 1.25 ns, 10 at
# 1.0 ns). The second read therefore sees each counter an odd number of cycles
# further from its reset than the first, and a counter bit that toggles in
# every cycle reads wrong in one of the two.
def run_b_latency_parity():
    sc = lift(g.run_latency())
    sc.name = "b_latency_parity"
    sc.about += "; counters read again after a reset released in phase 3"
    f = next_frame(last_deadline(sc))
    sc.reset(frame(f, 3), 16)
    done = sc.ring(frame(f + 4), g.reads([ERROR, g.DROPS] + g.every(g.IN_CELLS) + g.every(g.OUT_CELLS)))
    sc.end = frame(next_frame(done))
    return sc


# ------------------------------------------------------------------------------
# Reset edges: the clk side's arming after both resets
# ------------------------------------------------------------------------------

# the bench's ring_clk falls at 10.3 ns and every 10 ns after
RING_FALL_NS = 10.3

ARM_TARGET = g.THRESHOLD(6)
ARM_VALUE = 0x155
ARM_OFFSETS_PS = (56000, 58000, 60000)


def first_byte_ns(start):
    """time at which the bench drives the first byte of a group starting at start"""
    now = start * g.CORE_PERIOD_NS
    edges = math.ceil((now - RING_FALL_NS) / g.RING_PERIOD_NS)
    return RING_FALL_NS + g.RING_PERIOD_NS * max(edges, 0)


# ring_rst_n falls offset_ps after the first byte of a write, after the edge
# that samples byte 5 and before the next one, so that the node still raises
# the request two edges after byte 5 and enters reset two edges after that.
# rst_n is released in phase 2 so that the logic leaves its reset at least
# three clk edges after ring_rst_n fell and the block starts before the
# access cycle. In C and later the clk side is then not armed until
# ring_rst_n is high again, long after the request has dropped, so the write
# is never made; without the rule it is made in the access cycle.
def arm_trial(sc, start, offset_ps):
    if start % ACCESS_ALIGN:
        raise ValueError("%s: arming trial off an aligned frame start at %d" % (sc.name, start))
    if any(group.end > start for group in sc.groups if group.start <= start):
        raise ValueError("%s: arming trial at %d while the ring master is busy" % (sc.name, start))
    period = g.CORE_PERIOD_NS
    first = first_byte_ns(start)
    fall = first + offset_ps / 1000.0
    sample_byte5 = first + 5.0 + 5 * g.RING_PERIOD_NS
    if not sample_byte5 < fall < sample_byte5 + g.RING_PERIOD_NS:
        raise ValueError("%s: ring_rst_n at %.2f ns misses the edge after byte 5" % (sc.name, fall))

    # the first edge out of reset ends cycle release + 2
    release = start + 2
    while (release + 2.5) * period < fall + 3 * period:
        release += 8
    access = start + ACCESS_DELAY
    if frame(next_frame(release + 2, 0)) >= access:
        raise ValueError("%s: the block starts after the access at %d" % (sc.name, access))

    sc.reset(release - 4, 4)
    sc.ring_reset_timed(start, 4, offset_ps)
    sc.ring_low.append((fall, fall + 4 * g.RING_PERIOD_NS))
    sc.ring(start, [g.write(ARM_TARGET, ARM_VALUE, check="none")], budget=8)

    def make(sc, model, t):
        if model.takes_access():
            model.write_register(ARM_TARGET, ARM_VALUE)
    sc.at(access, make)
    return sc.ring(start + 26 * g.RING_CYCLE, [g.read(ARM_TARGET), g.read(g.ID_ADDRESS)])


def run_b_reset_edge():
    sc = lift(g.run_reset_edge())
    sc.name = "b_reset_edge"
    sc.about += "; rst_n released with ring_rst_n low under a write, ID after both resets"
    done = last_deadline(sc)
    for offset in ARM_OFFSETS_PS:
        done = arm_trial(sc, frame(timed_frame(done)), offset)
    sc.end = frame(next_frame(done))
    sc.ring(sc.end, g.reads([ERROR, ARM_TARGET]))
    return sc


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def copy_of(run, name):
    def build():
        sc = lift(run())
        sc.name = name
        return sc
    return build


RUNS = {
    "b_workload": copy_of(g.run_workload, "b_workload"),
    "b_latency": copy_of(g.run_latency, "b_latency"),
    "b_weights": run_b_weights,
    "b_stop": run_b_stop,
    "b_memfull": copy_of(g.run_memfull, "b_memfull"),
    "b_framing": copy_of(g.run_framing, "b_framing"),
    "b_ring": run_b_ring,
    "b_reset": copy_of(g.run_reset, "b_reset"),
    "b_ring_reset": copy_of(g.run_ring_reset, "b_ring_reset"),
    "b_column": copy_of(g.run_column, "b_column"),
    "b_stream": run_b_stream,
    "b_model_check": copy_of(g.run_model_check, "b_model_check"),
    "b_latency_parity": run_b_latency_parity,
    "b_reset_edge": run_b_reset_edge,
}

# runs that hold the arming rule and are written only for steppings that have it
ARM_RUNS = ("b_reset_edge",)


def write(sc, folder, run, options=""):
    path = os.path.join(folder, sc.name + ".hex")
    with open(path, "w") as f:
        f.write("// %s: %s\n" % (sc.name, sc.about))
        f.write("// Generated by tests/cases/b_cases.py (%s%s --run %s); do not edit\n"
                % (COMMAND, options, run))
        for word in sc.words:
            f.write("%x\n" % word)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=HERE)
    parser.add_argument("--run", action="append")
    parser.add_argument("--period-ns", default="1.25", help="clk period of the bench run")
    parser.add_argument("--stepping", default="B", choices=["B", "C", "1G_C", "D", "E"],
                        help="model of the runs; C, 1G_C, D and E differ from B in ID and in arming")
    parser.add_argument("--prefix", help="writes run b_NAME as PREFIX_NAME (default: the stepping)")
    args = parser.parse_args()
    armed = args.stepping in m.ARM_STEPPINGS
    names = args.run or [name for name in RUNS if armed or name not in ARM_RUNS]
    for name in names:
        if name in ARM_RUNS and not armed:
            parser.error("%s holds the arming rule, which stepping %s lacks" % (name, args.stepping))
    options = ""
    own_prefix = args.stepping.lower()
    prefix = args.prefix or own_prefix
    if args.stepping != "B":
        m.STEPPING = args.stepping
        options += " --stepping %s" % args.stepping
    if prefix != own_prefix and prefix in ("b", "c", "d"):
        parser.error("prefix %s belongs to the other stepping's vectors" % prefix)
    if args.stepping == "1G_C":
        if prefix == "g1":
            parser.error("prefix g1 belongs to the grade's own vectors")
        if Fraction(args.period_ns) != Fraction("1.0"):
            parser.error("the grade's C runs at 1.0 ns")
    if Fraction(args.period_ns) != Fraction("1.25"):
        if prefix == own_prefix:
            parser.error("runs at another clk period need a prefix of their own")
        set_core_period(args.period_ns)
        options += " --period-ns %s" % args.period_ns
    if prefix != own_prefix:
        options += " --prefix %s" % prefix
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        sc = RUNS[name]()
        sc.name = prefix + name[1:]
        sc.build()
        for group in sc.groups:
            kinds = {event[0] for _, event in group.events}
            if ERROR in group.written and "depth" in kinds:
                raise ValueError("%s: DEPTH set under a clear at %d" % (name, group.start))
        path = write(sc, args.out, name, options)
        figures = ", ".join(sc.figures() + ["%s %d" % kv for kv in sorted(sc.tally.items())
                                            if kv[0] not in ("take", "reset")])
        print("%-14s %6d cycles %5d records %5d cells out  %s -> %s"
              % (sc.name, sc.end, len(sc.words), sum(len(v) for v in sc.sent.values()),
                 figures, path))


if __name__ == "__main__":
    main()
