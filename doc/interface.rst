.. ============================================================================
.. interface.rst  --  ALMACH-CSW ports, registers and port timing
.. ============================================================================

======================================
ALMACH-CSW Cell Switch Slice Interface
======================================

1 Design
========

ALMACH-CSW is one slice of an 8-port shared-memory cell switch. Four slices
work side by side, each on one 32-bit lane of every 128-byte cell. At its
ports a slice takes one cell per 8-cycle frame on each of its eight inputs and
sends one cell per frame on each of its eight outputs, at 800 MHz. Once a
frame it tells the adapters which outputs are granted and which inputs have
nearly run out of memory. Its registers are reached over a byte-wide register
ring on a clock of its own.

This document specifies what is seen at the ports and registers of one slice.
The units inside, the frame schedule that decides when a cell is linked and
taken, and the arbitration between classes are given in *ALMACH-CSW Cell
Switch Slice Specification*, called the specification below. The number of
classes per output is the parameter ``CLASSES`` of the specification, Section
1.1.

The slice is made in two steppings. A is the first, and B is a metal-only
change of A (specification, Section 14) that differs from it at the ports in
two ways: ``stop`` no longer holds class 0 (Section 3.6), and ``ERROR`` has
the ``DEPTH`` flag (Section 5.1). C is a metal-only change of B
(specification, Section 17) that differs from B at the ports in two ways: the
clk domain makes no ring access from the ring node's power-up state whatever
the order of the resets (Section 6), and ``ID`` reads stepping 2 (Section 5).
Every statement holds for every stepping unless it names one.

A 1 GHz grade of the slice has B's function with ``clk`` at 1.0 ns
(specification, Section 15). It differs from B at the ports only in the
period of ``clk``, so its cell rate is 125 M cells/s per port. Every figure
in cycles or phases holds for it unchanged, and every port budget stays the
same external delay in ns. Times that this document gives in ns for the
800 MHz grade follow from a cycle of 1.25 ns. The grade's C stepping
(specification, Section 18) differs from the grade as C differs from B, and
its ``ID`` reads 0x4353_0186. Where this document names C, the grade's C is
meant as well, with its clk figures at 1.0 ns.

The D stepping (specification, Section 19) is C's function laid out again in
a smaller outline at 800 MHz. It differs from C at the ports only in ``ID``,
which reads stepping 3 (Section 5), and its pins keep the sides and order of
Section 2. Where this document names C, D is meant as well.

The E stepping (specification, Section 20) is D's function in D's outline,
with each cell SRAM clocked in mode func only in the cycles in which it is
accessed, to save power. Its pins, pin places and supply straps are D's. It
differs from D at the ports only in ``ID``, which reads 0x4353_018B (Section
5), and every other port behaves as D's in every cycle. Where this document
names C or D, E is meant as well.

A port value in phase p is the value held in the cycle of that phase. An
input is sampled at the rising edge of its clock that ends the cycle, and an
output changes just after the rising edge that begins it.

2 Ports
=======

The ports of ``almach_csw`` are listed below. Budgets are external delays in
mode func, counted from the mean clock arrival at the registers.

==================================== ===== ========= ====== ========== ==============
Port                                 Width Direction Edge   Clock      Budget (ns)
==================================== ===== ========= ====== ========== ==============
``in_valid``, ``in_soc``             8     in        west   clk        0.50
``in_data``                          256   in        west   clk        0.50
``grant``, ``mem_full``              8     out       west   clk        0.65
``out_valid``, ``out_soc``           8     out       east   clk        0.45
``out_data``                         256   out       east   clk        0.45
``stop``                             8     in        east   clk        0.60
``frame_sync``, ``cfg_apply``        1     in        north  clk        0.50
``ring_in``                          8     in        north  ring_clk   4.0
``ring_in_valid``, ``ring_in_sop``   1     in        north  ring_clk   4.0
``ring_out``                         8     out       south  ring_clk   4.0
``ring_out_valid``, ``ring_out_sop`` 1     out       south  ring_clk   4.0
``clk``, ``ring_clk``                1     in        north  --         --
``rst_n``, ``ring_rst_n``            1     in        north  --         asynchronous
``scan_en``                          1     in        north  --         static in func
``scan_in``                          12    in        north  clk, ring  see below
``scan_out``                         12    out       south  clk, ring  see below
==================================== ===== ========= ====== ========== ==============

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with
4 fF.

Scan chains 0 to 10 are clocked by ``clk`` and chain 11 by ``ring_clk``. In
mode shift every scan port has a budget of 4.0 ns. In mode func the clk
chains' ports take the ingress and egress budgets (0.50 ns in, 0.45 ns out)
and chain 11 the ring's (4.0 ns), and every other port keeps its func budget
in mode shift.

Lane i is bit i of an 8-bit port and bits 32i+31 to 32i of ``in_data`` and
``out_data``. On the west edge lane i is input i, and on the east edge it is
output i. Lanes are ordered north to south on both edges.

3 Cells and Port Timing
=======================

3.1 Frame
---------

A frame is eight clk cycles, phases 0 to 7. The chip drives ``frame_sync``
high in the phase 0 cycle of every frame, at all four slices and at the
adapters. The cycle after one in which ``frame_sync`` is high is phase 1,
whatever the phase was before. The chip must keep ``frame_sync`` in phase
while traffic flows, and must drive it in the same cycle at all four slices.

Rounds of decisions are numbered by the frame in which they begin
(specification, Section 4.3).

3.1.1 Realignment
^^^^^^^^^^^^^^^^^

A ``frame_sync`` in a cycle S in which the slice is at phase k, with k from 1
to 7, realigns the frame. The block handles cycle S as phase k and cycles S+1
to S+7 as phases 1 to 7, so phases 1 to k run twice and the frame that began
in cycle S-k, called F below, lasts k+8 cycles. Frame N is the adapters' frame
that begins in cycle S, and frame N+1 begins in cycle S+8, at the block's next
phase 0. A ``frame_sync`` at phase 0, or before the block runs (Section 6.1),
realigns nothing.

While the block runs, a realignment sets the ``SYNC`` error bit, which shows
in a read from cycle S+2. Cells in flight at a realignment may be lost or
sent with other cells' beats, because the frame schedule no longer holds for
them. The outcome for every cell is listed below by where the cell
is at cycle S, with a cell named by the frame of its header beat and by its
lane, even (0, 2, 4, 6) or odd (1, 3, 5, 7).

====================== =======================================================
Header frame, lane     Outcome
====================== =======================================================
F, even lane           Allocated and never written. If its link is made by
                       cycle S+1 (lane 0 for every k, lane 2 for k of 2 or
                       more, lane 4 for k of 3 or more, lane 6 for k of 4 or
                       more), it is sent in its list's order with the old word
                       of its location, which is an older cell of the same
                       input or, for a location never written since reset,
                       undefined. Otherwise it is never linked, and its
                       location stays allocated until ``rst_n``.
F, odd lane            For k of 1 or 2, not started and lost, and no location
                       is taken. For k of 3 or more, allocated. Lane 1 for k
                       of 4 or more, lane 3 for k of 5 or more, lane 5 for k
                       of 6 or more and lane 7 for k of 7 are linked and sent
                       in their list's order, with beats 0 to k-2 their own,
                       beat 7 replaced by their beat k-1 and the other beats
                       from other cells or undefined. The others are never
                       linked, and their locations stay allocated until
                       ``rst_n``.
F-1, odd lane          For k of 1, sent in its list's order with beat 7
                       replaced by the lane's value in cycle S-1. For k of 2,
                       its word is written again in cycle S+2 and it is sent
                       in its list's order with beat 0 replaced by the lane's
                       value in cycle S-2 and, if the lane has a cell in
                       frame F, beat 7 by the lane's value in cycle S-1.
                       Otherwise sent whole.
N, even lane           Not started, because its header is not at phase 0, and
                       lost.
N, odd lane            Sent whole.
N+1 or later           Sent whole.
Linked, not taken      Sent whole in its list's order, unless it is a cell of
                       the rows above.
Taken, not begun       Sent whole, except for outputs 0 and 4 with k of 2 or
                       3, where the cell taken in phase 2 of frame F-1 is
                       lost. It is dequeued and its location freed.
On the port in S+1     Cut or lengthened. For k from 1 to 3, ``out_valid``
                       stays high for 8+k cycles with beats 0 to k+4 followed
                       by beats 5 to 7 again. For k from 4 to 7 it stays high
                       for k cycles with beats 0 to k-4 followed by beats 5 to
                       7. ``out_soc`` is high for beat 0 alone.
====================== =======================================================

Per input, therefore, at most two cells are lost or sent with other beats,
those of frames F and N on an even lane and of frames F-1 and F on an odd
lane, and at most one location is lost. Per output at most one cell at the
port is cut or lengthened and at most one taken cell is lost. A cell sent in
place of a lost one leaves on the output and in the list order of the cell
that was linked, which can hold its place in a list for any number of
frames. No cell is sent twice except as the old word of a location, and
whole cells of one input to one list keep their order.

The lists stay whole. Every linked location is taken once and freed once, no
location is in two lists, ``PARITY`` is not set, and ``OCCUPANCY`` of each
output stays the number of its cells linked and not yet taken, the cells
with other beats included, so it returns to 0 when the output has sent its
cells. For k of 2, phase 2 falls in cycles S and S+2. Output 0 takes in
both and output 4 in S alone, because it dequeues a cycle after its take and
moves its list head a cycle after that, so it takes no cell in round N. Its
cells stay linked for the rounds after.

``grant`` and ``mem_full`` keep the rule of Section 3.5. They are
registered at the end of every phase 7 cycle and also at the end of cycle
S+1, so the values seen in phase 7 of frame N count the allocations of frame
F. For k of 7 they are registered in cycles S and S+1 and at the end of
phase 7 of frame N. A location that stays allocated counts as not free for
``mem_full`` from then on. An adapter that keeps the rule of Section 3.5
therefore has no cell dropped.

A differs in two ways. For k of 2 its output 4 also decides in cycle S+2,
and that take reads the list head that the take in S has not yet moved. The
location is taken and freed twice, its cell is sent twice, the next cell of
its list is never sent, and two cells can later share the location, so the
lists do not stay whole until ``rst_n``. A registers ``grant`` and
``mem_full`` at the end of phase 7 cycles alone. For k below 7 frame F has no
phase 7 after S, so the values registered in frame F-1 hold until the end of
phase 7 of frame N and do not count frame F's allocations. An odd input that had exactly two free locations at the end of
frame F-1 and sends a cell in frames F, N and N+1 under the rule of Section
3.5 then has its frame N+1 cell dropped for k of 3 to 6.

The block's framing check runs on its own phases, so a realignment in
traffic can set ``FRAMING`` and ``HEADER`` bits and count ``FAULTS`` for
frames F-1 to N on any lane with a cell in those frames. Every slice
realigns in the same cycle and sees the same ``in_valid`` and ``in_soc``, so
these bits do not mean that the slices disagree, and they keep the same
lists, counts and round-robin states.

Every cell whose header is in frame N+1 or later is sent whole. Cells of
frames F-1 and F can still leave with other beats until they have left their
lists, and every cell sent after that is whole. Locations that stayed
allocated come back only with ``rst_n``. Each realignment in traffic can take
one more location of an input, so after enough of them an input keeps
``mem_full`` high until ``rst_n``.

3.2 Cell format
---------------

A cell is eight beats on one lane, beat b in phase b of one frame. Beat 0 is
the header, whose fields are listed below.

===== ============ ===========================================================
Bits  Field        Use
===== ============ ===========================================================
2-0   destination  output 0 to 7
6-4   class        class of the cell, a value of ``CLASSES`` or more is read
                   as ``CLASSES``-1
other --           carried as data
===== ============ ===========================================================

Every beat leaves the block as it was received, the header included.

3.3 Start and framing faults
----------------------------

A cell is started when ``in_valid[i]`` and ``in_soc[i]`` are high in phase 0
of a frame in which the block runs (Section 6.1). The cell is accepted on its
header alone. Later beats are stored as received, whatever ``in_valid``, and a
beat with ``in_valid`` low has undefined content.

A lane has a framing fault in a frame when any of these holds:

* phase 0 has exactly one of ``in_valid`` and ``in_soc`` high,
* ``in_soc`` is high in phase 1 to 7,
* a cell was started and ``in_valid`` is low in some phase 1 to 7,
* no cell was started and ``in_valid`` is high in some phase 1 to 7.

A frame with a fault sets the lane's ``FRAMING`` error bit and adds 1 to its
``FAULTS`` counter, once. A fault never removes a started cell.

Each slice decides from its own lane, so the slices keep the same lists only
while every slice makes the same start decision in phase 0. A fault after a
started header (a missing beat, or ``in_soc`` high in phase 1 to 7 of a
started cell) corrupts only that lane's beats, and the slices stay in step.
A header fault is one that can mean another slice decided otherwise in phase
0, which is a framing fault in a frame in which

* phase 0 has exactly one of ``in_valid`` and ``in_soc`` high, or
* no cell was started and ``in_valid`` or ``in_soc`` is high in some phase 1
  to 7.

A header fault also sets the lane's ``HEADER`` error bit. The slices may then
hold different lists, counts and round-robin states, and cells may leave with
lanes of different cells. Nothing in the block restores agreement: after a
``HEADER`` bit is set in any slice, the chip must apply ``rst_n`` to all four
slices (Section 6.1).

3.4 Egress
----------

Which cell an output takes in each round follows the arbitration of the
specification, Section 6, among the cells visible in that round. A cell
started in frame n, and not dropped, is visible from round n+1.

A cell taken by output o in round r is sent on lane o in frame r+1 from phase
5 to phase 4 of frame r+2, beat b in phase 5+b. ``out_valid[o]`` is high for
the eight beats and ``out_soc[o]`` for beat 0. ``out_soc`` and ``out_data``
are zero in every cycle with ``out_valid`` low. Cells taken in consecutive
rounds therefore leave back to back.

3.5 Grants and memory-full
--------------------------

At the end of every phase 7 cycle, and after a realignment at the end of
the cycle after it (Section 3.1.1), the block registers, for each output o,
``grant[o]`` = (count[o] < threshold[o]), and for each input i,
``mem_full[i]`` = (free count[i] < 2). Count[o] is the number of cells of
output o linked and not yet taken (``OCCUPANCY``), threshold[o] is the active
threshold (``THRESHOLD_ACT``), and free count[i] is the number of input i's 32
locations that are free. The count and free count are those held in the phase
7 cycle, after the link, dequeue and free of phase 6 and before those of phase
7 itself. The registered values hold through the next frame.

An adapter starts a cell in frame f+1 only if, in phase 7 of frame f,
``mem_full`` of its input was low and ``grant`` of the cell's output was high.
Without a realignment these are the values registered at the end of phase 7
of frame f-1, which hold through frame f. An adapter that keeps this rule
never has a cell dropped (specification, Section 5.3). Grants only limit how
far a count can pass its threshold.

3.6 Stop
--------

The value of ``stop[o]`` sampled at the end of phase 0 of frame r masks
classes of output o in round r. The value at other edges has no effect. A
cell already begun is always sent whole. The classes masked depend on the
stepping, as listed below.

======== ======================= ==============================================
Stepping Classes masked          A cell of output o begins in frame r+1 only if
======== ======================= ==============================================
A        every class             ``stop[o]`` was low at that edge
B        1 to ``CLASSES``-1      ``stop[o]`` was low at that edge, or the cell
                                 is of class 0
======== ======================= ==============================================

In B, class 0 of output o is eligible whatever ``stop[o]``, so a class 0 cell
is taken in round r exactly as if ``stop[o]`` were low, and classes 1 to
``CLASSES``-1 follow the rule of A for the value sampled. Class 0 carries the
fabric control cells, which only the B egress block accepts. A round that
takes class 0 leaves the weighted round robin as it was (specification,
Section 6.2), so the weighted classes resume in their order when ``stop[o]``
falls. In B, ``stop[o]`` is therefore no flow control for class 0: while it
is high, output o can still send a class 0 cell in every frame, and the
chip's egress block must accept that rate.

4 Register Ring
===============

4.1 Packets
-----------

The ring is an 8-bit path clocked by ``ring_clk``. It runs north to south
through the four slices and back to the chip's ring master. A packet is six
bytes on consecutive cycles with ``ring_in_valid`` high, the first with
``ring_in_sop`` high. The bytes of a packet are listed below.

===== ========================================================================
Byte  Content
===== ========================================================================
0     command, bit 7 write, bit 6 done, bit 5 not done, bit 4 reserved, bits 3
      to 0 hop count
1     register address
2-5   data, bits 31 to 24 first
===== ========================================================================

4.2 Node behaviour
------------------

A node stores a whole packet before it sends it on, and then acts on the hop
count and flags as below.

* Hop count above 0: the hop count is decreased by 1 and nothing is accessed.
* Hop count 0 with done and not done low: the node accesses its register. It
  sets done, and for a read it replaces the data with the register's value.
  If the clk domain is in reset or the block has not started (Section 6.1),
  the access is not made and not done is set instead.
* Hop count 0 with done or not done high: the packet passes unchanged.

Only the fields named above change. A packet answered not done, or passed on,
keeps its address and data bytes as received.

The packet then leaves on ``ring_out``, ``ring_out_valid`` and
``ring_out_sop`` in six consecutive cycles. Between packets ``ring_out`` is
zero. A node holds one packet at a time, from the ring_clk edge that samples
its sixth byte to the edge that drives its last byte onto ``ring_out``, and a
start byte sampled at any later edge, including the one that samples that
last byte on the way out, begins a new packet. Bytes that arrive while it
holds one are discarded, and so is a packet whose bytes are not consecutive
or that lacks its start. A start byte inside a packet begins a new packet. The ring
master sends the next packet only after the last one has come back.

4.3 Access timing
-----------------

An access is made in the clk domain, through the crossing of the
specification, Section 8.2. The ring side gives up on an access 63 ring_clk
cycles after raising the request without an acknowledge, and returns it not
done. An access to a clk domain in reset is answered this way. After a reset
of the clk domain, an access whose request was raised before the reset is
never made after it, and is answered done only if it was made before the
reset.

The acknowledge and the answer of the clk domain are not reset with it. An
access that was answered before the reset, or at the edge that enters it,
keeps that answer, and its acknowledge holds until the ring side has taken
it. An access that was not yet answered is answered not done a few clk
cycles after the reset, or at the time-out if the reset lasts longer. In A
the reset clears the acknowledge and sets the answer to not done, and an
access whose acknowledge the ring side had already begun to take is
answered again, not done, two clk cycles after the reset. Either write can
meet the ring_clk edge at which the ring side takes the first answer, so the
packet can leave with done and not done both low or both high.

5 Registers
===========

Registers are 32 bits wide and are addressed by byte 1 of a packet. The map is
given below, with o an output, i an input or lane and c a class.

========== ================= ==== ============================================ ========
Address    Name              Kind Content                                      Reset
========== ================= ==== ============================================ ========
0x00       ``ID``            RO   device, version, classes and stepping, as    constant
                                  listed below
0x01       ``ERROR``         W1C  error status, bits as listed below           0
0x10+o     ``THRESHOLD``     RW   shadow threshold of output o, bits 8-0       32
0x18+o     ``OCCUPANCY``     RO   count of output o, bits 8-0                  0
0x20+8o+c  ``WEIGHT``        RW   shadow weight of output o, class c, bits 3-0 1
0x60+i     ``IN_CELLS``      RO   cells linked from input i, bits 31-0         0
0x68+o     ``OUT_CELLS``     RO   cells taken for output o, bits 31-0          0
0x70+i     ``FAULTS``        RO   frames with a framing fault on lane i,       0
                                  bits 15-0
0x78       ``DROPS``         RO   cells dropped, all inputs, bits 31-0         0
0x90+o     ``THRESHOLD_ACT`` RO   active threshold of output o, bits 8-0       32
0xA0+8o+c  ``WEIGHT_ACT``    RO   active weight of output o, class c, bits 3-0 1
========== ================= ==== ============================================ ========

The fields of ``ID`` are listed below.

====== ============ ==========================================================
Bits   Name         Value
====== ============ ==========================================================
31-16  ``DEVICE``   0x4353
15-8   ``VERSION``  0x01
7-4    ``CLASSES``  classes per output (8)
3-0    ``STEPPING`` 0 in A, B and the 1 GHz grade, 2 in C, 6 in the
                    grade's C, 3 in D, 0xB in E
====== ============ ==========================================================

The stepping field was defined at C, and A, B and the 1 GHz grade read 0 in
it, so they read 0x4353_0180 with eight classes and cannot be told apart by
``ID``. C reads 0x4353_0182, the grade's C 0x4353_0186, D 0x4353_0183 and E
0x4353_018B. Bits 1-0 of the field give the stepping that the level is built
from, 2 in C and the grade's C, and 3 in D and in E, which is built from D.
Bit 2 is set in the grade's C and tells it from C. Bit 3 is set in E alone,
whose cell SRAM clocks are gated, and tells it from D. Software that reads
bits 1-0 alone treats E as D.

The bits of ``ERROR`` are listed below. A bit is set by its event and cleared
by a write of 1.

====== ============ ==========================================================
Bits   Name         Set when
====== ============ ==========================================================
7-0    ``FRAMING``  lane i has a framing fault in a frame (Section 3.3)
15-8   ``DROP``     a cell of input i is dropped (specification, Section 5.1)
16     ``PARITY``   a next pointer fails its parity check (specification,
                    Section 5.2)
17     ``SYNC``     ``frame_sync`` realigns the frame while the block runs
                    (Section 3.1.1)
18     ``DEPTH``    B and C: a cell is linked to an output that holds 48 or
                    more cells (Section 5.1); reserved in A, reads 0
23-19  --           reserved, reads 0
31-24  ``HEADER``   lane i has a header fault in a frame (Section 3.3), at bit
                    24+i
====== ============ ==========================================================

``WEIGHT`` and ``WEIGHT_ACT`` exist for classes 1 to ``CLASSES``-1. Those of
class 0 and of classes ``CLASSES`` to 7 read 0 and ignore writes. Bits outside
the fields listed, and addresses not listed, read 0 and ignore writes.
Counters wrap.

A read returns the register as it was at the start of the clk cycle of the
access, and a write takes effect at the end of that cycle. The events reach
the counters and error bits one cycle after they occur, so a count shows in a
read from the second cycle after its event. ``OCCUPANCY`` is the count
itself, without that lag, so a link or dequeue shows in a read from the next
cycle. In ``ERROR`` an event in the cycle of a write of 1 to its bit leaves the
bit set.

Thresholds and weights are written into shadow registers, which reach the four
slices at different times. They are copied into the active registers at the
end of a phase 0 cycle in which ``cfg_apply`` is high while the block runs, so
all four slices change in the same frame. ``cfg_apply`` in any other cycle is
ignored. A shadow write in the cycle of the apply is copied at the next apply.
The values applied in phase 0 of frame r are used from the decisions of round
r and the grants registered at the end of frame r.

5.1 DEPTH flag
--------------

In the B stepping, bit 18 of ``ERROR`` is the sticky flag ``DEPTH``. It is set
when a cell is linked to output o while count[o] is 48 or more. Count[o] is
the value that ``OCCUPANCY`` of output o holds in the cycle of the link, before
that link and before any dequeue of output o in the same cycle. A link to an
output that holds 47 cells makes its count 48 and leaves the flag as it was,
and the next link to that output sets it. A dropped cell is not linked and
never sets the flag.

The flag is loaded at the end of the cycle of the link, so it shows in a read
from the next cycle, one cycle ahead of the other bits' events. A write of 1
to bit 18 clears it, and a write with bit 18 at 0 leaves it. As for every
``ERROR`` bit, a link that sets the flag in the cycle of a write of 1 to bit
18 leaves it set. ``rst_n`` clears the flag (Section 6.1), and ``ring_rst_n``
leaves it. In the A stepping bit 18 is reserved and reads 0.

6 Resets
========

``rst_n`` resets the clk domain, registers included, and ``ring_rst_n`` the
ring interface. Each is sampled by two flops of its own clock, both as it
falls and as it rises, so the logic enters and leaves reset at a clock edge.
It must be held low until its clock has run for at least four cycles (5 ns for
``rst_n``, 4 ns in the 1 GHz grade, and 40 ns for ``ring_rst_n``). No port accepts a transfer while the logic behind it is
in reset.

No flop holds a known value at power-up until its reset acts. The rule at
power-up depends on the stepping, as listed below. After power-up, either
reset may be applied alone, as Sections 6.1 and 6.2 state.

=================== ==========================================================
Stepping            Power-up rule
=================== ==========================================================
A, B, 1 GHz grade   ``rst_n`` must stay low until ``ring_rst_n`` has been low
                    for at least four ring_clk cycles with ring_clk running
C, D, grade's C     ``ring_rst_n`` must be low from power-up for at least
                    four ring_clk cycles with ring_clk running. The two
                    resets may rise in either order, and ring_clk may be
                    stopped while ``rst_n`` is low and at any time before
                    ``ring_rst_n`` rises.
=================== ==========================================================

In A, B and the grade the rule puts the ring interface in reset, with no
request raised, before the clk domain leaves reset. If ``rst_n`` rises
earlier, a packet that the ring interface holds from power-up can be taken as
an access once the block has started, and a register then holds a power-up
value after both resets (*ALMACH-CSW Design Review*, Section 7). In C, D and
the grade's C the clk side takes no access until it has seen ``ring_rst_n`` high after its own
reset, so whatever the ring interface held before its reset acted is never
taken. A ``ring_rst_n`` that is high at power-up leaves the ring interface's
power-up state unguarded in every stepping, because the clk domain cannot tell
a power-up from a reset of its own alone. A scan shift leaves the ring
interface in whatever state the pattern gives, so before mode func is used
again both resets are applied as at power-up, in every stepping.

6.1 Reset of the clk domain
---------------------------

Let F0 be the first clk edge that samples ``rst_n`` low. The logic enters
reset at the second edge after F0. From that edge on, all lists are empty,
every location is free, counts, counters, errors, thresholds and weights take
their reset values, ``grant`` is low, ``mem_full`` is high and ``out_valid``
is low. A cell being sent is cut off. The ring interface carries on, and an
access meanwhile is answered as Section 4.3 gives. Up to that edge the block
runs as before.

Let E0 be the first clk edge that samples ``rst_n`` high. The logic leaves
reset at the second edge after E0, and the block starts to run at the first
edge from then on, that edge included, that samples ``frame_sync`` high. In C, if ``ring_rst_n`` is
low when the logic leaves reset, the clk side arms at the second clk edge
after the first edge that samples ``ring_rst_n`` high, and takes no ring
access before. Cells are started from the
next frame, and the frame of that ``frame_sync`` is not checked for framing
faults. ``grant`` and ``mem_full`` take computed values at the end of that
``frame_sync``'s frame, or from B on at the end of the cycle after a
realignment in that frame (Section 3.5).

The chip releases ``rst_n`` in phase 2 at all four slices, so the synchronized
release falls at phase 4 or 5 in each, and every slice starts at the next
``frame_sync``.

6.2 Reset of the ring interface
-------------------------------

Let F0 be the first ring_clk edge that samples ``ring_rst_n`` low. The ring
interface enters reset at the second edge after F0. From that edge the packet
held is lost, ``ring_in`` is ignored and ``ring_out_valid`` is low. A packet
whose first byte is sampled at or after the third ring_clk edge after
``ring_rst_n`` rises is taken.

An access is made whole or not at all. The request, address, write flag and
data of an access change at the same ring_clk edge, and the clk side makes the
access within four clk cycles of seeing the request, well inside one ring_clk
cycle. An access whose request was raised before the ring interface enters
reset is therefore made while the clk domain runs and is armed, and none is
made after that edge. In C the clk domain is not armed when it has left its
own reset while ``ring_rst_n`` was low, until it samples ``ring_rst_n`` high
(Section 6.1). The clk domain is otherwise unaffected.

7 Modes
=======

The block has two modes, set by ``scan_en`` as below. The clock periods of
each mode are given in the specification, Section 10.

====== =========== ===========================================================
Mode   ``scan_en`` Operation
====== =========== ===========================================================
func   0           switching and register access as specified above
shift  1           twelve scan chains shift from ``scan_in[k]`` to
                   ``scan_out[k]``
====== =========== ===========================================================

Chains 0 to 10 are clocked by ``clk`` and chain 11 by ``ring_clk``.

8 Meeting Points
================

The tables below list every place where requests can meet on one address or
resource, with the outcome, or a statement that the order is free. Where the
rule stands elsewhere, the last column names its section.

8.1 Lists and memories
----------------------

The lists, counts, locations and memories meet as follows.

============================== ============================================== ===============
Meeting point                  Outcome                                        Rule
============================== ============================================== ===============
Link and dequeue on one list   Both take effect. The dequeue takes the head   specification,
in one cycle                   and the link appends behind the tail, so no    5.2
                               cell is lost and the list keeps its order.
Link to a list whose last cell The dequeue reads the next pointer that the    specification,
is dequeued in the same cycle  link writes, and the linked cell becomes the   5.2
                               head in the next cycle.
Link in the cycle after the    The list is empty in the link's cycle, so the  specification,
dequeue of a list's last cell  link sets the head and the dequeue's head      5.2
                               update is not made.
Dequeue of a list's last cell  The dequeue reads the next pointer written in  specification,
in the cycle after a link to   the cycle before, and the linked cell becomes  3.1, 5.2
that list                      the head.
Read and write of one pointer  The write is forwarded to the read.            specification,
entry in one cycle                                                            5.2
Link and dequeue of one        The count is written once, as count + link -   specification,
output's count in one cycle    dequeue, so both are counted.                  5.2
Free and allocation of one     A location freed in cycle t can be allocated   specification,
location                       from cycle t+1. The allocation of cycle t      5.1
                               takes another free slot or, with none, drops
                               the cell.
Free and allocation of one     The free count is written once, as count +     specification,
input in one cycle             free - allocation, so both are counted.        5.1
Reallocation of a location     The old word is read before the new one is     specification,
whose old word is still to be  written, and both cells leave with their own   5.1
read                           payloads.
Cells of several inputs to     They are linked in the lane order 0, 2, 4, 6,  specification,
one list in one frame          1, 3, 5, 7 and leave in that order.            4.4
Two lanes of one row writing   Never in one cycle. The even lane writes in    specification,
one cell SRAM                  phase 0 and the odd lane in phase 2.           4.2
Four rows of a column writing  All four are written, each at its own row's    specification,
at once                        address.                                       3
Read and write of one cell     Never in one cycle. Writes are in even cycles  specification,
SRAM                           and reads in odd cycles.                       3
Read of a location and the     The read is never earlier. A frame's links     specification,
write of its cell              are visible from phase 2 of the next frame,    4.2
                               after both writes.
============================== ============================================== ===============

8.2 Registers and ring
----------------------

Register accesses, events and ring packets meet as follows. The clk cycle in
which a ring access is made is not seen at the ports.

============================== ============================================== ===============
Meeting point                  Outcome                                        Rule
============================== ============================================== ===============
Ring write of a shadow         The active register takes the shadow value     Section 5
register and ``cfg_apply`` in  from before the write, and the write is copied
one cycle                      at the next apply.
Ring write of a shadow         A write made before the apply cycle is copied  Section 5
register and ``cfg_apply`` in  at that apply. For a write still in flight
one frame                      when ``cfg_apply`` is high the order is free,
                               and it is copied at that apply or the next. A
                               write answered done before the apply cycle is
                               copied at that apply.
W1C write and a new error in   The bit stays set.                             Section 5
one cycle
Counter read while it counts   The value at the start of the access cycle,    Section 5
                               which holds the events up to two cycles
                               before it.
Several drops in one cycle     ``DROPS`` counts each of them.                 Section 5
Ring access while the clk      Not made, and answered not done after the      Sections 4.3,
domain is in reset             time-out.                                      6.1
Ring access before the block   Not made, and answered not done without the    Section 4.2
starts                         time-out.
Ring access in flight when     Answered once, as before the reset if it was   Sections 4.3,
``rst_n`` falls                answered by then, otherwise not done after the 6.1
                               reset or at the time-out. A write made before
                               the reset is replaced by the reset value, and
                               the access is never made after the reset. In
                               A the answer can change while it is taken.
Packet arriving while a node   Its bytes are discarded.                       Section 4.2
holds one
Start byte inside a packet     A new packet begins at that byte, and the      Section 4.2
                               bytes before it are discarded.
============================== ============================================== ===============

8.3 Resets
----------

Each reset alone, and a transfer in the first cycle after it ends, meet the
logic as follows.

============================== ============================================== ===============
Meeting point                  Outcome                                        Rule
============================== ============================================== ===============
``rst_n`` falls while cells    Every cell being sent is cut off, and every    Section 6.1
are sent and linked            list and location is cleared. The ring
                               interface carries on.
Cell, ``cfg_apply`` or ring    Nothing is started, applied or accessed until  Section 6.1
access in the first cycle      the block starts. The first cell that can
after ``rst_n`` rises          start has its header in phase 0 of the frame
                               after the starting ``frame_sync``.
``ring_rst_n`` falls while a   The packet is lost. A write whose request      Section 6.2
packet is held                 rose before the ring interface entered reset
                               is made whole, and no other is made. Cells and
                               other registers are unaffected.
``ring_rst_n`` falls just      The ring flops enter reset together two edges  Section 6.2
before the ring_clk edge that  later, so the request and the data it
raises a write's request       qualifies change at one edge and the write is
                               made whole.
A ``HEADER`` bit is set in     The slices may disagree from that frame on.    Section 3.3
one slice                      The chip applies ``rst_n`` to all four slices,
                               and they agree again from the start after it.
Packet in the first cycle      A packet whose first byte comes before the     Section 6.2
after ``ring_rst_n`` rises     third ring_clk edge after the rise is
                               discarded, and one from that edge on is taken.
============================== ============================================== ===============

8.4 Flow control
----------------

Cells sent against the flow control are handled as follows.

============================== ============================================== ===============
Meeting point                  Outcome                                        Rule
============================== ============================================== ===============
Cell sent while its input's    Accepted if the input has a free location in   specification,
``mem_full`` is high           the cell's allocation cycle. Otherwise it is   5.1
                               dropped, is never sent, sets the input's
                               ``DROP`` bit and counts in ``DROPS``.
Cell sent while its output's   Handled like any other cell, and the count     Section 3.5
``grant`` is low               may pass the threshold.
``stop`` changed within a      Only the value at the end of phase 0 counts.   Section 3.6
round                          A cell already begun is sent whole.
============================== ============================================== ===============

8.5 B stepping
--------------

The B stepping adds the meeting points below, on the ``DEPTH`` flag and on
``stop`` with class 0. The rows of Sections 8.1 to 8.4 hold for B as well.

============================== ============================================== ===============
Meeting point                  Outcome                                        Rule
============================== ============================================== ===============
Link that sets ``DEPTH`` in    The bit stays set.                             Section 5.1
the cycle of a write of 1 to
``ERROR`` bit 18
Link to an output holding      ``DEPTH`` is left as it was, and the count     Section 5.1
exactly 47 cells               becomes 48.
Link to an output holding      ``DEPTH`` is set, and the count becomes 49.    Section 5.1
exactly 48 cells
Link and dequeue of one        The link reads the count before both, so       Section 5.1
output holding 48 cells in     ``DEPTH`` is set, and the count stays 48.
one cycle
Cell dropped while its output  Not linked, so ``DEPTH`` is left as it was.    Section 5.1
holds 48 cells or more
``stop[o]`` rises or falls in  Class 0 is taken in that round exactly as if   Section 3.6
a round in which class 0 of    ``stop[o]`` were low. Classes 1 to
output o has a visible cell    ``CLASSES``-1 follow the value sampled at the
                               end of phase 0, as in A.
============================== ============================================== ===============

8.6 C stepping
--------------

The C stepping adds the meeting points below, on the two resets. The rows of
Sections 8.1 to 8.5 hold for C as well, with the difference stated in the
first row.

============================== ============================================== ===============
Meeting point                  Outcome                                        Rule
============================== ============================================== ===============
``rst_n`` rises while          No access is taken before the clk side arms,   Section 6.1
``ring_rst_n`` is low, and     two clk edges after ``ring_rst_n`` is first
the ring interface raises a    sampled high. A write whose request the ring
request before it enters       interface raised before it entered reset is
reset                          not made, where B can make it. Either outcome
                               is whole.
Power-up with ``rst_n`` rising No access is made from the ring interface's    Section 6
before ``ring_rst_n``, with    power-up state, and every register holds its
ring_clk running or stopped    reset value after both resets.
Packet in the first ring_clk   Taken, because the clk side arms about three   Section 6.2
cycles after ``ring_rst_n``    clk cycles after the rise, before the ring
rises, ``rst_n`` released      interface leaves reset.
earlier
============================== ============================================== ===============
