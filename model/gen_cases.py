#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py  --  testbench vectors from the cycle model
# ==============================================================================

import argparse
import os
import random
import sys
from collections import deque
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csw_model as m  # noqa: E402

PORTS = m.PORTS
RING_PERIOD_NS = 10
CORE_PERIOD_NS = 1.25
RING_CYCLE = 8               # clk cycles in one ring_clk cycle
PACKET_BUDGET = 26 * RING_CYCLE
SLOW_PACKET_BUDGET = 100 * RING_CYCLE
HISTORY = 16384              # the testbench keeps this many cycles of in_data
MAX_RECORDS = 16384
COMMAND = "python3 model/gen_cases.py"

# ------------------------------------------------------------------------------
# Record codes, shared with tb/almach_csw_tb.sv
# ------------------------------------------------------------------------------

OP_FRAME = 0x01
OP_LANE = 0x02
OP_STOP = 0x03
OP_APPLY = 0x04
OP_RESET = 0x05
OP_SYNC = 0x06
OP_GRANT = 0x07
OP_OUT = 0x08
OP_CUT = 0x09
OP_WINDOW = 0x0A
OP_LATENCY = 0x0B
OP_END = 0x0C
OP_SEED = 0x0D
OP_GROUP = 0x10
OP_PACKET = 0x11
OP_RING_RESET = 0x12
OP_CHECK = 0x13
OP_LAST = 0xFF

SEND = {"normal": 0, "gap": 1, "nosop": 2, "b2b": 3, "restart": 4}
EXPECT = {"none": 0, "exact": 1, "range": 2, "mask": 3, "either": 4}

# ring reset flags
RESET_JUNK = 1
RESET_EARLY = 2
RESET_PACKET = 4
RESET_ANSWER = 8

# The bench holds ring_rst_n low from 0.2 ns to the fourth falling ring_clk
# edge, before any record.
RING_START_LOW_NS = (0.2, 40.3)


# Ring deadlines and waits are counted in clk cycles, so they follow the clk
# period that the bench is given (+period_ns).
def set_core_period(period_ns):
    global CORE_PERIOD_NS, RING_CYCLE, PACKET_BUDGET, SLOW_PACKET_BUDGET
    ratio = Fraction(RING_PERIOD_NS) / Fraction(str(period_ns))
    if ratio.denominator != 1:
        raise ValueError("ring_clk is no whole number of %s ns clk cycles" % period_ns)
    CORE_PERIOD_NS = float(period_ns)
    RING_CYCLE = int(ratio)
    PACKET_BUDGET = 26 * RING_CYCLE
    SLOW_PACKET_BUDGET = 100 * RING_CYCLE


def record(op, cycle, payload=0):
    return (payload << 32) | ((cycle & 0xFFFFFF) << 8) | op


# ------------------------------------------------------------------------------
# Adapters with virtual output queues
# ------------------------------------------------------------------------------

class Adapter:
    def __init__(self, lane, rng):
        self.lane = lane
        self.rng = rng
        self.queues = [deque() for _ in range(PORTS)]
        self.pointer = lane
        self.saturate = None
        self.choice = "round"
        self.ignore_full = False
        self.ignore_grant = False
        self.active = True

    def add(self, dest, cls, count=1):
        for _ in range(count):
            self.queues[dest].append(cls)

    def pending(self):
        return sum(len(q) for q in self.queues)

    def pick(self, grant_ok, full_ok):
        if not self.active or (not full_ok and not self.ignore_full):
            return None
        ready = []
        for o in range(PORTS):
            has = self.saturate is not None or self.queues[o]
            if has and (self.ignore_grant or (grant_ok >> o) & 1):
                ready.append(o)
        if not ready:
            return None
        if self.choice == "random":
            dest = self.rng.choice(ready)
        else:
            dest = min(ready, key=lambda o: (o - self.pointer - 1) % PORTS)
            self.pointer = dest
        if self.queues[dest]:
            cls = self.queues[dest].popleft()
        else:
            cls = self.rng.choices(range(8), weights=self.saturate)[0]
        return dest, cls


# ------------------------------------------------------------------------------
# Ring operations
# ------------------------------------------------------------------------------

class RingOp:
    def __init__(self, kind, address, data=0, hop=0, flags=0, send="normal",
                 check="exact", refused=False, either=None):
        self.kind = kind
        self.address = address
        self.data = data & m.MASK32
        self.hop = hop
        self.flags = flags
        self.send = send
        self.check = check
        self.refused = refused
        self.either = either
        self.expect_command = 0
        self.expect_mode = 0
        self.low = 0
        self.high = 0

    def command(self):
        return (0x80 if self.kind == "w" else 0) | self.flags | self.hop

    def packet(self):
        d = self.data
        return [self.command(), self.address,
                (d >> 24) & 0xFF, (d >> 16) & 0xFF, (d >> 8) & 0xFF, d & 0xFF]


def read(address, check="exact", **extra):
    return RingOp("r", address, data=0x5A000000 | (address * 0x10101), check=check, **extra)


def write(address, data, **extra):
    return RingOp("w", address, data=data, **extra)


class Group:
    def __init__(self, start, ops, budget):
        self.start = start
        self.ops = ops
        self.end = start + budget
        self.ready = []
        self.watch = {}
        self.written = set()


# ------------------------------------------------------------------------------
# Scenario
# ------------------------------------------------------------------------------

class Scenario:
    def __init__(self, name, seed, end, about):
        self.name = name
        self.about = about
        self.seed = seed
        self.rng = random.Random(seed)
        self.end = end
        self.cells = {}
        self.lanes = {}
        self.stops = {}
        self.applies = set()
        self.resets = {0: 10}
        self.syncs = {}
        self.groups = []
        self.ring_resets = []
        self.ring_low = [RING_START_LOW_NS]
        self.adapters = [Adapter(i, self.rng) for i in range(PORTS)]
        self.window = None
        self.latency = False
        self.hooks = {}
        self.notes = []

    # directed stimulus
    def cell(self, cycle, lane, dest, cls, extra=0):
        self.cells[(cycle, lane)] = (cls << 4) | dest | extra

    def lane(self, cycle, lane, valid, soc, header=0):
        self.lanes.setdefault(cycle, []).append((lane, valid, soc, header))

    def stop(self, cycle, mask):
        self.stops[cycle] = mask

    def apply(self, cycle):
        self.applies.add(cycle)

    def reset(self, cycle, length):
        self.resets[cycle] = length

    def sync(self, cycle, off=False):
        self.syncs[cycle] = off

    def ring(self, cycle, ops, budget=None):
        if budget is None:
            budget = PACKET_BUDGET * len(ops)
        group = Group(cycle, ops, budget)
        self.groups.append(group)
        return group.end

    def ring_reset(self, cycle, ring_cycles, junk=True, early=False):
        flags = (RESET_JUNK if junk else 0) | (RESET_EARLY if early else 0)
        self.ring_resets.append((cycle, ring_cycles, flags, 0))
        return cycle + RING_CYCLE * (ring_cycles + 1)

    # ring_rst_n falls offset_ps after the first byte of the group at the same
    # cycle is driven, or after the first byte of its answer comes back
    def ring_reset_timed(self, cycle, ring_cycles, offset_ps, answer=False):
        flags = RESET_ANSWER if answer else RESET_PACKET
        self.ring_resets.append((cycle, ring_cycles, flags, offset_ps))

    # ring_rst_n as the clk side samples it, from the intervals in ns that a
    # run lists in ring_low; the model uses it for the arming rule alone
    def ring_rst_n_at(self, cycle):
        edge = (cycle + 0.5) * CORE_PERIOD_NS
        return int(not any(low < edge <= high for low, high in self.ring_low))

    def at(self, cycle, hook):
        self.hooks.setdefault(cycle, []).append(hook)

    # ------------------------------------------------------------------------------
    # Closed loop of adapters, model and ring master
    # ------------------------------------------------------------------------------

    def build(self):
        model = m.Switch()
        self.model = model
        out = [record(OP_SEED, 0, self.seed & m.MASK32)]
        ring_out = []
        programs = [None] * PORTS
        origin = 0
        sync_off = False
        stop = 0
        reset_until = 0
        grant_seen = deque(maxlen=8)
        full_seen = deque(maxlen=8)
        last_gm = None
        latencies = []
        sent = {}
        self.sent = sent
        self.latencies = latencies
        self.outputs = []
        self.tally = {}
        compared = False

        groups = sorted(self.groups, key=lambda g: g.start)
        ring_events = [(g.start, 0, g) for g in groups]
        ring_events += [(r[0], -1 if r[3] or r[2] & (RESET_PACKET | RESET_ANSWER) else 1, r)
                        for r in self.ring_resets]
        ring_events.sort(key=lambda e: (e[0], e[1]))
        last_end = max([g.end for g in groups] + [self.end])
        horizon = last_end + 16
        for _, kind, item in ring_events:
            if kind == 0:
                ring_out.append(record(OP_GROUP, item.start,
                                       (len(item.ops) << 32) | (item.end & m.MASK32)))
                for op in item.ops:
                    ring_out.append(op)
            else:
                c, n, j, offset = item
                ring_out.append(record(OP_RING_RESET, c, (offset << 64) | (j << 32) | n))

        active = []
        pending_groups = deque(groups)
        cell_cycles = {c for (c, _) in self.cells}

        for t in range(horizon):
            for hook in self.hooks.get(t, ()):
                hook(self, model, t)

            if t in self.syncs:
                origin = t
                sync_off = self.syncs[t]
                out.append(record(OP_SYNC, t, int(sync_off)))
            frame_start = (t - origin) % 8 == 0
            frame_sync = frame_start and not sync_off
            if t in self.resets:
                reset_until = t + self.resets[t]
                out.append(record(OP_RESET, t, self.resets[t]))
            rst_n = 0 if t < reset_until else 1
            if t in self.stops:
                stop = self.stops[t]
                out.append(record(OP_STOP, t, stop))
            cfg_apply = int(t in self.applies)
            if cfg_apply:
                out.append(record(OP_APPLY, t))

            # adapters choose at each frame start
            if frame_start and t < self.end:
                grant_ok = 0xFF
                for g in grant_seen:
                    grant_ok &= g
                payload = 0
                for i in range(PORTS):
                    full_ok = all(not (f >> i) & 1 for f in full_seen) and len(full_seen) == 8
                    header = None
                    if (t, i) in self.cells:
                        header = self.cells[(t, i)]
                    else:
                        choice = self.adapters[i].pick(grant_ok if len(grant_seen) == 8 else 0,
                                                       full_ok)
                        if choice is not None:
                            header = (choice[1] << 4) | choice[0]
                    if header is not None:
                        payload |= (0x80 | (header & 0x77)) << (8 * i)
                        programs[i] = (t, 0xFF, 0x01, header & 0x77)
                if payload:
                    out.append(record(OP_FRAME, t, payload))
            elif t in cell_cycles:
                raise ValueError("%s: directed cell off frame start at %d" % (self.name, t))

            for lane, valid, soc, header in self.lanes.get(t, ()):
                programs[lane] = (t, valid, soc, header & 0x77)
                out.append(record(OP_LANE, t,
                                  lane | (valid << 8) | (soc << 16) | ((header & 0x77) << 24)))

            inputs = m.Inputs()
            inputs.rst_n = rst_n
            inputs.ring_rst_n = self.ring_rst_n_at(t)
            inputs.frame_sync = int(frame_sync)
            inputs.cfg_apply = cfg_apply
            inputs.stop = stop
            for i in range(PORTS):
                prog = programs[i]
                if prog is None:
                    continue
                beat = t - prog[0]
                if 0 <= beat < 8:
                    inputs.valid |= ((prog[1] >> beat) & 1) << i
                    inputs.soc |= ((prog[2] >> beat) & 1) << i
                    if beat == 0:
                        inputs.header[i] = prog[3]

            # ring groups open and watched at the start of the cycle
            while pending_groups and pending_groups[0].start == t:
                group = pending_groups.popleft()
                self.open_group(group, model, rst_n)
                active.append(group)
            for group in list(active):
                self.watch_group(group, model, rst_n, t)
                if t == group.end:
                    self.close_group(group)
                    active.remove(group)

            grant, full, starts = model.outputs()
            if (grant, full) != last_gm:
                out.append(record(OP_GRANT, t, grant | (full << 8)))
                last_gm = (grant, full)
            if starts:
                payload = 0
                for o, cell in starts:
                    offset = t - cell.cycle
                    if offset + 8 >= HISTORY:
                        raise ValueError("%s: cell waited %d cycles" % (self.name, offset))
                    payload |= ((1 << 19) | (cell.lane << 16) | offset) << (20 * o)
                    latencies.append((cell.lane, o, offset, t))
                    sent.setdefault(o, []).append(t)
                out.append(record(OP_OUT, t, payload))
            self.outputs.append((grant, full))

            model.clock(inputs)
            for event in model.events:
                self.tally[event[0]] = self.tally.get(event[0], 0) + 1
                if event[0] == "reset" and (event[1] or t == 0):
                    out.append(record(OP_CUT, t + 1))
                if event[0] == "reset" and not compared:
                    out.append(record(OP_CHECK, t + 1))
                    compared = True
                for group in active:
                    group.events.append((t, event))
            grant_seen.append(grant)
            full_seen.append(full)

        if self.window:
            out.append(record(OP_WINDOW, self.window[0], self.window[1]))
        if self.latency:
            out.append(record(OP_LATENCY, 0))
        out.append(record(OP_END, self.end, last_end))

        words = sorted(out, key=lambda w: ((w >> 8) & 0xFFFFFF))
        words += [self.encode(op) if isinstance(op, RingOp) else op for op in ring_out]
        words.append(OP_LAST)
        if len(words) > MAX_RECORDS:
            raise ValueError("%s: %d records" % (self.name, len(words)))
        self.words = words
        return words

    # ------------------------------------------------------------------------------
    # Ring group expectations
    # ------------------------------------------------------------------------------

    def open_group(self, group, model, rst_n):
        group.events = []
        group.access = any(op.send in ("normal", "restart") and op.check != "none" and op.hop == 0
                           and not op.flags & 0x60 and not op.refused for op in group.ops)
        ready = model.ready()
        group.ready_start = ready
        group.watch = {}
        for op in group.ops:
            command = op.command()
            op.expect_mode = EXPECT["exact"]
            op.low = op.data
            op.high = op.data
            if op.send not in ("normal", "restart") or op.check == "none":
                op.expect_mode = EXPECT["none"]
                continue
            if op.hop > 0:
                op.expect_command = command - 1
                continue
            if op.flags & 0x60:
                op.expect_command = command
                continue
            if not ready or op.refused:
                op.expect_command = command | 0x20
                continue
            op.expect_command = command | 0x40
            if op.kind == "w":
                model.write_register(op.address, op.data)
                group.written.add(op.address)
                continue
            value = model.read_register(op.address)
            op.expect_mode = EXPECT[op.check]
            op.low = value
            op.high = value
            if op.either:
                op.expect_mode = EXPECT["either"]
                op.low, op.high = op.either
                continue
            if op.check == "exact":
                group.watch[op.address] = value
        for address in group.written:
            group.watch.pop(address, None)

    def watch_group(self, group, model, rst_n, t):
        if group.access and model.ready() != group.ready_start:
            raise ValueError("%s: ring group at %d meets a reset edge at %d"
                             % (self.name, group.start, t))
        for address, value in group.watch.items():
            if model.read_register(address) != value:
                raise ValueError("%s: register %02x changes in ring group %d..%d at %d"
                                 % (self.name, address, group.start, group.end, t))
        for op in group.ops:
            if op.expect_mode == EXPECT["range"]:
                value = model.read_register(op.address)
                op.low = min(op.low, value)
                op.high = max(op.high, value)
            elif op.expect_mode == EXPECT["mask"]:
                value = model.read_register(op.address)
                op.low &= value
                op.high |= value

    def close_group(self, group):
        kinds = {e[0] for _, e in group.events}
        if 0x01 in group.written and kinds & {"fault", "drop", "sync"}:
            raise ValueError("%s: error event under a clear at %d" % (self.name, group.start))
        shadow = any(0x10 <= a < 0x18 or 0x20 <= a < 0x60 for a in group.written)
        if shadow and "apply" in kinds:
            raise ValueError("%s: apply under a shadow write at %d" % (self.name, group.start))

    def encode(self, op):
        payload = 0
        for k, byte in enumerate(op.packet()):
            payload |= byte << (8 * k)
        payload |= SEND[op.send] << 48
        payload |= op.expect_mode << 56
        payload |= op.expect_command << 64
        payload |= (op.low & m.MASK32) << 72
        payload |= (op.high & m.MASK32) << 104
        return record(OP_PACKET, 0, payload)

    # ------------------------------------------------------------------------------
    # Figures the testbench will print
    # ------------------------------------------------------------------------------

    def figures(self):
        lines = []
        if self.window:
            first, last = self.window
            counts = [sum(1 for c in self.sent.get(o, []) if first <= c < last)
                      for o in range(PORTS)]
            micro = (last - first) * CORE_PERIOD_NS / 1000.0
            lines.append("port_mcells_per_s %.2f" % (min(counts) / micro))
        if self.latency:
            lines.append("latency_cycles %d" % max(x[2] for x in self.latencies))
        return lines

    def write(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as f:
            f.write("// %s: %s\n" % (self.name, self.about))
            f.write("// Generated by model/gen_cases.py (%s --run %s); do not edit\n"
                    % (COMMAND, self.name))
            for word in self.words:
                f.write("%x\n" % word)
        return path


# ------------------------------------------------------------------------------
# Address helpers
# ------------------------------------------------------------------------------

ERROR = 0x01


def THRESHOLD(o):
    return 0x10 + o


def OCCUPANCY(o):
    return 0x18 + o


def WEIGHT(o, c):
    return 0x20 + 8 * o + c


def IN_CELLS(i):
    return 0x60 + i


def OUT_CELLS(o):
    return 0x68 + o


def FAULTS(i):
    return 0x70 + i


DROPS = 0x78


def THRESHOLD_ACT(o):
    return 0x90 + o


def WEIGHT_ACT(o, c):
    return 0xA0 + 8 * o + c


def frame(n, phase=0):
    return 8 * n + phase


def reads(addresses, check="exact"):
    return [read(a, check) for a in addresses]


def every(function):
    return [function(k) for k in range(PORTS)]


# first frame that may carry a cell after the reset at cycle 0
FIRST = 3

CLASS_MIX = [15, 25, 20, 15, 5, 5, 10, 5]


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run_workload():
    sc = Scenario("workload", 101, frame(480),
                  "sustained full load, all classes, throughput window and power activity")
    for adapter in sc.adapters:
        adapter.saturate = CLASS_MIX
    sc.window = (frame(60), frame(60 + 320))

    # outputs held at first, so that every list has a backlog when the window opens
    sc.stop(frame(FIRST), 0xFF)
    sc.stop(frame(30, 4), 0x00)

    # counters while cells flow
    sc.ring(frame(70), [read(OCCUPANCY(0), "range"), read(IN_CELLS(3), "range"),
                        read(OUT_CELLS(6), "range"), read(ERROR, "mask")])
    sc.ring(frame(200), [read(OCCUPANCY(5), "range"), read(OCCUPANCY(2), "range")])

    def quiet(sc, model, t):
        for adapter in sc.adapters:
            adapter.active = False
    sc.at(frame(400), quiet)
    sc.ring(frame(470), reads(every(IN_CELLS) + every(OUT_CELLS) + every(OCCUPANCY)
                              + [ERROR, DROPS]))
    return sc


def run_latency():
    sc = Scenario("latency", 102, frame(70),
                  "one cell for every input and output pair, empty lists, idle outputs")
    sc.latency = True
    for k in range(PORTS):
        for i in range(PORTS):
            sc.cell(frame(FIRST + 4 * k), i, (i + k) % PORTS, sc.rng.randrange(8))
    sc.ring(frame(FIRST + 1), [read(ERROR, "mask")])
    sc.ring(frame(40), reads([ERROR, DROPS] + every(IN_CELLS) + every(OUT_CELLS)))
    return sc


def run_weights():
    sc = Scenario("weights", 103, frame(330),
                  "contention, strict class 0 and weighted round robin, weights applied in traffic")
    for adapter in sc.adapters:
        adapter.saturate = [4, 14, 14, 14, 14, 14, 14, 14]
        adapter.choice = "random"

    def active(flag):
        def hook(sc, model, t):
            for adapter in sc.adapters:
                adapter.active = flag
        return hook

    # every output held while the lists fill and the new weights are written
    sc.stop(frame(FIRST), 0xFF)
    weighted = range(1, m.CLASSES)
    weights = [[(3 * o + 5 * c + o * c) % 16 for c in range(m.CLASSES)] for o in range(PORTS)]
    weights[2][1] = 15
    weights[6][5] = 0
    thresholds = [20, 40, 12, 32, 25, 9, 64, 17]
    ops = [write(WEIGHT(o, c), weights[o][c]) for o in range(PORTS) for c in weighted]
    ops += [write(THRESHOLD(o), thresholds[o]) for o in range(PORTS)]
    ops += reads([WEIGHT(3, 2), WEIGHT(7, 6), THRESHOLD(5), THRESHOLD_ACT(5), WEIGHT_ACT(3, 2)])
    done = sc.ring(frame(FIRST + 4), ops)

    # an apply off phase 0 changes nothing, one at phase 0 in traffic copies every shadow value
    f = done // 8 + 1
    sc.stop(frame(f, 3), 0x00)
    sc.apply(frame(f + 6, 4))
    sc.apply(frame(f + 12))

    # class 0 cells overtake every backlog
    for k in range(6):
        for i in range(PORTS):
            if (i + k) % 3 == 0:
                sc.cell(frame(f + 20 + 3 * k), i, (i * 3 + k) % PORTS, 0)

    # a second set written in traffic and applied at once
    second = [write(WEIGHT(2, c), (9 - c) % 16) for c in weighted] + [write(THRESHOLD(3), 26)]
    done = sc.ring(frame(f + 40), second)
    f = done // 8 + 1
    sc.apply(frame(f))

    # lists deeper than any weight in every weighted class, drained two outputs at a time
    sc.at(frame(f + 40), active(False))
    f += 120
    for pair in range(4):
        sc.stop(frame(f), 0xFF)
        for n in range(32):
            for i in range(PORTS):
                sc.cell(frame(f + n), i, pair + 4 * (n % 2), 1 + (n // 2 + i) % 7)
        sc.stop(frame(f + 34), 0x00)
        f += 34 + 134

    # active values read back once the lists have drained
    sc.end = sc.ring(frame(f), reads(every(THRESHOLD_ACT)
                                           + [WEIGHT_ACT(o, c) for o in (2, 6) for c in weighted]
                                           + [WEIGHT_ACT(o, 7 - o % 7) for o in range(PORTS)]))
    return sc


def run_stop():
    sc = Scenario("stop", 104, frame(150), "stop asserted and released on several outputs")
    for adapter in sc.adapters:
        adapter.saturate = CLASS_MIX
        adapter.choice = "random"
    pattern = {}
    for f in range(10, 130):
        for p in range(8):
            mask = 0
            if 20 <= f < 36:
                mask |= 1 << 1
            if 14 <= f < 60 and f % 2:
                mask |= (1 << 2) | (1 << 6)
            if 20 <= f < 70 and p != 0:
                mask |= 1 << 4
            if 40 <= f < 52 and f % 2 == 0 and p == 0:
                mask |= 1 << 7
            if f == 45 and p == 0:
                mask |= 1 << 3
            if 50 <= f < 53 or (f == 53 and p == 0):
                mask |= 1 << 0
            if 80 <= f < 92:
                mask |= 0xFF
            if f == 100 and p == 0:
                mask |= 0x0F
            if f == 101 and p == 0:
                mask |= 0xF0
            pattern[frame(f, p)] = mask
    last = None
    for t in sorted(pattern):
        if pattern[t] != last:
            sc.stop(t, pattern[t])
            last = pattern[t]
    sc.stop(frame(130), 0)

    def quiet(sc, model, t):
        for adapter in sc.adapters:
            adapter.active = False
    sc.at(frame(104), quiet)

    # frame_sync missing for five frames in traffic changes nothing
    sc.sync(frame(60), off=True)
    sc.sync(frame(65))
    sc.ring(frame(150), reads(every(OUT_CELLS) + every(OCCUPANCY) + [ERROR]))
    return sc


def run_memfull():
    sc = Scenario("memfull", 105, frame(300),
                  "grants at threshold with cells in flight, memory-full, dropped cells")
    thresholds = {1: 0, 2: 5, 5: 3, 6: 0x1FF}
    done = sc.ring(frame(FIRST), [write(THRESHOLD(o), v) for o, v in thresholds.items()])
    apply_at = (done + 8) // 8 * 8
    sc.apply(apply_at)
    begin = apply_at // 8 + 2

    # output 2 held while three inputs fill it past its threshold
    sc.stop(frame(begin), (1 << 2) | (1 << 6))
    for i in (0, 1, 4):
        sc.adapters[i].add(2, 1, 6)
    sc.adapters[4].add(5, 2, 5)
    sc.adapters[6].add(5, 3, 5)

    # input 7 ignores the grant of output 1, whose threshold is 0
    sc.adapters[7].ignore_grant = True
    sc.adapters[7].add(1, 0, 3)

    # input 3 fills its memory for output 6 and respects memory-full
    sc.adapters[3].add(6, 1, 40)

    # input 5 ignores memory-full and loses cells
    sc.adapters[5].ignore_full = True
    sc.adapters[5].add(6, 2, 36)

    for adapter in sc.adapters:
        adapter.active = False

    def go(sc, model, t):
        for adapter in sc.adapters:
            adapter.active = True
    sc.at(frame(begin), go)

    def hold(sc, model, t):
        for adapter in sc.adapters:
            adapter.active = False
    quiet = begin + 60
    sc.at(frame(quiet), hold)

    # error bits and counters while the memory of inputs 3 and 5 is full
    done = sc.ring(frame(quiet + 4), reads([ERROR, DROPS, OCCUPANCY(2), OCCUPANCY(6), IN_CELLS(3),
                                            IN_CELLS(5)])
                   + [write(ERROR, 1 << 13), read(ERROR), write(ERROR, m.ERR_MASK), read(ERROR)])

    release = (done + 8) // 8 * 8
    sc.stop(release, 0)

    def resume(sc, model, t):
        sc.adapters[3].add(6, 3, 4)
        sc.adapters[5].ignore_full = False
        sc.adapters[5].add(6, 1, 4)
        for adapter in sc.adapters:
            adapter.active = True
    sc.at(release + 8, resume)
    done = sc.ring(release + frame(80), reads([ERROR, DROPS] + every(OCCUPANCY) + every(OUT_CELLS)))

    # every input fills its memory behind a held output, then loses one cell
    f = done // 8 + 1
    sc.stop(frame(f), 0xFF)

    def fill(sc, model, t):
        for i, adapter in enumerate(sc.adapters):
            adapter.ignore_full = False
            adapter.ignore_grant = True
            adapter.add((i + 3) % PORTS, i % 4, 33)
            adapter.active = True
    sc.at(frame(f), fill)
    sc.at(frame(f + 40), hold)
    for i in range(PORTS):
        sc.cell(frame(f + 41 + i % 2), i, (i + 3) % PORTS, 1)
    done = sc.ring(frame(f + 44), reads([ERROR, DROPS] + every(IN_CELLS))
                   + [write(ERROR, 0x5A00), read(ERROR), write(ERROR, 0xA500), read(ERROR)])
    release = (done + 8) // 8 * 8
    sc.stop(release, 0)

    # every input fills its own output with class 0 cells, which leave oldest first while
    # stop is low for exactly two rounds, so its two free locations walk over every
    # pair of neighbouring slots, aligned and then shifted by one
    f = release // 8 + 50
    sc.stop(frame(f), 0xFF)
    for n in range(32):
        for i in range(PORTS):
            sc.cell(frame(f + n), i, i, 0)
    f += 34
    for rounds in [2] * 16 + [1] + [2] * 16:
        sc.stop(frame(f), 0x00)
        sc.stop(frame(f + rounds - 1, 1), 0xFF)
        for n in range(rounds):
            for i in range(PORTS):
                sc.cell(frame(f + 3 + n), i, i, 0)
        f += 6
    sc.stop(frame(f), 0x00)
    f += 40
    sc.end = frame(f)
    sc.ring(sc.end, reads([ERROR, DROPS] + every(OCCUPANCY) + every(IN_CELLS)))
    return sc


def run_framing():
    sc = Scenario("framing", 106, frame(160),
                  "in_valid dropped at each beat, early and late in_soc on every lane, header "
                  "faults, sync error")
    f = FIRST + 1

    # faults after a started header on even lanes and header faults on odd lanes, then the
    # reverse; each ERROR read shows which lanes set HEADER
    def clear(f):
        done = sc.ring(frame(f), [read(ERROR), write(ERROR, 0xFFFFFFFF), read(ERROR)])
        return done // 8 + 2

    for i in range(PORTS):
        if i % 2:
            sc.lane(frame(f), i, 0xFE, 0x01, i)
        else:
            sc.lane(frame(f), i, 0xFF & ~(1 << (1 + i // 2)), 0x01, (i + 3) % PORTS)
    f = clear(f + 2)
    for i in range(PORTS):
        if i % 2:
            sc.lane(frame(f), i, 0xFF, 0x21, (6 - i) % PORTS | 0x10)
        else:
            sc.lane(frame(f), i, 0xFF, 0x04, i)
    f = clear(f + 2)

    # in_valid low at beat b of a started cell, lane i to output (i + b) mod 8
    for b in range(1, 8):
        for i in range(PORTS):
            sc.lane(frame(f), i, 0xFF & ~(1 << b), 0x01, (i + b) % PORTS | (b % 4) << 4)
        f += 2
    f = clear(f)

    # header beat with in_soc but no in_valid, then beats without a start
    for i in range(PORTS):
        sc.lane(frame(f), i, 0xFE, 0x01, i)
    f = clear(f + 2)

    # in_soc late: valid from phase 0, in_soc at phase 1
    for i in range(PORTS):
        sc.lane(frame(f), i, 0xFF, 0x02, i)
    f = clear(f + 2)

    # in_soc early: a started cell with a second in_soc at phase 7
    for i in range(PORTS):
        sc.lane(frame(f), i, 0xFF, 0x81, (7 - i) | 0x20)
    f = clear(f + 2)

    # a header fault in one beat alone, at phase 0 to 5 by lane, so that only a fault
    # held over the frame reaches ERROR
    for shift in (0, 3):
        for i in range(PORTS):
            beat = (i + shift) % 6
            if beat == 0:
                sc.lane(frame(f), i, 0x01, 0x00)
            elif i % 2:
                sc.lane(frame(f), i, 1 << beat, 0x00)
            else:
                sc.lane(frame(f), i, 0x00, 1 << beat)
        f = clear(f + 2)

    # a whole cell one beat early and one beat late
    for i in range(PORTS):
        sc.lane(frame(f, 7), i, 0xFF, 0x01, i)
    f += 3
    for i in range(PORTS):
        sc.lane(frame(f, 1), i, 0xFF, 0x01, i)
    f += 3

    # stray in_valid or in_soc on idle lanes, on alternate lanes
    for i in range(PORTS):
        if i % 2:
            sc.lane(frame(f), i, 0x08, 0x00)
        else:
            sc.lane(frame(f), i, 0x00, 0x20)
    f += 2
    for i in range(PORTS):
        if i % 2:
            sc.lane(frame(f), i, 0x00, 0x20)
        else:
            sc.lane(frame(f), i, 0x08, 0x00)
    f += 2

    # clean cells after the faults
    for i in range(PORTS):
        sc.cell(frame(f), i, (i + 5) % PORTS, i % 4)
    f += 4

    done = sc.ring(frame(f), reads([ERROR] + every(FAULTS) + every(IN_CELLS) + every(OUT_CELLS))
                   + [write(ERROR, 0x55), read(ERROR), write(ERROR, 0xFFFFFFFF), read(ERROR)]
                   + reads(every(FAULTS)))

    # frame_sync three cycles off phase 0 while idle
    shift = (done + 8) // 8 * 8 + 3
    sc.sync(shift)
    done = sc.ring(shift + 40, [read(ERROR), write(ERROR, 1 << m.ERR_SYNC), read(ERROR)])
    begin = (done - shift) // 8 * 8 + shift + 16
    for i in range(PORTS):
        sc.cell(begin, i, (i + 3) % PORTS, 3)
        sc.cell(begin + 8, i, (i + 1) % PORTS, 2)
    sc.end = begin + frame(8)
    sc.ring(sc.end, reads([ERROR] + every(FAULTS)))
    return sc


def run_ring():
    sc = Scenario("ring", 107, frame(40), "every register kind, hop counts, discarded packets")
    ops = [read(0x00), write(0x00, 0x12345678), read(0x00), read(ERROR)]
    ops += [write(THRESHOLD(o), [0x1A5, 0x05A, 0x0F0, 0x10F, 0x0C3, 0x13C, 0, 0xFFFFFFFF][o])
            for o in range(PORTS)]
    ops += reads(every(THRESHOLD))
    ops += reads([THRESHOLD_ACT(1), THRESHOLD_ACT(6)])
    weights = [(o, c) for o in range(PORTS) for c in (range(8) if o in (0, 5) else (1, 4, 7))]
    ops += [write(WEIGHT(o, c), (5 * o + 3 * c + 1) & 0xF) for o, c in weights]
    ops += reads([WEIGHT(o, c) for o, c in weights])
    ops += reads([WEIGHT_ACT(o, c) for o in (0, 5) for c in range(8)])

    # read-only and unmapped addresses ignore writes
    others = [0x02, 0x0F, 0x7F, 0x80, 0x8F, 0x98, 0x9F, 0xE0, 0xFF]
    ops += [write(a, 0xFFFFFFFF) for a in [OCCUPANCY(2), IN_CELLS(1), OUT_CELLS(4), FAULTS(6),
                                           DROPS, THRESHOLD_ACT(3), WEIGHT_ACT(1, 2)] + others]
    ops += reads([OCCUPANCY(2), IN_CELLS(1), OUT_CELLS(4), FAULTS(6), DROPS, THRESHOLD_ACT(3),
                  WEIGHT_ACT(1, 2)] + others)

    # hop counts above 0 and packets already answered pass untouched
    ops += [read(ERROR, hop=h) for h in (1, 2, 7, 15)]
    ops += [write(THRESHOLD(0), 0x77, hop=3), read(THRESHOLD(0))]
    ops += [read(THRESHOLD(1), flags=0x40), read(THRESHOLD(1), flags=0x20),
            write(THRESHOLD(1), 0x33, flags=0x40), write(THRESHOLD(1), 0x44, flags=0x20),
            read(THRESHOLD(1))]

    # broken packets are discarded, the next good one is served
    ops += [write(THRESHOLD(2), 0x11, send="gap"), read(THRESHOLD(2)),
            write(THRESHOLD(2), 0x22, send="nosop"), read(THRESHOLD(2)),
            read(ID_ADDRESS), write(THRESHOLD(2), 0x33, send="b2b"), read(THRESHOLD(2)),
            write(THRESHOLD(2), 0x44, send="restart"), read(THRESHOLD(2))]
    done = sc.ring(frame(FIRST), ops)

    # apply, then the active copies follow
    apply_at = (done + 8) // 8 * 8
    sc.apply(apply_at)
    done = sc.ring(apply_at + 8, reads(every(THRESHOLD_ACT) + [WEIGHT_ACT(o, c) for o, c in weights]))

    # cells held by stop show in occupancy and the counters
    begin = (done + 8) // 8 * 8
    sc.stop(begin, 0xFF)
    for k in range(4):
        for i in range(PORTS):
            if (i + k) % 2:
                sc.cell(begin + frame(k + 1), i, (i * 5 + k) % PORTS, k)
    done = sc.ring(begin + frame(12), reads(every(OCCUPANCY) + every(IN_CELLS)
                                            + every(OUT_CELLS) + [ERROR]))
    release = (done + 8) // 8 * 8
    sc.stop(release, 0)
    sc.end = release + frame(12)
    sc.ring(sc.end, reads(every(OCCUPANCY) + every(OUT_CELLS)))
    return sc


ID_ADDRESS = 0x00


def run_reset():
    sc = Scenario("reset", 108, frame(100),
                  "reset released at every phase, mid-traffic clk reset, ring answers in reset")
    f = FIRST
    for phase in range(8):
        # one cell in flight, reset, then a cell in the first frame that may carry one
        sc.cell(frame(f), phase, (phase + 2) % PORTS, 1)
        cut = frame(f + 2, 3 + phase % 4)
        release = frame(f + 4, phase)
        sc.reset(cut, release - cut)
        started = f + 5 if phase <= 6 else f + 6
        sc.cell(frame(started + 1), (phase + 4) % PORTS, phase, phase % 4)
        sc.cell(frame(started + 1), (phase + 5) % PORTS, (phase + 1) % PORTS, 0)
        f = started + 5
    done = sc.ring(frame(f), [read(ERROR), read(IN_CELLS(4)), read(OUT_CELLS(0))])

    # configuration and counters that a reset must clear
    f = (done + 8) // 8 + 1
    done = sc.ring(frame(f), [write(THRESHOLD(3), 9), write(WEIGHT(2, 1), 6)])
    f = (done + 8) // 8 + 1
    sc.apply(frame(f))
    for adapter in sc.adapters:
        adapter.saturate = CLASS_MIX
        adapter.choice = "random"
        adapter.active = False

    def go(sc, model, t):
        for adapter in sc.adapters:
            adapter.active = True
    sc.at(frame(f), go)
    sc.lane(frame(f + 3), 2, 0x7F, 0x01, 0x15)
    done = sc.ring(frame(f + 6), reads([THRESHOLD_ACT(3), WEIGHT_ACT(2, 1)]))

    # mid-traffic reset held long enough for the ring to answer not done
    cut = done + 37
    release = (cut + 20 + 3 * SLOW_PACKET_BUDGET) // 8 * 8 + 2
    sc.reset(cut, release - cut)
    sc.ring(cut + 10, [read(THRESHOLD(3)), write(THRESHOLD(4), 7)], budget=2 * SLOW_PACKET_BUDGET)

    # a request raised in reset and still high after it is refused by the clk side
    sc.ring(release - 120, [read(THRESHOLD(3), refused=True)], budget=SLOW_PACKET_BUDGET)

    # the first frame that may carry a cell after the release
    first = release // 8 + 2
    sc.cell(frame(first), 6, 3, 2)
    sc.cell(frame(first), 1, 4, 0)

    def quiet(sc, model, t):
        for adapter in sc.adapters:
            adapter.active = False
    sc.at(frame(first + 20), quiet)
    done = sc.ring(frame(first + 40), reads([ERROR, THRESHOLD(3), THRESHOLD(4), THRESHOLD_ACT(3),
                                             WEIGHT(2, 1), WEIGHT_ACT(2, 1), FAULTS(2)]))

    # out of reset but not started while frame_sync is withheld
    cut = (done + 8) // 8 * 8 + 5
    sc.reset(cut, 16)
    sc.sync(cut, off=True)
    done = sc.ring(cut + 40, [read(ID_ADDRESS), write(THRESHOLD(5), 3), read(THRESHOLD(5))])
    resume = done + 3
    sc.sync(resume)
    sc.cell(resume + 8, 0, 5, 1)
    sc.cell(resume + 8, 7, 2, 3)
    sc.end = resume + frame(6)
    sc.ring(sc.end, reads([ERROR, THRESHOLD(5)]))
    return sc


def run_ring_reset():
    sc = Scenario("ring_reset", 109, frame(150),
                  "ring reset alone in traffic, packet lost, packet at the third edge taken")
    for adapter in sc.adapters:
        adapter.saturate = CLASS_MIX
        adapter.choice = "random"
    done = sc.ring(frame(FIRST), [write(THRESHOLD(1), 20), read(THRESHOLD(1))])

    # a read in flight is lost with the reset, and so is a packet at the second edge after it
    lost = done + 2 * RING_CYCLE
    sc.ring(lost, [read(THRESHOLD(1), check="none")], budget=RING_CYCLE)
    after = sc.ring_reset(lost + 7 * RING_CYCLE, 12, early=True)
    done = sc.ring(after, [read(THRESHOLD(1)), read(OCCUPANCY(2), "range")])

    # a write at the third edge after a second reset
    again = sc.ring_reset(done + 5 * RING_CYCLE, 5, junk=False)
    done = sc.ring(again, [write(WEIGHT(4, 3), 9), read(WEIGHT(4, 3)), read(ID_ADDRESS)])

    sc.end = max(sc.end, done + 10 * RING_CYCLE)
    return sc


def run_reset_edge():
    sc = Scenario("reset_edge", 113, frame(60),
                  "each reset for exactly four cycles in traffic, ring_rst_n swept over a "
                  "weight write")
    for adapter in sc.adapters:
        adapter.saturate = CLASS_MIX
        adapter.choice = "random"

    # rst_n low for exactly four cycles, from phase 6 so that it rises in phase 2 and the
    # logic runs on through phases 7 and 0, and from phase 1 so that it rises in phase 5
    f = 12
    for phase in (6, 1):
        cut = frame(f, phase)
        sc.reset(cut, 4)

        # in_valid and in_soc, and cfg_apply, in the first cycles after the release
        for k, lane in enumerate((3, 6, 1, 4)):
            sc.lane(cut + 4 + k, lane, 0x01, 0x01, (lane + 2) % PORTS)
        sc.apply(cut + 4)
        sc.apply(cut + 6)

        # cells in the first frame that may carry one
        first = f + 2 if phase == 6 else f + 3
        sc.cell(frame(first), 2, 7, 1)
        sc.cell(frame(first), 5, 0, 0)
        f = first + 16
    done = sc.ring(frame(f), [read(ERROR), read(IN_CELLS(2), "range"), read(OUT_CELLS(7), "range")])

    # ring_rst_n low for exactly four ring_clk cycles, then a packet at the third edge
    again = sc.ring_reset(done + 40, 4, junk=False)
    done = sc.ring(again, [write(WEIGHT(5, 2), 3), read(WEIGHT(5, 2))])

    # an answer leaving the node goes on for two edges of a reset and is then cut
    for offset in (2000, 12000, 32000):
        start = done + 40
        sc.ring_reset_timed(start, 4, offset, answer=True)
        sc.ring(start, [read(THRESHOLD(1), check="none")], budget=8)
        done = start + 60 * RING_CYCLE

    # ring_rst_n falls at offsets from the first byte of a weight write to well past its
    # request, around every ring_clk edge; each read back must give the old or the new
    # value whole, and the old one while the packet is still incomplete at the entry edge
    target = WEIGHT(2, 3)
    high = 0xFFFFFFF0
    old = 0x5
    new = 0xA
    done = sc.ring(done + 40, [write(target, high | old)])
    offsets = []
    for edge in range(15):
        offsets += [10000 * edge, 10000 * edge + 4950, 10000 * edge + 5050]
    for offset in offsets:
        start = done + 8
        sc.ring_reset_timed(start, 4, offset)
        sc.ring(start, [write(target, high | new, check="none")], budget=8)
        if offset < LAST_BYTE_ENTRY_PS:
            check = read(target)
        else:
            check = read(target, either=(old, new))
        done = sc.ring(start + 26 * RING_CYCLE, [check, write(target, high | old)])

    # registers whose addresses a torn address could reach
    near = [THRESHOLD(o) for o in range(4)] + [WEIGHT(0, c) for c in (1, 2, 3)]
    near += [WEIGHT(2, c) for c in (1, 2, 3)]
    done = sc.ring(done + 8, reads(near + [THRESHOLD_ACT(2), WEIGHT_ACT(2, 3)]))

    def quiet(sc, model, t):
        for adapter in sc.adapters:
            adapter.active = False
    sc.at(done + 8, quiet)
    sc.end = done + frame(50)
    sc.ring(sc.end, reads([ERROR, DROPS] + every(OCCUPANCY)))
    return sc


# a ring reset that falls before the edge sampling byte 3 of a packet enters at or before
# the edge sampling byte 5, so the packet is never complete (bytes are driven 10 ns apart
# and sampled 5 ns after)
LAST_BYTE_ENTRY_PS = 35000


def run_column():
    sc = Scenario("column", 110, frame(90),
                  "four even and four odd lanes write one column at different slots")
    # held cells give inputs 2, 4, 6 and 3, 5, 7 one, two and three busy slots
    sc.stop(frame(FIRST), 1 << 5)
    held = {2: 1, 4: 2, 6: 3, 3: 1, 5: 2, 7: 3}
    for i, n in held.items():
        for k in range(n):
            sc.cell(frame(FIRST + k), i, 5, k % 4)

    # column 0 from every lane in one frame, then column 1
    f = FIRST + 6
    for i in range(PORTS):
        sc.cell(frame(f), i, i % 4, i % 4)
    for i in range(PORTS):
        sc.cell(frame(f + 1), i, 4 + (3 - i % 4), 3 - i % 4)
    # the same with the slot order reversed
    sc.cell(frame(f + 2), 0, 5, 1)
    sc.cell(frame(f + 2), 1, 5, 1)
    for i in range(PORTS):
        sc.cell(frame(f + 4), i, 4 + i % 4, 2)
    sc.stop(frame(f + 12), 0)
    for i in range(PORTS):
        sc.cell(frame(f + 14), i, (PORTS - 1 - i) % 4, 1)
    sc.end = frame(f + 30)
    sc.ring(sc.end, reads(every(OCCUPANCY) + [ERROR]))
    return sc


def run_stream():
    sc = Scenario("stream", 111, frame(200),
                  "one input to one output for 64 frames with the link and dequeue in one cycle")
    # each pair links and dequeues the same output in the same cycle
    pairs = {0: 0, 2: 4, 4: 1, 6: 5, 1: 2, 3: 6, 5: 3, 7: 7}
    for f in range(FIRST, FIRST + 64):
        for i, o in pairs.items():
            sc.cell(frame(f), i, o, (f + i) % 4)
    first = FIRST + 70
    done = sc.ring(frame(first), reads(every(OCCUPANCY) + every(IN_CELLS) + every(OUT_CELLS)))

    # the review's case: input 2 alone to output 0
    f = (done + 8) // 8 + 1
    for k in range(64):
        sc.cell(frame(f + k), 2, 0, 1)
    done = sc.ring(frame(f + 70), reads(every(OCCUPANCY) + [IN_CELLS(2), OUT_CELLS(0)])
                   + [write(THRESHOLD(0), 0x1FF), write(THRESHOLD(7), 256)])
    f = done // 8 + 1
    sc.apply(frame(f))

    # output 7 dequeues in the commit cycle: one cell alone in each of its lists
    f += 2
    for c in range(m.CLASSES):
        sc.cell(frame(f + 4 * c), c, 7, c)
    f += 4 * m.CLASSES + 4

    # every location on output 0, 64 cells in each class, then on output 7 in every class,
    # then all in one list of output 7
    for o, classes in ((0, (0, 1, 2, 3)), (7, range(m.CLASSES)), (7, (2,))):
        f += 2
        sc.stop(frame(f), 1 << o)

        def fill(sc, model, t, o=o, classes=classes):
            for adapter in sc.adapters:
                for c in classes:
                    adapter.add(o, c, 32 // len(classes))
        sc.at(frame(f), fill)
        done = sc.ring(frame(f + 36), reads([OCCUPANCY(o)]))
        f = done // 8 + 1
        sc.stop(frame(f), 0)
        f += 262
    sc.end = frame(f)
    sc.ring(sc.end, reads(every(OCCUPANCY) + [ERROR]))
    return sc


def run_model_check():
    sc = Scenario("model_check", 112, frame(400),
                  "directed cases from the counterexamples of the list protocol model checks")
    for adapter in sc.adapters:
        adapter.active = False

    def active(lane, flag):
        def hook(sc, model, t):
            sc.adapters[lane].active = flag
        return hook

    # read before write: input 1 alone to output 7, then to output 3
    f = FIRST
    sc.cell(frame(f), 1, 7, 1)
    sc.cell(frame(f + 4), 1, 3, 0)

    # link into the pointer read of a dequeue of the same list
    f += 8
    sc.cell(frame(f), 1, 0, 2)
    sc.cell(frame(f + 1), 0, 0, 2)
    sc.cell(frame(f + 2), 0, 0, 2)

    # a freed slot taken again by the next cell of the same input
    f += 8
    sc.cell(frame(f), 1, 0, 1)
    sc.cell(frame(f + 1), 1, 0, 1)
    f += 6
    done = sc.ring(frame(f), reads([OCCUPANCY(0), ERROR]))

    # link and dequeue of one count in one cycle
    f = done // 8 + 1
    for k in range(64):
        sc.cell(frame(f + k), 0, 0, k % 4)
    done = sc.ring(frame(f + 70), reads([OCCUPANCY(0), IN_CELLS(0), OUT_CELLS(0)]))

    # memory-full at its limit: exactly 32 cells accepted while the output is held
    f = done // 8 + 1
    sc.stop(frame(f), 1 << 6)
    sc.adapters[3].add(6, 1, 40)
    sc.at(frame(f), active(3, True))
    done = sc.ring(frame(f + 40), reads([IN_CELLS(3), OCCUPANCY(6), ERROR, DROPS]))
    f = done // 8 + 1
    sc.stop(frame(f), 0)

    # held again, and one cell sent against memory-full is dropped
    f += 30
    sc.stop(frame(f), 1 << 6)
    sc.adapters[3].add(6, 2, 40)
    sc.cell(frame(f + 45), 3, 6, 3)
    done = sc.ring(frame(f + 48), reads([IN_CELLS(3), ERROR, DROPS]))
    f = done // 8 + 1
    sc.stop(frame(f), 0)
    sc.at(frame(f + 10), active(3, False))

    # stop high only at the phase 0 edge, then low only there
    f += 50
    for o in (5, 3):
        sc.cell(frame(f), 2, o, 1)
        sc.stop(frame(f + 1), 1 << o)
        sc.stop(frame(f + 1, 1), 0)
        f += 6
        sc.cell(frame(f), 4, o, 2)
        sc.stop(frame(f + 1, 1), 1 << o)
        sc.stop(frame(f + 2), 0)
        sc.stop(frame(f + 2, 1), 1 << o)
        sc.stop(frame(f + 3), 0)
        f += 6

    # a free and an allocation of one input in one cycle at the memory-full limit
    sc.stop(frame(f), 1 << 7)
    sc.adapters[0].add(7, 3, 60)
    sc.at(frame(f), active(0, True))
    sc.stop(frame(f + 40), 0)
    sc.end = frame(f + 110)
    sc.ring(sc.end, reads([IN_CELLS(0), OUT_CELLS(7), ERROR, DROPS]))
    return sc


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "weights": run_weights,
    "stop": run_stop,
    "memfull": run_memfull,
    "framing": run_framing,
    "ring": run_ring,
    "reset": run_reset,
    "ring_reset": run_ring_reset,
    "column": run_column,
    "stream": run_stream,
    "model_check": run_model_check,
    "reset_edge": run_reset_edge,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--run", action="append")
    args = parser.parse_args()
    names = args.run or list(RUNS)
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        sc = RUNS[name]()
        sc.build()
        path = sc.write(args.out)
        figures = ", ".join(sc.figures() + ["%s %d" % kv for kv in sorted(sc.tally.items())
                                            if kv[0] not in ("take", "reset")])
        print("%-12s %6d cycles %5d records %5d cells out  %s -> %s"
              % (name, sc.end, len(sc.words), sum(len(v) for v in sc.sent.values()),
                 figures, path))


if __name__ == "__main__":
    main()
