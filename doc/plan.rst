.. ============================================================================
.. plan.rst  --  ALMACH-CSW block specification
.. ============================================================================

==========================================
ALMACH-CSW Cell Switch Slice Specification
==========================================

1 Design
========

ALMACH-CSW is one slice of an 8-port shared-memory cell switch. Four slices
stack north to south, and each carries one 32-bit lane of every port's
128-byte cell, so a cell is eight beats of 32 bits in each slice. Each slice
decides from the header copy in its own lane and holds no slice-dependent
state, so the four slices make the same decisions in the same cycles.

Every input and every output moves one cell per 8-cycle frame at 800 MHz,
which is 100 M cells/s per port. An input's cell is assembled into a 256-bit
word, written into one of that input's 32 locations, linked into the list of
its output and class, and read out as a whole word in its output's read slot.
Locations are private to an input, as in the per-input partitioned memory of
*A Terabit Shared-Memory Switch Architecture* (Section III), while grants are
computed from per-output totals.

The design is implemented in the ASAP7 kit and closed at the slow corner
(SS, 0.63 V, 100 C) with 1.25 ns clock period.

1.1 Parameter
-------------

The block has one parameter, set once for all slices.

============ ======= =====================================================
Parameter    Value   Meaning
============ ======= =====================================================
``CLASSES``  4       classes per output (2 to 8); 8 x ``CLASSES`` lists
============ ======= =====================================================

``CLASSES`` was to be chosen after the first synthesis so that the placed cell
count comes nearest 47,000. The trial synthesis in the runs table records the
count for each value tried.

2 Units
=======

The RTL hierarchy under the top module ``almach_csw`` is given below. Each
unit is one module in one file under ``rtl/``.

================= ===================== ====== ==========================================
Unit              Module                Copies Content
================= ===================== ====== ==========================================
Frame timer       ``csw_frame``         1      phase counter, run state, apply strobe
Ingress lane      ``csw_ingress``       8      beat registers, odd-lane delay line,
                                               header decode, framing check
Row write port    ``csw_row_write``     4      even or odd lane word, write address and
                                               column enables of one SRAM row
Cell column       ``csw_column``        2      four cell SRAMs, address muxes, read mux,
                                               column read register
Queue manager     ``csw_queue``         1      free bitmaps, link stage, list tables,
                                               pointer SRAM, counts, grants, memory-full
Output arbiter    ``csw_arbiter``       8      strict class 0, weighted round robin,
                                               per-class stop mask
Egress lane       ``csw_egress``        8      holding register, serializer, stop capture
Ring node         ``csw_ring``          1      ring interface, handshake, register file
Wrappers          ``csw_sram_cell``,           macros, clock gate, synchronizers
                  ``csw_sram_pointer``,
                  ``csw_clock_gate``,
                  ``csw_sync``,
                  ``csw_reset_sync``
================= ===================== ====== ==========================================

3 Memories
==========

The block holds nine macros of the kit.

=============== ===================== ===== =============== =============================
Memory          Macro                 Count Size (um)       Organization
=============== ===================== ===== =============== =============================
Cell SRAM       ``fakeram7_64x256``   8     33.25 x 46.80   column c, row r; 64 words
                                                            of 256 bits, single port
Pointer SRAM    ``fakeregfile_64x64`` 1     8.36 x 28.00    64 words of 64 bits, one read
                                                            and one write port, bit mask
=============== ===================== ===== =============== =============================

A location is 8 bits, {input[2:0], slot[4:0]}. Column c (0 or 1) serves
outputs 4c to 4c+3, and row r (0 to 3) serves inputs 2r and 2r+1. The cell of
location {i, s} for output o is stored in the SRAM of column o[2], row i[2:1],
at address {i[0], s}. A cell is written only in its destination's column.

Each cell SRAM writes in even cycles and reads in odd cycles, so it has four
write and four read slots a frame. In an even cycle every SRAM takes its own
row's write address, so the four rows of a column can write at once at
different addresses. In an odd cycle every SRAM of a column takes the column's
read address, and only the SRAM of the addressed row is enabled.

The pointer SRAM holds 256 next-pointer entries of 16 bits, four to a word.
The entry of location L is word L[7:2], bits 16*L[1:0]+15 to 16*L[1:0]. An
entry holds the next location in bits 7 to 0, even parity of those bits in
bit 8, and zeros above. Entries are written by mask, one a cycle.

3.1 Macro behaviour
-------------------

The kit ships no behavioural model with these ports, so the project's models
(``rtl/macro/``) define the behaviour that the RTL relies on.

* ``fakeram7_64x256``: on a rising ``clk`` with ``ce_in`` high, ``we_in`` high
  writes ``wd_in`` at ``addr_in`` and leaves ``rd_out`` unchanged, and
  ``we_in`` low loads ``rd_out`` with the word at ``addr_in``. With ``ce_in``
  low, ``rd_out`` holds.
* ``fakeregfile_64x64``: on a rising ``wclk`` with ``wen_in`` high, the bits
  of ``wdata_in`` whose ``wmask_in`` bit is 1 are written at ``waddr_in``. On
  a rising ``rclk`` with ``ren_in`` high, ``rdata_out`` is loaded with the word
  at ``raddr_in`` as it was before that edge, so a read of a word that is
  written at the same edge returns the old data. With ``ren_in`` low,
  ``rdata_out`` holds.

Both clocks of the pointer SRAM are ``clk``. Contents start unknown.

4 Frame Schedule
================

4.1 Frame timer
---------------

The frame phase runs from 0 to 7. ``frame_sync`` is high in the phase 0 cycle
of a frame at every slice and adapter, and the chip drives it in every frame.
The timer's phase register holds the phase of the current cycle. It loads 1
after a cycle in which ``frame_sync`` is high and counts modulo 8 otherwise. A
``frame_sync`` that arrives when the timer is not at phase 0 realigns the timer
and sets the ``SYNC`` error bit, once the block runs.

4.2 One cell through the block
------------------------------

The table below follows a cell whose header beat is on ``in_data`` lane i in
phase 0 of frame n. Phases are those of the frame timer.

=============================================== ======================================
Step                                            Frame, phase
=============================================== ======================================
Header beat on ``in_data``                      n, 0
Header decoded, location allocated              n, 1 (even lanes); n, 3 (odd lanes)
Linked into its list, one link a cycle          lanes 0, 2, 4, 6 at n, 2 to 5;
                                                lanes 1, 3, 5, 7 at n, 6 to n+1, 1
Frame n's links visible to the arbiters         n+1, 2
Word written to its cell SRAM                   n+1, 0 (even lanes); n+1, 2 (odd lanes)
Arbiter decision for output o (k = o mod 4)     n+1, 2+2k (k = 3 falls at n+2, 0)
Cell SRAM read for output o                     n+1, 3+2k (k = 3 falls at n+2, 1)
Next-pointer read and list update               n+1, 2+2k (o < 4); n+1, 3+2k (o >= 4)
Column read register                            end of the read cycle + 1
Egress holding register                         end of the read cycle + 2
Beat 0 at ``out_data``, ``out_soc`` high        n+2, 5
=============================================== ======================================

First beat in to first beat out with an empty list and an idle output is
therefore 21 cycles. The limit is 24.

Odd lanes run two cycles behind even lanes through a two-stage delay line, so
that both lanes of a row write their SRAM in different even cycles without a
second word buffer. An even lane's beat b is stored at the end of phase b, an
odd lane's at the end of phase b+2, so the even word is complete and stable in
phase 0 of frame n+1 and the odd word in phase 2.

A cell is linked before its data is written. The arbiters see frame n's links
only from phase 2 of frame n+1, so the first read of a frame-n cell is in
phase 3 of frame n+1, after both writes.

4.3 Decision rounds
-------------------

The eight decisions from phase 2 of frame r to phase 0 of frame r+1 form round
r. All decisions of a round see the same visible cells: those linked up to
phase 1 of frame r, less those taken. The cells of round r leave the block in
frame r+1, beat 0 in phase 5, on every output at once.

4.4 Cycle table
---------------

The events of every cycle of a frame are listed below. The pointer SRAM's
read port serves one output a cycle, both columns interleaved.

===== ================ ================ ===================== ==================
Phase Allocation       Link (lane)      Decision (outputs)    Pointer read, free
===== ================ ================ ===================== ==================
0     --               5 (prev. frame)  3, 7                  3
1     lanes 0, 2, 4, 6 7 (prev. frame)  --                    7
2     --               0                0, 4                  0
3     lanes 1, 3, 5, 7 2                --                    4
4     --               4                1, 5                  1
5     --               6                --                    5
6     --               1                2, 6                  2
7     --               3                --                    6
===== ================ ================ ===================== ==================

5 Queue Manager
===============

5.1 Allocation
--------------

Each input has a free bitmap of 32 slots and a free count. A started cell (see
7.2) takes the lowest-numbered free slot of its input in its allocation
cycle. A slot freed in cycle t can be allocated from cycle t+1. A started cell
that finds no free slot is dropped: it is not linked or written, the input's
``DROP`` error bit is set and the ``DROPS`` counter counts it.

5.2 Lists
---------

There are 8 x ``CLASSES`` lists, one for each output and class. Each list has
a head and a tail location, a length (all cells linked and not taken, 0 to
256) and an uncommitted count (cells linked since the last commit). A list's
visible length is its length less its uncommitted count. At the end of every
phase 1 cycle the uncommitted counts are cleared, so the links of the last
window become visible together.

A link of location L to list X in cycle t:

* sets X's head to L if X's length is 0, else writes L as the next pointer of
  X's tail;
* sets X's tail to L and adds 1 to its length and its uncommitted count;
* adds 1 to the count of X's output and to the input's ``IN_CELLS`` counter.

A dequeue of list X in its pointer read cycle t:

* reads the next pointer of X's head; a write of the same entry in cycle t is
  forwarded to the read;
* subtracts 1 from X's length and from the count of X's output, frees the head
  location and adds 1 to the output's ``OUT_CELLS`` counter;
* in cycle t+1 sets X's head to the pointer read, unless X's length is then 0,
  in which case a link in cycle t+1 sets the head and otherwise it is left.

Each output's count is written in one place, as the count plus its link less
its dequeue in that cycle. Parity of a next pointer is checked only when it
becomes a head; a mismatch sets the ``PARITY`` error bit. An entry that is
never written is never checked.

5.3 Grants and memory-full
--------------------------

At the end of every phase 7 cycle the block registers, for each output o,
``grant[o]`` = (count[o] < threshold[o]), and for each input i,
``mem_full[i]`` = (free count[i] < 2). The count and free count are those
held in the phase 7 cycle, before its own link, dequeue and free. They hold
through the next frame.

An adapter starts a cell in frame f+1 only if, during frame f, ``mem_full`` of
its input was low and ``grant`` of the cell's output was high. Memory-full
then guarantees a location: when the value is registered, one more cell can
still arrive that was sent on the previous value, and the next one is sent on
this value. Grants limit how far a count can pass its threshold and do not
affect correctness.

6 Arbitration
=============

6.1 Decision
------------

In its decision cycle an output's arbiter considers each class whose list has
a visible cell and is not masked by stop. Class 0 is taken first if it is
eligible. Otherwise one of the classes 1 to ``CLASSES``-1 is taken by weighted
round robin. With no eligible class no cell is taken, and the output sends
nothing in the next frame.

6.2 Weighted round robin
------------------------

Each output has a current class ``cur`` (reset ``CLASSES``-1) and a credit
``left`` (reset 0). A weight of 0 counts as 1. A decision among the weighted
classes:

* takes ``cur`` and subtracts 1 from ``left`` if ``cur`` is eligible and
  ``left`` is above 0;
* otherwise takes the first eligible class in the order ``cur``+1, ...,
  ``CLASSES``-1, 1, ..., ``cur``, makes it ``cur``, and sets ``left`` to its
  weight less 1.

A backlogged class c therefore gets weight[c] consecutive decisions in turn.
A decision that takes class 0 or takes nothing leaves ``cur`` and ``left``
unchanged.

6.3 Stop
--------

The egress registers ``stop[o]`` in every cycle. The value sampled at the end
of phase 0 of frame r masks every class of output o in round r, so a cell
begins on ``out_data`` of output o in frame r+1 only if ``stop[o]`` was low at
that edge. A cell already begun is always sent whole. Each class has its own
mask term, so that a later stepping can let class 0 pass.

7 Ports and Lanes
=================

7.1 Ingress
-----------

Lane i of ``in_data`` is bits 32i+31 to 32i. A cell is eight beats in phases 0
to 7. Beat 0 is the header: bits 2 to 0 give the destination output and bits 6
to 4 the class. A class of ``CLASSES`` or more is read as ``CLASSES``-1. The
other header bits are carried as data.

7.2 Start and framing faults
----------------------------

A cell is started when ``in_valid[i]`` and ``in_soc[i]`` are high in phase 0
of a frame in which the block runs. The cell is accepted on its header alone.
Later beats are stored as received, whatever ``in_valid``, and a beat with
``in_valid`` low has undefined content.

A lane has a framing fault in a frame when any of these holds:

* phase 0 has exactly one of ``in_valid`` and ``in_soc`` high;
* ``in_soc`` is high in phase 1 to 7;
* a cell was started and ``in_valid`` is low in some phase 1 to 7;
* no cell was started and ``in_valid`` is high in some phase 1 to 7.

A frame with a fault sets the lane's ``FRAMING`` error bit and adds 1 to its
``FAULTS`` counter, once. A fault never removes a started cell, so that the
slices keep the same lists.

7.3 Egress
----------

A cell taken in round r is sent in frame r+1 from phase 5 to phase 4 of frame
r+2, beat b in phase 5+b. ``out_valid[o]`` is high for the eight beats and
``out_soc[o]`` for beat 0. ``out_soc`` and ``out_data`` are zero in every
cycle with ``out_valid`` low.

8 Register Ring
===============

8.1 Packets
-----------

The ring is an 8-bit path clocked by ``ring_clk``, which runs north to south
through the four slices and back to the chip's ring master. A packet is six
bytes on consecutive cycles with ``ring_in_valid`` high, the first with
``ring_in_sop`` high.

===== ==========================================================================
Byte  Content
===== ==========================================================================
0     command: bit 7 write, bit 6 done, bit 5 not done, bit 4 reserved,
      bits 3 to 0 hop count
1     register address
2-5   data, bits 31 to 24 first
===== ==========================================================================

A node stores a whole packet before it sends it on.

* Hop count above 0: the hop count is decreased by 1 and nothing is accessed.
* Hop count 0 with done and not done low: the node accesses its register. It
  sets done, and for a read it replaces the data with the register's value.
  If the clk domain is in reset or has not started, the access is not made
  and not done is set instead.
* Hop count 0 with done or not done high: the packet passes unchanged.

Only the fields named above change. A packet answered not done, or passed on,
keeps its address and data bytes as received.

The packet then leaves on ``ring_out``, ``ring_out_valid`` and
``ring_out_sop`` in six consecutive cycles. Between packets ``ring_out`` is
zero. A node holds one packet at a time. Bytes that arrive while it holds one
are discarded, and so is a packet whose bytes are not consecutive or that
lacks its start. A start byte inside a packet begins a new packet. The ring
master sends the next packet only after the last one has come back.

8.2 Crossing
------------

An access crosses into the clk domain as a four-phase request and acknowledge,
each through a two-stage ``csw_sync``. Address, write flag and data are held
while the request is high, and the read data and the not-done flag while the
acknowledge is high. After its own reset the clk side answers not done to a
request until it has seen the request low, so that an access issued before a
reset is never made after it. The clk side's request synchronizer is not
reset with the clk domain, because a synchronizer cleared by the reset would
read low and arm the clk side falsely. The ring side gives up on an access 64
ring_clk cycles after raising the request without an acknowledge and returns
it not done.

9 Registers
===========

Registers are 32 bits wide. Thresholds and weights are written into shadow
registers, which reach the four slices at different times. They are copied
into the active registers at the end of a phase 0 cycle in which ``cfg_apply``
is high, so all four slices change in the same frame. A shadow write in that
same cycle is copied at the next apply.

===== ================= ==== ================================================ =========
Addr  Name              Kind Content                                          Reset
===== ================= ==== ================================================ =========
0x00  ``ID``            RO   0x4353_0100 + 16 x ``CLASSES``                  --
0x01  ``ERROR``         W1C  bits 7-0 ``FRAMING`` per lane, 15-8 ``DROP``     0
                             per input, 16 ``PARITY``, 17 ``SYNC``, 18
                             reserved for the B stepping; others 0
0x10+o ``THRESHOLD``    RW   shadow threshold of output o, bits 8-0           32
0x18+o ``OCCUPANCY``    RO   count of output o, bits 8-0                      0
0x20+8o+c ``WEIGHT``    RW   shadow weight of output o, class c (1 to         1
                             ``CLASSES``-1), bits 3-0; class 0 and
                             classes ``CLASSES`` to 7 read 0, writes
                             ignored
0x60+i ``IN_CELLS``     RO   cells linked from input i                        0
0x68+o ``OUT_CELLS``    RO   cells taken for output o                         0
0x70+i ``FAULTS``       RO   frames with a framing fault on lane i, bits 15-0 0
0x78  ``DROPS``         RO   cells dropped, all inputs                        0
0x90+o ``THRESHOLD_ACT`` RO  active threshold of output o                     32
0xA0+8o+c ``WEIGHT_ACT`` RO  active weight of output o, class c               1
===== ================= ==== ================================================ =========

Other addresses read 0 and ignore writes. Counters wrap. A read returns the
register as it was at the start of the clk cycle of the access. The events
reach the counters and error bits one cycle after they occur, so a count
shows in a read from the second cycle after its event. In ``ERROR`` an event in the cycle of a
write of 1 to its bit leaves the bit set.

10 Clocks, Resets and Modes
===========================

The block has two clocks, asynchronous to each other.

============ ========= ========== ============= ==================================
Clock        Mode func Mode shift Uncertainty   Domain
                                  hold / setup
============ ========= ========== ============= ==================================
``clk``      1.25 ns   10 ns      8 / 35 ps     everything but the ring interface
``ring_clk`` 10 ns     10 ns      8 / 300 ps    ring interface
============ ========= ========== ============= ==================================

``rst_n`` resets the clk domain, register file included, and ``ring_rst_n``
the ring interface. Each is asserted asynchronously and released through a
two-stage ``csw_reset_sync``; the logic uses the released reset synchronously,
because the kit has no scan flop with a reset pin.

* Reset of the clk domain: from the first clk edge after ``rst_n`` falls, all
  lists are empty, every location is free, counts, counters, errors,
  thresholds and weights take their reset values, ``grant`` is low,
  ``mem_full`` is high and ``out_valid`` is low. A cell being sent is cut
  off. Let E0 be the first clk edge that samples ``rst_n`` high. The logic
  leaves reset at the second edge after E0, and the block starts to run at
  the first edge from then on that samples ``frame_sync`` high. Cells are
  started from the next frame, the frame of that ``frame_sync`` is not
  checked for framing faults, and ``grant``
  and ``mem_full`` take computed values at the end of that ``frame_sync``'s
  frame. The ring interface carries on and answers not done meanwhile.
* Reset of the ring interface: the packet held is lost, ``ring_out_valid`` is
  low and ``ring_in`` is ignored. A packet whose first byte is sampled at or
  after the third ring_clk edge after ``ring_rst_n`` rises is taken. A write
  whose request was already raised may or may not take effect. The clk domain
  is unaffected.

The chip releases ``rst_n`` in phase 2 at all four slices, so the synchronized
release falls at phase 4 or 5 in each, and every slice starts at the next
``frame_sync``.

Mode func holds ``scan_en`` at 0. Mode shift holds it at 1 and shifts twelve
chains at 100 MHz. Eleven chains of about equal length hold the clk flops,
spares included, and the twelfth holds the ring_clk flops, so no chain
crosses domains. Clock gates are ``ICGx*`` cells behind ``csw_clock_gate``,
with the test enable on ``scan_en``.

11 Ports
========

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. Budgets
are external delays in mode func, counted from the mean clock arrival at the
registers.

================================ ===== ====== ========== =============
Port                             Width Edge   Clock      Budget (ns)
================================ ===== ====== ========== =============
``in_valid``, ``in_soc``         8     west   clk        input 0.50
``in_data``                      256   west   clk        input 0.50
``grant``, ``mem_full``          8     west   clk        output 0.65
``out_valid``, ``out_soc``       8     east   clk        output 0.45
``out_data``                     256   east   clk        output 0.45
``stop``                         8     east   clk        input 0.60
``frame_sync``, ``cfg_apply``    1     north  clk        input 0.50
``ring_in``                      8     north  ring_clk   input 4.0
``ring_in_valid``, ``ring_in_sop`` 1   north  ring_clk   input 4.0
``ring_out``                     8     south  ring_clk   output 4.0
``ring_out_valid``,              1     south  ring_clk   output 4.0
``ring_out_sop``
``clk``, ``ring_clk``            1     north  --         --
``rst_n``, ``ring_rst_n``        1     north  --         asynchronous
``scan_en``                      1     north  --         static in func
``scan_in``                      12    north  clk, ring  shift mode
``scan_out``                     12    south  clk, ring  shift mode
================================ ===== ====== ========== =============

Lanes are ordered north to south on both edges, so that inputs 2r and 2r+1
sit beside SRAM row r.

12 Floorplan
============

The regions follow the data flow from west to east.

=========== =========== =========================================================
Region      Width (um)  Content
=========== =========== =========================================================
West strip  about 40    ingress lanes 0 to 7, row write ports, grant and
                        memory-full registers
Column 0    33.25       cell SRAMs of column 0, rows 0 to 3 north to south,
                        mirrored so that pins face east
Channel     about 40    column read muxes, arbiters, queue manager and pointer
                        SRAM at mid-height, ring node and frame timer north
Column 1    33.25       cell SRAMs of column 1, pins facing west
East strip  about 35    egress lanes 0 to 7 north to south, stop capture
=========== =========== =========================================================

Both columns face the channel. The cell SRAMs obstruct M1 to M4. The four row
write buses (1,024 wires) cross column 0 on M5 to M7 and in the gaps between
rows, and the two column read words (512 wires) cross column 1 the same way.

The power grid has M1 and M2 rails, M5 and M6 straps, and M7 straps. M8 and M9
carry the chip grid, and its straps over the block are the block's supply
pins. Signals use M1 to M7.

Spare clusters (INVx1, NAND2x1, NOR2x1, AOI22x1, XOR2x1, AO22x1 and two
scan flops) are placed after global placement so that every core point lies
within 20 um of one. The kit has no MUX2, so the AO22 with the cluster's
inverter on the select serves as the mux.

13 Unit Interfaces
==================

The units exchange the signals below. ``phase`` is the frame timer's phase,
``rst`` the released clk-domain reset (active low, used synchronously), and
arrays are packed, index 0 lowest. Each unit may keep a local registered copy
of the phase where wires are long.

13.1 Frame timer
----------------

``csw_frame``: inputs ``clk``, ``rst_n``, ``frame_sync``, ``cfg_apply``;
outputs ``phase[2:0]``, ``run`` (high from the cycle after the first
``frame_sync`` after reset), ``apply`` (high in a phase 0 cycle with ``run``
and ``cfg_apply``; the active registers load at its end), ``sync_error`` (one
cycle, a ``frame_sync`` off phase 0 while running).

13.2 Ingress lane
-----------------

``csw_ingress #(ODD, CLASSES)``: inputs ``clk``, ``rst_n``, ``phase``,
``run``, ``test_enable``, ``in_valid``, ``in_soc``, ``in_data[31:0]``; outputs ``start`` (one cycle, in
phase 1 for an even lane or 3 for an odd one, when a cell was started),
``dest[2:0]`` and ``cls[2:0]`` (clamped; valid with ``start`` and held until
the next ``start``), ``word[255:0]`` (the beat registers, beat b in bits
32b+31 to 32b; complete in phase 0, or 2 for an odd lane, of the next frame),
``fault`` (one cycle, at most once a frame).

13.3 Row write port
-------------------

``csw_row_write``: inputs ``phase``, ``even_word``, ``odd_word``,
``even_ok``, ``even_slot[4:0]``, ``even_col``, ``odd_ok``,
``odd_slot[4:0]``, ``odd_col``; outputs ``wr_data[255:0]``, ``wr_addr[5:0]``,
``wr_en[1:0]`` (one for each column). In phase 0 it drives the even lane's
word at address {0, slot} with the enable of its column if ``even_ok``; in
phase 2 the odd lane's at {1, slot}; in other phases no enable. It holds no
register.

13.4 Cell column
----------------

``csw_column``: inputs ``clk``, ``phase``, ``test_enable``,
``wr_data[3:0][255:0]``,
``wr_addr[3:0][5:0]``, ``wr_en[3:0]`` (this column's enable from each row),
``rd_valid``, ``rd_row[1:0]``, ``rd_addr[5:0]`` (held through the read
cycle); output ``rd_word[255:0]``, the column read register, which holds the
word read in cycle t from cycle t+2.

13.5 Queue manager
------------------

``csw_queue #(CLASSES)``: inputs ``clk``, ``rst_n``, ``phase``, ``run``,
``start[7:0]``, ``dest[7:0][2:0]``, ``cls[7:0][2:0]``, ``take[7:0]`` and
``take_cls[7:0][2:0]`` from the arbiters, ``threshold[7:0][8:0]`` (active)
from the ring node; outputs ``visible[7:0][CLASSES-1:0]``
(list has a visible cell), ``wr_ok[7:0]`` and ``wr_slot[7:0][4:0]`` (set at
allocation and held until the lane's next allocation cycle),
``rd_valid[1:0]``, ``rd_row[1:0][1:0]``, ``rd_addr[1:0][5:0]`` (registered
at the end of the decision cycle), ``eg_load[7:0]`` (the column read register
holds output o's cell in this cycle), ``grant[7:0]``, ``mem_full[7:0]``,
``occupancy[7:0][8:0]``, and one-cycle events ``ev_link[7:0]`` (by input),
``ev_take[7:0]`` (by output), ``ev_drop[7:0]`` (by input), ``ev_parity``,
registered, so each is high in the cycle after its event. ``test_enable`` is
``scan_en`` at the top, the clock gates' test enable.

13.6 Output arbiter
-------------------

``csw_arbiter #(CLASSES)``: inputs ``clk``, ``rst_n``, ``decide`` (the
output's decision cycle), ``visible[CLASSES-1:0]``, ``stop`` (the stop value
sampled for the round), ``weight[CLASSES-1:0][3:0]``; outputs ``take`` and
``take_cls[2:0]``, combinational in the decision cycle. The stop mask is one
term for each class.

13.7 Egress lane
----------------

``csw_egress``: inputs ``clk``, ``rst_n``, ``phase``, ``test_enable``,
``load`` (take
``col_word`` into the holding register at the end of this cycle),
``col_word[255:0]``, ``stop`` (port); outputs ``stop_q`` (the port value
registered every cycle), ``out_valid``, ``out_soc``, ``out_data[31:0]``.

13.8 Ring node
--------------

``csw_ring #(CLASSES)``: ring side ``ring_clk``, ``ring_rst_n`` (released),
``ring_in[7:0]``, ``ring_in_valid``, ``ring_in_sop``, ``ring_out[7:0]``,
``ring_out_valid``, ``ring_out_sop``; clk side ``clk``, ``rst_n``, ``run``,
``apply``, events ``ev_link``, ``ev_take``, ``ev_drop``, ``ev_fault[7:0]``,
``ev_parity``, ``ev_sync``, ``occupancy[7:0][8:0]``; outputs
``threshold[7:0][8:0]`` and ``weight[7:0][CLASSES-1:0][3:0]`` (active values;
class 0 weights read 0).

13.9 Wrappers
-------------

======================= ================================================================
Wrapper                 Ports
======================= ================================================================
``csw_sram_cell``       ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``,
                        ``rdata[255:0]``
``csw_sram_pointer``    ``clk``, ``wen``, ``waddr[5:0]``, ``wmask[63:0]``,
                        ``wdata[63:0]``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``
``csw_clock_gate``      ``clk``, ``enable``, ``test_enable``, ``gclk``
``csw_sync``            ``clk``, ``rst_n``, ``d``, ``q`` (two stages)
``csw_reset_sync``      ``clk``, ``rst_n_in``, ``rst_n_out`` (asynchronous assertion)
======================= ================================================================
