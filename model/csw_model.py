# ==============================================================================
# csw_model.py  --  ALMACH-CSW cycle model at the ports
# ==============================================================================

from collections import deque

CLASSES = 8
PORTS = 8
SLOTS = 32
THRESHOLD_RESET = 32
ID_VALUE = 0x43530100 + 16 * CLASSES

# ID bits 3-0, the stepping field, which reads 0 in A and B. Bits 1-0 give
# the stepping (2, C, or 3, D and E), bit 2 is set in the 1 GHz grade's C
# (1G_C) and bit 3 in E, whose SRAM clocks are gated; the grade's first
# release reads 0, as B.
ID_STEPPING = {"A": 0, "B": 0, "C": 2, "1G_C": 0x6, "D": 3, "E": 0xB}

# ------------------------------------------------------------------------------
# Frame schedule
# ------------------------------------------------------------------------------

# decision phase of each output; outputs 3 and 7 decide in phase 0 of the next frame
DECIDE_PHASE = {0: 2, 4: 2, 1: 4, 5: 4, 2: 6, 6: 6, 3: 0, 7: 0}
DECIDING = {2: (0, 4), 4: (1, 5), 6: (2, 6), 0: (3, 7)}

# lane linked in each phase; lanes 5 and 7 link the previous frame's cell
LINK_LANE = {2: 0, 3: 2, 4: 4, 5: 6, 6: 1, 7: 3, 0: 5, 1: 7}

ALLOC_PHASE_EVEN = 1
ALLOC_PHASE_ODD = 3
COMMIT_PHASE = 1
REGISTER_PHASE = 7
EGRESS_PHASE = 5

# ERROR bits
ERR_FRAMING = 0
ERR_DROP = 8
ERR_PARITY = 16
ERR_SYNC = 17
ERR_DEPTH = 18
ERR_HEADER = 24
ERR_MASK = 0xFF03FFFF
ERR_MASK_B = ERR_MASK | 1 << ERR_DEPTH

# B stepping: an enqueue that finds its output holding this many cells sets DEPTH
DEPTH_LIMIT = 48

# stepping of a Switch made without one
STEPPING = "A"

# Steppings whose clk side, after leaving its reset while ring_rst_n is low,
# takes no ring access until it has seen ring_rst_n high
ARM_STEPPINGS = ("C", "1G_C", "D", "E")

MASK32 = 0xFFFFFFFF


class Cell:
    __slots__ = ("lane", "cycle", "dest", "cls", "slot", "number")

    def __init__(self, lane, cycle, dest, cls, number):
        self.lane = lane
        self.cycle = cycle
        self.dest = dest
        self.cls = cls
        self.slot = None
        self.number = number


class Inputs:
    """Port values of one clk cycle, sampled at the edge that ends it."""

    __slots__ = ("rst_n", "ring_rst_n", "frame_sync", "cfg_apply", "stop", "valid", "soc", "header")

    def __init__(self):
        self.rst_n = 1
        self.ring_rst_n = 1
        self.frame_sync = 0
        self.cfg_apply = 0
        self.stop = 0
        self.valid = 0
        self.soc = 0
        self.header = [0] * PORTS


# ------------------------------------------------------------------------------
# Switch slice
# ------------------------------------------------------------------------------

class Switch:
    def __init__(self, classes=CLASSES, stepping=None):
        self.classes = classes
        self.stepping = (stepping or STEPPING).upper()
        if self.stepping not in ID_STEPPING:
            raise ValueError("stepping %r is not one of %s" % (stepping, ", ".join(ID_STEPPING)))

        # C, the grade's C, D and E have B's function at the ports but for
        # the arming rule after both resets, and ID tells them apart
        self.b_function = self.stepping in ("B", "C", "1G_C", "D", "E")

        # B and later register grant and memory-full again in the cycle
        # after a realignment, and an output of column 1 does not decide two
        # cycles after its take. A ships without both.
        self.realign_rules = self.b_function
        self.error_mask = ERR_MASK_B if self.b_function else ERR_MASK
        self.arm_rule = self.stepping in ARM_STEPPINGS
        self.cycle = 0

        # The synchronizer starts unknown, so the ports are compared only from
        # the cycle after the first reset has reached the logic.
        self.sync1 = 1
        self.sync2 = 1
        self.released = 1
        self.ring_sync1 = 1
        self.ring_sync2 = 1
        self.cell_number = 0
        self.events = []
        self.reset_state()

    # reset of the clk domain
    def reset_state(self):
        c = self.classes
        self.run = 0
        self.armed = False
        self.phase = 0
        self.lists = [[deque() for _ in range(c)] for _ in range(PORTS)]
        self.uncommitted = [[0] * c for _ in range(PORTS)]
        self.count = [0] * PORTS
        self.free = [(1 << SLOTS) - 1] * PORTS
        self.frame_cell = [None] * PORTS
        self.to_link = [None] * PORTS
        self.frame_open = [False] * PORTS
        self.frame_started = [False] * PORTS
        self.frame_fault = [False] * PORTS
        self.frame_header = [False] * PORTS
        self.pending_take = {}
        self.egress = [deque() for _ in range(PORTS)]
        self.grant_q = 0
        self.mem_full_q = 0xFF
        self.realigned = False
        self.last_take = {}
        self.stop_round = 0
        self.cur = [c - 1] * PORTS
        self.left = [0] * PORTS
        self.threshold = [THRESHOLD_RESET] * PORTS
        self.threshold_act = [THRESHOLD_RESET] * PORTS
        self.weight = [[0] + [1] * (c - 1) for _ in range(PORTS)]
        self.weight_act = [[0] + [1] * (c - 1) for _ in range(PORTS)]
        self.error = 0
        self.in_cells = [0] * PORTS
        self.out_cells = [0] * PORTS
        self.faults = [0] * PORTS
        self.drops = 0

    # clk side of the ring can make an access in this cycle
    def ready(self):
        return bool(self.sync2 and self.run)

    # an access raised now is made: the block runs and the clk side is armed
    def takes_access(self):
        return self.ready() and self.armed

    # --------------------------------------------------------------------------
    # Port outputs of the current cycle
    # --------------------------------------------------------------------------

    def outputs(self):
        """Returns grant, mem_full and the cells whose beat 0 leaves now."""
        starts = []
        for o in range(PORTS):
            queue = self.egress[o]
            while queue and queue[0][0] + 8 <= self.cycle:
                queue.popleft()
            if queue and queue[0][0] == self.cycle:
                starts.append((o, queue[0][1]))
        return self.grant_q, self.mem_full_q, starts

    def sending(self, o):
        queue = self.egress[o]
        return bool(queue) and queue[0][0] <= self.cycle < queue[0][0] + 8

    # --------------------------------------------------------------------------
    # Registers seen over the ring
    # --------------------------------------------------------------------------

    def read_register(self, address):
        c = self.classes
        if address == 0x00:
            return ID_VALUE + ID_STEPPING[self.stepping]
        if address == 0x01:
            return self.error
        if 0x10 <= address < 0x18:
            return self.threshold[address - 0x10]
        if 0x18 <= address < 0x20:
            return self.count[address - 0x18]
        if 0x20 <= address < 0x60:
            o, k = (address - 0x20) >> 3, address & 7
            return self.weight[o][k] if 1 <= k < c else 0
        if 0x60 <= address < 0x68:
            return self.in_cells[address - 0x60]
        if 0x68 <= address < 0x70:
            return self.out_cells[address - 0x68]
        if 0x70 <= address < 0x78:
            return self.faults[address - 0x70]
        if address == 0x78:
            return self.drops
        if 0x90 <= address < 0x98:
            return self.threshold_act[address - 0x90]
        if 0xA0 <= address < 0xE0:
            o, k = (address - 0xA0) >> 3, address & 7
            return self.weight_act[o][k] if 1 <= k < c else 0
        return 0

    def write_register(self, address, data):
        c = self.classes
        if address == 0x01:
            self.error &= ~data & self.error_mask
        elif 0x10 <= address < 0x18:
            self.threshold[address - 0x10] = data & 0x1FF
        elif 0x20 <= address < 0x60:
            o, k = (address - 0x20) >> 3, address & 7
            if 1 <= k < c:
                self.weight[o][k] = data & 0xF

    # --------------------------------------------------------------------------
    # One clk edge
    # --------------------------------------------------------------------------

    def clock(self, inputs):
        t = self.cycle
        self.events = []

        # both edges of rst_n reach the logic two edges after the one that samples them
        self.released = self.sync2
        self.sync2 = self.sync1
        self.sync1 = inputs.rst_n
        ring_seen = self.ring_sync2
        self.ring_sync2 = self.ring_sync1
        self.ring_sync1 = inputs.ring_rst_n

        if not self.released:
            was_running = self.run or any(self.egress)
            self.reset_state()
            self.events.append(("reset", was_running))
            self.cycle += 1
            return

        # C and later arm two edges after ring_rst_n is first sampled high
        if ring_seen or not self.arm_rule:
            self.armed = True

        if not self.run:
            if inputs.frame_sync:
                self.run = 1
                self.phase = 1
            else:
                self.phase = (self.phase + 1) % 8
            self.cycle += 1
            return

        p = self.phase
        if inputs.frame_sync and p != 0:
            self.error |= 1 << ERR_SYNC
            self.events.append(("sync", p))

        # grant and memory-full from the counts of this cycle
        if p == REGISTER_PHASE or (self.realign_rules and self.realigned):
            grant = 0
            full = 0
            for o in range(PORTS):
                if self.count[o] < self.threshold_act[o]:
                    grant |= 1 << o
            for i in range(PORTS):
                if bin(self.free[i]).count("1") < 2:
                    full |= 1 << i
            next_grant, next_full = grant, full
        else:
            next_grant, next_full = self.grant_q, self.mem_full_q

        # decisions on the visible cells of this cycle
        for o in DECIDING.get(p, ()):
            if self.realign_rules and o >= 4 and self.last_take.get(o) == t - 2:
                continue
            cls = self.decide(o)
            if cls is not None:
                self.last_take[o] = t
                due = t if o < 4 else t + 1
                start = t + 5 if p == 0 else t - p + 8 + EGRESS_PHASE
                self.pending_take[o] = (due, cls, start)
                self.events.append(("take", o, cls))

        # ingress framing and starts
        frees = [0] * PORTS
        for i in range(PORTS):
            v = (inputs.valid >> i) & 1
            s = (inputs.soc >> i) & 1
            if p == 0:
                started = v and s
                self.frame_open[i] = True
                self.frame_started[i] = bool(started)
                self.frame_fault[i] = v != s
                self.frame_header[i] = v != s
                if started:
                    header = inputs.header[i]
                    dest = header & 7
                    cls = min((header >> 4) & 7, self.classes - 1)
                    self.frame_cell[i] = Cell(i, t, dest, cls, self.cell_number)
                    self.cell_number += 1
                else:
                    self.frame_cell[i] = None
            elif self.frame_open[i]:
                if s:
                    self.frame_fault[i] = True
                if self.frame_started[i] and not v:
                    self.frame_fault[i] = True
                if not self.frame_started[i] and v:
                    self.frame_fault[i] = True
                if not self.frame_started[i] and (v or s):
                    self.frame_header[i] = True
            if p == 7 and self.frame_open[i]:
                if self.frame_fault[i]:
                    self.error |= 1 << (ERR_FRAMING + i)
                    self.faults[i] = (self.faults[i] + 1) & 0xFFFF
                    self.events.append(("fault", i))
                if self.frame_header[i]:
                    self.error |= 1 << (ERR_HEADER + i)
                self.frame_open[i] = False

        # allocation from the free bitmap of this cycle
        if p in (ALLOC_PHASE_EVEN, ALLOC_PHASE_ODD):
            for i in range(p == ALLOC_PHASE_ODD, PORTS, 2):
                cell = self.frame_cell[i]
                if cell is None:
                    continue
                self.frame_cell[i] = None
                if self.free[i] == 0:
                    self.error |= 1 << (ERR_DROP + i)
                    self.drops = (self.drops + 1) & MASK32
                    self.events.append(("drop", i))
                    continue
                slot = (self.free[i] & -self.free[i]).bit_length() - 1
                self.free[i] &= ~(1 << slot)
                cell.slot = slot
                self.to_link[i] = cell

        # the link stage reads the count held at the start of the cycle
        held = list(self.count)

        # dequeues in their pointer read cycles
        for o in list(self.pending_take):
            due, cls, start = self.pending_take[o]
            if due != t:
                continue
            del self.pending_take[o]
            cell = self.lists[o][cls].popleft()
            self.count[o] -= 1
            self.out_cells[o] = (self.out_cells[o] + 1) & MASK32
            frees[cell.lane] |= 1 << cell.slot
            self.egress[o].append((start, cell))

        # one link a cycle
        i = LINK_LANE[p]
        cell = self.to_link[i]
        if cell is not None:
            self.to_link[i] = None
            self.lists[cell.dest][cell.cls].append(cell)
            self.uncommitted[cell.dest][cell.cls] += 1
            self.count[cell.dest] += 1
            self.in_cells[i] = (self.in_cells[i] + 1) & MASK32
            if self.b_function and held[cell.dest] >= DEPTH_LIMIT:
                self.error |= 1 << ERR_DEPTH
                self.events.append(("depth", cell.dest))

        if p == COMMIT_PHASE:
            for o in range(PORTS):
                for c in range(self.classes):
                    self.uncommitted[o][c] = 0

        for i in range(PORTS):
            self.free[i] |= frees[i]

        # stop sample and configuration apply
        if p == 0:
            self.stop_round = inputs.stop
            if inputs.cfg_apply:
                self.threshold_act = list(self.threshold)
                self.weight_act = [list(w) for w in self.weight]
                self.events.append(("apply",))

        self.grant_q, self.mem_full_q = next_grant, next_full
        self.realigned = bool(inputs.frame_sync and p != 0)
        self.phase = 1 if inputs.frame_sync else (p + 1) % 8
        self.cycle += 1

    # --------------------------------------------------------------------------
    # Arbiter
    # --------------------------------------------------------------------------

    def visible(self, o, c):
        return len(self.lists[o][c]) - self.uncommitted[o][c] > 0

    def decide(self, o):
        stopped = (self.stop_round >> o) & 1
        eligible = [self.visible(o, c) and not stopped for c in range(self.classes)]

        # B and C let class 0 pass a stop
        if self.b_function:
            eligible[0] = self.visible(o, 0)
        if eligible[0]:
            return 0
        top = self.classes - 1
        if not any(eligible[1:]):
            return None
        cur = self.cur[o]
        if eligible[cur] and self.left[o] > 0:
            self.left[o] -= 1
            return cur
        order = list(range(cur + 1, top + 1)) + list(range(1, cur + 1))
        for c in order:
            if eligible[c]:
                weight = self.weight_act[o][c] or 1
                self.cur[o] = c
                self.left[o] = weight - 1
                return c
        return None
