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
(SS, 0.63 V, 100 C) with 1.25 ns clock period. What is seen at the ports and
registers is specified in *ALMACH-CSW Cell Switch Slice Interface*, called the
interface below.

1.1 Parameter
-------------

The block has one parameter, set once for all slices.

============ ======= =====================================================
Parameter    Value   Meaning
============ ======= =====================================================
``CLASSES``  8       classes per output (2 to 8), with 8 x ``CLASSES`` lists
============ ======= =====================================================

``CLASSES`` is chosen after the first synthesis so that the placed cell count
comes nearest 47,000. Of the values 2, 4 and 8 tried in that synthesis, 8
comes nearest, and even 8 stays under 47,000, so the planned size is
corrected rather than padded. The runs table records the count for each value.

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
Wrappers          ``csw_sram_cell``,           macros, clock gate, synchronizers,
                  ``csw_sram_pointer``,        class 0 stop gate
                  ``csw_clock_gate``,
                  ``csw_sync``,
                  ``csw_reset_sync``,
                  ``csw_stop_gate``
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

The frame phase runs from 0 to 7 and follows ``frame_sync`` as the interface
specifies in Section 3.1. The timer's phase register holds the phase of the
current cycle. It loads 1 after a cycle in which ``frame_sync`` is high and
counts modulo 8 otherwise.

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
phase 1 of frame r, less those taken. The cells of round r leave the block on
every output at once, with the timing of the interface, Section 3.4.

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

Each input has a free bitmap of 32 slots and a free count. A started cell
(interface, Section 3.3) takes the lowest-numbered free slot of its input in
its allocation cycle. A slot freed in cycle t can be allocated from cycle t+1,
and a slot freed in the cycle just before the allocation is taken only when no
other slot is free, because the release reaches the bitmap a cycle late. The
slot chosen is not seen at the ports.
A started cell that finds no free slot is dropped. It is not linked or
written, the input's ``DROP`` error bit is set and the ``DROPS`` counter
counts it.

Each input's free count is written in one place, as the count plus its free
less its allocation in that cycle, as the output count is in Section 5.2. A
free and an allocation of one input in one cycle (an even lane in phase 1
with output 7, an odd lane in phase 3 with output 4) are therefore both
counted.
A location freed and allocated again keeps its old word until that word is
read, because the new word is written in the next frame at the earliest.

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

Column 0's outputs dequeue in their decision cycle and column 1's a cycle
later, so the head of a column 1 list moves two cycles after its take. From
B on, an output of column 1 therefore makes no decision in the cycle after
its take. Only a realignment at phase 2 brings two decisions of one output
that close (interface, Section 3.1.1), and A's output 4 then takes the same
location twice.

Each output's count is written in one place, as the count plus its link less
its dequeue in that cycle. Parity of a next pointer is checked only when it
becomes a head; a mismatch sets the ``PARITY`` error bit. An entry that is
never written is never checked.

5.3 Grants and memory-full
--------------------------

``grant`` and ``mem_full`` are registered once a frame from the counts and
free counts, and the adapters start cells on the registered values, both as
the interface specifies in Section 3.5. From B on they are also registered in
the cycle after a realignment, whose frame has no phase 7 of its own, so that
the adapters' next choice counts that frame's allocations. The free count limit of that section
follows from the adapters' rule. When a value is registered, one more cell can
still arrive that was sent on the previous value, and the next one is sent on
this value, so an adapter that keeps the rule always finds a location. Grants
limit how far a count can pass its threshold and do not affect correctness.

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

The egress registers ``stop[o]`` in every cycle, and the top level holds the
value sampled for a round at the point given in the interface, Section 3.6.
That value masks every class of output o for the whole round.

The mask of class 0 is one kit gate (``NOR2x1``) behind the wrapper
``csw_stop_gate``, with the round's stop and the class 0 list's empty flag as
inputs and class 0's eligibility as output. It is kept through synthesis and
layout, and every use of class 0's eligibility in the arbiter is taken from
its output, so stop reaches class 0 through this gate alone. A later stepping
lets class 0 pass by moving the gate's stop input to a spare cluster's tie-low
net, without a new cell. The masks of classes 1 to ``CLASSES``-1 are plain
logic.

7 Ports and Lanes
=================

The ports, the cell format and the timing at the ports are specified in the
interface, Sections 2 and 3. Behind the ports the lanes are built as below.

An ingress lane holds eight beat registers, each behind its own clock gate,
since each beat loads once a frame. An odd lane sees the port through the
two-stage delay line of Section 4.2 and judges each frame from its own delayed
phase 0, with the run state delayed alongside. The destination and the clamped
class are registered at the header beat and change only at a start. A framing
fault is reported once a frame, after the lane's last beat.

An egress lane takes the column read register into its holding register. Beat
0 passes from the holding register to the port register at the end of phase
4, and a serializer holds beats 1 to 7. The port registers are cleared by the
clk-domain reset.

8 Register Ring
===============

8.1 Packets
-----------

The packet format and the behaviour of a node at the ring ports are specified
in the interface, Section 4. The node stores a whole packet in ring_clk
registers, decodes its command byte, makes an access through the crossing
below when the packet addresses it, and then sends the packet on.

8.2 Crossing
------------

An access crosses into the clk domain as a four-phase request and acknowledge,
each through a two-stage ``csw_sync``. Address, write flag and data are held
while the request is high, and the read data and the not-done flag while the
acknowledge is high. After its own reset the clk side takes no request until
it has seen the request low, so that an access issued before a reset is never
made after it. From B on, the acknowledge and the not-done flag are left out
of the clk reset, as the read data always was. An acknowledge that the ring
side may still be taking through its synchronizer then holds through a
reset until the request falls, and no second access rewrites the answer
meanwhile. A resets both, and its second answer after the reset can change
the answer while the ring side takes the first. The clk side's request synchronizer is not
reset with the clk domain, because a synchronizer cleared by the reset would
read low and arm the clk side falsely. In the C stepping and the grade's C the
clk side also needs the ``ring_rst_n`` port high to arm (Sections 17.1 and
18.1). The ring side gives
up on an access after the time-out of the interface, Section 4.3, and returns
it not done.

9 Registers
===========

The register map, the access kinds, the reset values and the timing of reads,
writes and events are specified in the interface, Section 5. The register file
sits in the ring node on the clk side of the crossing, so an access is made in
one clk cycle. Thresholds and weights are kept twice, as shadow registers
written over the ring and as active registers that the queue manager and the
arbiters use. The active registers load from the shadow registers at the end
of the cycle in which the frame timer raises ``apply`` (Section 13.1). The
events reach the register file as registered one-cycle strobes from the queue
manager, the ingress lanes and the frame timer (Section 13).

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
the ring interface. Each enters its domain through a two-stage
``csw_reset_sync`` of plain flops, without an asynchronous clear, so both its
assertion and its release reach the logic at a clock edge of that domain. The
logic uses the synchronized reset as a synchronous reset, because the kit has
no scan flop with a reset pin.

A reset that cleared the synchronizer asynchronously would reach the D inputs
of the domain's flops at different times within one cycle. Near a ring_clk
edge, the ring side's request flop could then load 1 while the address and
data flops it qualifies load 0, and the clk side would make a torn write.
With both edges synchronized, every flop of a domain enters reset at the same
edge, and the reset's paths are timed like any other register path. The cost
is that each reset must be held low until its clock has run for at least
four cycles.

What each reset alone does at the ports, and the exact entry and start, are
specified in the interface, Section 6.

The request synchronizer on the clk side has no reset, and the clk side
arms only after it has seen the request low, so a request already high when
the clk domain leaves reset is never taken. A request that the ring node
raises later from its power-up state, before its own reset has acted, is
taken as an access once the block has started. At power-up the chip
therefore holds ``rst_n`` low in A, B and the 1 GHz grade until
``ring_rst_n`` has been low for four ring_clk cycles with ring_clk running
(interface, Section 6; *ALMACH-CSW Design Review*, Section 7). The C and D
steppings and the grade's C lift that order (Sections 17.1, 18.1 and 19.1).

The modes are set by ``scan_en`` as the interface specifies in Section 7.
Eleven chains of about equal length hold the clk flops, spares included, and
the twelfth holds the ring_clk flops, so no chain crosses domains. The four flops
of the two reset synchronizers are left off the chains and keep their plain
masters, so that the logic reset of each domain follows its reset pin in every
mode. Clock gates are ``ICGx*`` cells behind ``csw_clock_gate``, with the test
enable on ``scan_en``.

11 Ports
========

The port list, with widths, directions, edges, clocks, budgets, drive and
load, is given in the interface, Section 2. The pins of each edge follow the
lane order given there, so that inputs 2r and 2r+1 sit beside SRAM row r
(Section 12).

12 Floorplan
============

The regions follow the data flow from west to east.

=========== =========== =========================================================
Region      Width (um)  Content
=========== =========== =========================================================
West strip  about 40    ingress lanes 0 to 7, row write ports, grant
                        registers, memory-full registers of inputs 0 and 1
Column 0    33.25       cell SRAMs of column 0, rows 0 to 3 north to south,
                        mirrored so that pins face east
Channel     about 40    column read muxes, arbiters, queue manager and pointer
                        SRAM at mid-height, memory-full registers of inputs
                        2 to 7, stop capture of outputs 3 and 4, ring node
                        and frame timer north
Column 1    33.25       cell SRAMs of column 1, pins facing west
East strip  about 35    egress lanes 0 to 7 north to south, stop capture of
                        the other outputs
=========== =========== =========================================================

Both columns face the channel. The cell SRAMs obstruct M1 to M4. The four row
write buses (1,024 wires) cross column 0 from west to east, and the two column
read words (512 wires) cross column 1 the same way. Over an SRAM the only
free horizontal layer is M6 (M5 and M7 run north to south), so the crossings
take M6 there and M4 and M6 in the gaps between rows. At a 64 nm pitch, M6
has about 3,500 tracks over a 223.8 um column, against 1,024 and 512 wires. The router's
reserve is therefore moved from M6 to M2 and M3, where the channel logic
needs it.

The power grid has M1 and M2 rails, M5 and M6 straps, and M7 straps. M8 and M9
carry the chip grid, and its straps over the block are the block's supply
pins. Signals use M1 to M7.

Spare clusters (INVx1, NAND2x1, NOR2x1, AOI22x1, XOR2x1, AO22x1 and two
scan flops) are placed after global placement so that every core point lies
within 20 um of one. The kit has no MUX2, so the AO22 with the cluster's
inverter on the select serves as the mux. A point over the middle of a
33.25 um SRAM column is 16.6 um from its nearest row of cells, so clusters
must stand on both edges of each column, and coverage takes about 108
clusters rather than a plain grid's 60. Ten more stand beside the queue
manager, the arbiters and the ring node, where the B changes fall. The 118
clusters take about 2.6% of the cell area.

12.1 Outline
------------

The outline follows from the synthesized netlist at 46% starting utilization,
counted as cells and macros over the core, and a core 1.2 times as tall as it
is wide. Flops are counted as the scan flops that replace them.

=============================== ===========================================
Quantity                        Value
=============================== ===========================================
Standard cells, scan flops      6,516.8 um2
Macros (8 cell SRAMs, pointer)  12,682.9 um2
Core area                       (6,516.8 + 12,682.9) / 0.46 = 41,738 um2
Core width                      sqrt(41,738 / 1.2) = 186.50, to whole sites
                                186.516 um
Core height                     1.2 x 186.516 to whole rows = 223.83 um
Margins                         24 sites (1.296 um) each side, 4 rows
                                (1.08 um) top and bottom
Die                             189.108 x 225.99 um = 42,737 um2
=============================== ===========================================

The margins keep the core origin on the site, row and M4 track grids. The
outline was fixed with the RTL at its freeze (Section 12.2).

12.2 RTL Freeze
---------------

The RTL is frozen at the tag ``rtl-freeze`` with ``CLASSES`` = 8 and the
outline of Section 12.1 (die 189.108 x 225.99 um, 42,737 um2). From then on an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. The changes since the freeze are the synchronized reset
assertion, the kept class 0 stop gates and the ``HEADER`` bits, for the
findings R9 to R11 of *ALMACH-CSW Design Review*, Section 3. None of them
moves a port, a macro or the outline.

12.3 Port Wires
---------------

Placement gathers the ingress logic at mid-height in the west strip and the
egress logic in the south-east quarter, while the pins of both edges run the
full height in lane order (Section 11). The lanes at the ends of each edge
therefore have long wires between port and register. These were measured on
the final database built from commit dcbfbb7, the sources of run R-009, with
its extracted parasitics and the func constraints (``make port-report``). A
wire is the routed length along the worst setup path between a port and one
of its registers, through buffers and logic, and each slack is against the
port's budget in the interface, Section 2.

The longest wire of each edge is listed below with its slack.

====== ================ ========================== ====== ======== ======== =======
Edge   Port             Register                   Routed Straight Setup SS Hold FF
                                                   (um)   (um)     (ps)     (ps)
====== ================ ========================== ====== ======== ======== =======
West   ``mem_full[7]``  ``u_queue.mem_full[7]``    201.2  143.8    +259.1   +94.4
East   ``out_valid[0]`` ``u_egress_0.out_valid``   203.1  147.5    +406.2   +112.7
North  ``frame_sync``   ``phase_east[2]``          254.6  130.6    +355.8   +87.9
South  ``ring_out[0]``  ``u_ring.ring_out[0]``     187.0  139.9    +5,457.7 +89.4
====== ================ ========================== ====== ======== ======== =======

The worst slack of any port on each edge is listed below.

====== ======== ================ ======= =================
Edge   Setup SS Port             Hold FF Port
       (ps)                      (ps)
====== ======== ================ ======= =================
West   +234.8   ``mem_full[6]``  +8.8    ``in_data[207]``
East   +390.2   ``stop[4]``      +9.8    ``stop[7]``
North  +142.5   ``frame_sync``   +9.2    ``scan_in[9]``
South  +537.9   ``scan_out[2]``  +29.0   ``scan_out[10]``
====== ======== ================ ======= =================

The long wires cost no port budget, and the placement is kept. The longest
wire of each edge keeps at least 259 ps of setup slack at the slow corner and
87 ps of hold slack at the fast corner. The memory-full registers of inputs 2
to 7 are placed beside the queue manager in the channel, 90 to 144 um from
their pins, and give the west edge its tightest setup within the 650 ps
budget. The tightest setup of any port comes from twelve cells between
``frame_sync`` and an arbiter register over 112 um of wire, not from the
distance to the pin. The hold slacks of 9 to 10 ps on the west, east and north
edges are the 8 ps that hold repair leaves past the limit on every path, and
they lie on wires of 37 to 84 um. Hold at the slow corner and mode shift were
not measured at the ports.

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
cycle, the cycle after a ``frame_sync`` off phase 0 while running).

13.2 Ingress lane
-----------------

``csw_ingress #(ODD, CLASSES)``: inputs ``clk``, ``rst_n``, ``phase``,
``run``, ``test_enable``, ``in_valid``, ``in_soc``, ``in_data[31:0]``;
outputs ``start`` (one cycle, in phase 1 for an even lane or 3 for an odd one,
when a cell was started), ``dest[2:0]`` and ``cls[2:0]`` (clamped, registered
at the header beat, valid with ``start`` and held until the next ``start``,
reset to 0), ``word[255:0]`` (the beat registers, beat b in bits
32b+31 to 32b; complete in phase 0, or 2 for an odd lane, of the next frame),
``fault`` (one cycle, at most once a frame), ``header_fault`` (a header fault
of the interface, Section 3.3, high in the same cycle as ``fault``).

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
word read in cycle t from cycle t+2. The column has no reset. Its read
pipeline clears at the first clk edge at which ``rd_valid`` is low, so the
queue manager holds ``rd_valid`` low in reset.

13.5 Queue manager
------------------

``csw_queue #(CLASSES)``: inputs ``clk``, ``rst_n``, ``phase``, ``run``,
``realigned`` (B on, high in the cycle after a realignment), ``start[7:0]``, ``dest[7:0][2:0]``, ``cls[7:0][2:0]``, ``take[7:0]`` and
``take_onehot[7:0][CLASSES-1:0]`` from the arbiters, ``threshold[7:0][8:0]``
(active) from the ring node; outputs ``visible[7:0][CLASSES-1:0]`` (the value
that each list's visible flag will hold in the next cycle), ``wr_ok[7:0]`` and ``wr_slot[7:0][4:0]`` (set at
allocation and held until the lane's next allocation cycle),
``rd_valid[1:0]``, ``rd_row[1:0][1:0]``, ``rd_addr[1:0][5:0]`` (registered
at the end of the decision cycle), ``eg_load[7:0]`` (the column read register
holds output o's cell in this cycle), ``grant[7:0]``, ``mem_full[7:0]``,
``occupancy[7:0][8:0]``, and one-cycle events ``ev_link[7:0]`` (by input),
``ev_take[7:0]`` (by output), ``ev_drop[7:0]`` (by input), ``ev_parity``,
registered, so each is high in the cycle after its event, and from B on
``take_late[7:0]`` (each output's take of the cycle before), which holds off
a column 1 output's next decision. ``test_enable`` is
``scan_en`` at the top, the clock gates' test enable.

13.6 Output arbiter
-------------------

``csw_arbiter #(CLASSES)``: inputs ``clk``, ``rst_n``, ``decide`` (high in
the cycle before the output's decision cycle), ``visible[CLASSES-1:0]`` and
``stop`` (the values that the visible flags and the round's stop will hold in
the decision cycle), ``weight[CLASSES-1:0][3:0]``; outputs ``take`` and
``take_onehot[CLASSES-1:0]`` (the class taken, one-hot), registers that are
high in the decision cycle only. The arbiter decides a cycle ahead so that
the arbitration is out of the decision cycle, and every event of the cycle
table stays in its cycle. Class 0's stop mask is the ``csw_stop_gate`` of
Section 6.3, and its output is the only class 0 eligibility in the arbiter.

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
``ev_header[7:0]``, ``ev_parity``, ``ev_sync``, ``occupancy[7:0][8:0]``; outputs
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
``csw_reset_sync``      ``clk``, ``rst_n_in``, ``rst_n_out`` (two stages, both edges
                        synchronized)
``csw_stop_gate``       ``stop``, ``empty``, ``eligible`` (one kept ``NOR2x1``)
======================= ================================================================

14 B Stepping
=============

The B stepping is a metal-only change of A's routed database. It uses spare
clusters alone, with at most 30 gates for each change, and nothing below M1
changes. A ships unchanged, and both are delivered.

The first two changes and the provision that A makes for each are listed
below. Three more changes mend faults that A ships with (Section 14.3).

=================================== =================================================
Change                              Provision in A
=================================== =================================================
Stop holds classes 1 to 7 only,     each arbiter takes class 0's eligibility from
and class 0 still goes              one kept gate (``csw_stop_gate``, Section 6.3),
                                    so B moves that gate's stop input to a tie-low
                                    net: eight reconnections and no gate
Sticky ``ERROR`` bit 18, set when   the link stage reads the destination's count
an enqueue finds its output         through one shared path (``link_count``), so the
holding 48 or more cells, write     flag needs a compare, a spare flop and its
one to clear                        clear, about 10 gates
=================================== =================================================

The change is a script on A's routed database, proved equivalent to the
patched RTL and signed off again with the same limits.

The first provision is checked on A's own netlists. Each of the eight
arbiters must hold exactly one kept stop gate whose stop input is on the
round's stop of its output, and a trial copy of the final netlist with the
eight stop inputs moved to a low constant must be equivalent to the RTL with
class 0 unmasked. Without the kept gate, synthesis may fold stop separately
into the read enable, the dequeue and the round-robin update, and B would
then need about six gates an output, 48 in all.

The second provision was tried on A's final netlist before A was released.
Every net that the flag needs exists there, and the change takes 9 spare
gates and 2 spare flops, 11 cells against the limit of 30. A copy of the
final netlist with these spares connected is equivalent to the RTL with the
flag added (``make b-sticky-trial``), and with the stop inputs also tied
low it is equivalent to the RTL with both changes. A therefore needed no
further provision.

14.1 Depth Flag
---------------

``ERROR`` bit 18 (``DEPTH``) is set at the end of a link cycle in which
``link_valid`` is high and ``link_count``, the count of the linked cell's
output before the link, is 48 or more. A link onto 47 cells leaves it, a link
onto 48 sets it, and a dropped cell is never linked. A write of 1 clears it,
and a setting link in the cycle of that write leaves it set, as for the other
bits. ``rst_n`` clears it and ``ring_rst_n`` does not. The flag is loaded from
the link stage and not from a registered event, so it shows in a read one
cycle earlier than the other bits' events.

A holds no register for bit 18 of the write data, because ``access_data``
was always 18 bits wide. B captures that bit from the ring node's packet into
a second spare flop under the load enable of ``access_data``, so the
crossing keeps the qualified form of the other data bits. Reading the packet
bit directly into the flag would save two cells but add an unregistered path
from ``ring_clk`` into the flag.

The nets that the change taps in A's final netlist are listed below. Bits 8
and 6 of ``link_count`` exist only inverted, so the compare is made from an
AO22, a NAND2 and an AOI22.

=================================== ===========================================
Function                            Taps in A's final netlist
=================================== ===========================================
Compare with 48, link qualifier     ``link_count`` bits 8 to 4 at the link
                                    stage's count mux, a buffered copy of
                                    ``link_valid`` beside it
Write data bit 18                   ring packet bit ``packet[3][2]``, the load
                                    enable of ``access_data`` in both
                                    polarities
Clear                               the ``ERROR`` write decode, inverted
Reset                               the released ``rst_n`` from its own buffer
                                    tree
Read                                the address 0x01 decode, ``access_made``,
                                    and the D logic of ``answer_data[18]``,
                                    whose D pin is the only connection broken
=================================== ===========================================

14.2 Making and Checking B
--------------------------

Each change is an RTL patch applied to a copy of A's sources and a layout
script on A's routed database, run in order. The stop change moves the A pin
of each kept gate to the tie-low output of the nearest free spare tie cell.
The flag change finds each tap by its logic function over named registers,
uses the nearest free spare of each kind, and breaks only the D pin of
``answer_data[18]``. Both scripts then destroy the wires of the nets they
touched and route them again in the router's incremental mode. The spare map
of B marks every spare that is used, with its change and function.

The database after each change is proved equivalent to A's RTL with the
patches up to that change, and B's final netlist to the RTL with all five. B's final
netlist must differ from A's RTL. B is signed off as a level of its own with
A's limits, and its frozen table holds placement, base layers, pins, pin
order and outline to A's routed database.

14.3 Realignment and Ring Answer Mends
--------------------------------------

Three faults of A are mended in B's RTL and made in B as metal-only
changes after the first two, on A's routed database (*ALMACH-CSW Design
Review*, Section 13). The grade, D and E take them in their RTL and new
layouts, and C and the grade's C with B's function. The changes are listed
below with the spares that each uses (``make b-spares``, R-030).

=============================== ================================= ============================
Change                          Logic                             Spares used
=============================== ================================= ============================
Column 1 take spacing           each of outputs 4 to 7 gates its  12: 7 AO22, 3 NAND2, 2 INV
(Section 5.2)                   decision strobe with the inverse
                                of ``take_late``, at the 10 nets
                                that carry the strobe into its
                                arbiter
Registration after a            the load enable of ``grant`` and  1: an AO22 used as an AND
realignment (Section 5.3)       ``mem_full`` also takes
                                ``sync_error``
Ring answer across a clk reset  the D logic of ``acknowledge``    2: an AO22 and an AOI22
(Section 8.2)                   and of the not-done flag drops
                                its reset term
=============================== ================================= ============================

Each change finds its nets by their logic function over named registers,
as the flag change does, and the proof of each step is the check that the
right net was taken. The old D logic of the two ring flops stays in place
with no load, since a metal-only change removes no cell. The column change
puts an AO22 in the path from ``frame_sync`` into the rotation enable of
output 7's arbiter, which is A's worst path class, and B's setup at SS
falls from A's figure to the one of the targets table (R-030).

15 1 GHz Grade
==============

The 1 GHz grade is the B stepping's function, with both changes of Section 14
in its RTL, laid out anew in A's outline with A's pins and closed at 1.0 ns at
the slow corner. It is signed off as a level of its own (``almach_csw_1g``).
The port budgets are the adapters' wire delays across the chip and stay as at
800 MHz, so the 250 ps that the period loses come out of the time inside the
block. Each cell SRAM is counted at 3.75 mW and the pointer SRAM at 1.25 mW,
the 800 MHz figures scaled with the access rate. Every other target is A's:
setup clean at SS in both modes, hold clean at SS and FF, 5% OCV, SLVT in at
most 28% of cells, static drop under 3% per rail, the spare clusters, 12 scan
chains and signals on M1 to M7.

The grade is derived below from A's final database, which holds the layout
that R-008 signed off, and each figure is set beside the first trial of the
grade (R-015). The trial ran the grade's RTL, which is B's: A's sources with
both patches of Section 14 applied, as the grade's design description
(``build/1g/design.json``) lists them. It ran A's flow and settings at 1.0
ns, with synthesis in RVT and LVT and SLVT only by repair. At global route it
read +5.1 ps of setup at SS and +21.7 ps and +6.2 ps of hold at SS and FF,
with 0.46% SLVT in 44,330 cells. Its final database reads +17.9, +22.0 and
+7.7 ps with 44,403 cells. Figures that touch the SRAMs rest on their
typical-only views and are estimates.

Two settings were then changed over A's, each in a trial of its own. Setup
repair aims 40 ps past the limit after the clock tree and on the global
routes (R-016), and the pointer SRAM has M5 straps of its own (R-017,
Section 15.5). The grade is built with both (R-018), and its figures are set
beside the trial's where this section measures them.

15.1 Path Classes
-----------------

The paths of the block are sorted into the classes below. Each class holds
the paths from its start set to its end set, where registers, macros and
clock gates are named by instance. The port groups form classes of their own
(Section 15.3). The arbiter, SRAM write and pointer SRAM classes start at
every register, and the class Other holds every path from a register into a
register or clock gate that none of those three ends at. Every timed path of
mode func therefore lies in at least one class. Other also holds the paths
of the narrower classes (SRAM read, tail loop, head selection and depth
flag), whose ends are reached from other starts as well, scan hops among
them.

================ ========================================= ==========================================
Class            Start                                     End
================ ========================================= ==========================================
Arbiter          any register                              ``u_arbiter_*`` registers
SRAM read        cell SRAMs                                column read registers (``rd_word``)
SRAM write       any register                              cell SRAM input pins
Tail loop        ``u_queue`` tail table, link and select   tail table and ``link_tail``
                 registers
Head to column 0 ``u_arbiter_*`` and ``u_queue`` registers column 0 read address, ``read_loc`` bits
                                                           0 to 7
Head to column 1 ``u_arbiter_*`` and ``u_queue`` registers column 1 read address, ``read_loc`` bits
                                                           8 to 15
Pointer SRAM     any register, ``u_queue.u_pointer``       ``u_queue.u_pointer``, any register
Depth flag       ``u_queue`` link stage: ``link_valid``,   ``ERROR`` bit 18 of the ring node
                 ``link_dest`` and the output counts       (``u_ring.error[18]``)
Crossing         ``ring_clk`` registers, ``clk`` registers ``clk`` registers, ``ring_clk`` registers
Other            any register                              every register and clock gate that the
                                                           three classes from any register leave
================ ========================================= ==========================================

The depth flag's path is the one path of the grade's RTL that A lacks. The
link stage selects the linked cell's output count (``link_count``, one of
eight 9-bit counts), compares it with 48, qualifies it with ``link_valid``
and sets ``ERROR`` bit 18 in the ring node (Section 14.1). The crossings are
bounded to one core period (Section 15.3) and have no hold check.

``make path-classes`` reports for each class the worst setup slack at the slow
corner, the endpoints within a threshold of the limit, the worst hold slack at
the fast corner, and the delay and threshold voltages of the worst setup path.
It reads a final database with its extracted parasitics, the func constraints
and propagated clocks. It stops on a pattern that matches no register or port,
on a class without a path, and on an endpoint whose worst setup or hold path
lies in no class. The depth flag class is run on a database with B's
function alone, and the report stops on a flag setting that does not fit the
database. On every clk path, and on the crossings, the shorter period takes
exactly 250 ps, which gives the first cut below. The need is what a class
lacks at the first cut, as a share of its worst path's delay from the
startpoint's output.

The classes measure as below, in ps, by ``make path-classes`` on A's final
database, on the trial's and on the grade's (R-018). The first seven classes
were measured on A and the trial at commit 7b0ea12. The last three and the
grade's column were measured at commit fcc50a5, which reads the same figures
for the first seven on A. The trial's database was rebuilt as the grade's,
so it has no figure for the last three. Ends counts the endpoints of A with
at most 250 ps of slack, which have nothing left at the first cut. The SRAM
classes are estimates.

================ =============================== ======== ========= ==== ============== ======== ========
Class            Worst setup endpoint in A       A at     First cut Ends Need           Trial at Grade at
                                                 1.25 ns  at 1.0 ns                     1.0 ns   1.0 ns
================ =============================== ======== ========= ==== ============== ======== ========
Arbiter          ``u_arbiter_7.left[1]``         +137.3   -112.7    110  113 ps, 12.5%  +43.1    +80.5
                                                                         of 900 ps
SRAM read        ``u_column_1.rd_word[181]``     +684.7   +434.7    0    --             +438.5   +401.2
SRAM write       ``ce_in`` of column 1, row 0    +249.2   -0.8      1    1 ps, 0.1% of  +112.2   +146.1
                                                                         683 ps
Tail loop        ``u_queue.link_tail[2]``        +171.8   -78.2     8    78 ps, 8.9% of +67.1    +133.3
                                                                         876 ps
Head to column 0 ``u_queue.read_loc[7]``         +324.3   +74.3     0    --             +186.8   +232.7
Head to column 1 ``u_queue.read_loc[9]``         +284.4   +34.4     0    --             +170.3   +173.7
Pointer SRAM     ``raddr_in[2]``                 +193.6   -56.4     6    56 ps, 7.2% of +88.7    +147.4
                                                                         788 ps
Depth flag       not in A                        --       --        --   --             --       +306.7
Crossing         ``u_ring.packet[42]``           +905.5   +655.5    0    --             --       +706.6
Other            ``u_queue.link_entry[3]``       +157.8   -92.2     50   92 ps, 10.4%   --       +76.5
                                                                         of 889 ps
================ =============================== ======== ========= ==== ============== ======== ========

Four classes miss at the first cut. The arbiter lacks the most, 113 ps on 110
endpoints. Its worst path runs from a list's uncommitted count through the
next visible flag and the weighted round robin into the credit ``left``. It
holds 23 cells with its start register, 11 RVT, 11 LVT and 1 SLVT. The tail
loop lacks 78 ps on 8 endpoints, on the select of one of the 64 tails into
``link_tail``, which is the single-cycle loop of back-to-back links. The
pointer SRAM lacks 56 ps on its read address, from an arbiter's take through
the dequeue location. The SRAM write class misses by 0.8 ps on one read
enable, from ``take_late`` to a cell SRAM of column 1. Head selection needs
nothing, since the read address of either column keeps at least +34.4 ps.

Other, which the derivation had left out, misses at the first cut as well. It
lacks 92 ps on 50 endpoints, worst from the free bitmap's search for the
lowest free slot into the link stage's location (``u_queue.free`` to
``link_entry``), through 19 cells of which 18 are RVT. Its other ends include
the clock-gate enables, the free and output counts, the grant and memory-full
registers and the register file. The crossings keep +655.5 ps at the first
cut, because their bound shrinks with the period but their paths are short.

The trial meets every class. Its least internal margin is the arbiter's, +43.1
ps, and its paths are more crowded near the limit than A's: 213 arbiter
endpoints and 980 SRAM write endpoints lie within 250 ps of it. Of the latter,
951 are row write data pins behind the frame phase copy ``phase_west``.

The grade meets every class as well. Its least internal margins are Other's,
+76.5 ps at a drop counter of the ring node (``u_ring.drops``, from the queue
manager's drop event), and the arbiter's, +80.5 ps. The depth flag's path
keeps +306.7 ps of setup and +97.8 ps of hold at the fast corner, so the
grade's one new path needs nothing. Within 250 ps of the limit lie 206
arbiter, 271 SRAM write and 778 Other endpoints. The classes hold the worst
setup path of each of the grade's 25,729 timed endpoints and the worst hold
path of each of 25,655.

15.2 Threshold Voltages
-----------------------

A lower threshold voltage speeds a cell by the ratios below. Delay is the mean
over ``NAND2x1``, ``INVx1``, ``AO21x1``, ``AND2x2``, ``OA211x2`` and ``BUFx2``
at 40 ps input slew and 2.88 fF load in the kit's Liberty. Leakage is the mean
over the leakage states of ``NAND2x1``, ``INVx1``, ``AO21x1``, ``BUFx2`` and
``SDFHx1`` at SS.

======== ======== ======== ==========
Voltage  Delay SS Delay FF Leakage SS
======== ======== ======== ==========
RVT      1        1        1
LVT      0.77     0.80     6.9
SLVT     0.63     0.69     44
======== ======== ======== ==========

Each class that misses at the first cut needs 7% to 13% of its worst path's
delay, and ``frame_sync`` needs 22% (Section 15.3). LVT takes 23% off the
delay of an RVT cell and SLVT 37%, so SLVT in place of LVT gains another 14%
of it. With each cell taken at its ratio of the path's delay and no delay in
the wire, LVT on the RVT cells of the worst path saves 162 ps against the tail
loop's need of 78 ps, 181 ps against the pointer SRAM's 56 ps, 157 ps against
the SRAM write class's 1 ps and 196 ps against Other's 92 ps. These classes
need no SLVT.

The arbiter's worst path holds only 11 RVT cells among its 23 (11 LVT, 1
SLVT), so at 900 ps LVT on all of them saves at most 113.3 ps against the
112.7 ps needed, and 1% of the path in wire leaves it short. The arbiter
needs SLVT as well. Each of its cells that takes SLVT instead of LVT gains
about 6 ps, so two cells a path make up 10% of the path in wire and five make
up 20%. ``frame_sync`` and ``cfg_apply`` need SLVT on at least four of the
eight RVT cells of their path even without wire, since LVT on all eight saves
85 of the 107.5 ps, or else a shorter wire. At most 287 endpoints miss, each
behind 5 to 23 cells, so even a swap of every cell on every such path stays
under 6,700 cells, 15% of the trial's.

The share of each threshold voltage in A, the trials and the grade is listed
below, counted over the standard cells of each netlist without taps and
fillers.

================================ ============== ============ =========== ======
Netlist                          RVT            LVT          SLVT        Cells
================================ ============== ============ =========== ======
A, synthesized (R-008)           35,616 (99.5%) 162 (0.5%)   0           35,778
A, final (R-008)                 41,853 (97.0%) 1,146 (2.7%) 134 (0.3%)  43,133
Trial, synthesized (R-015)       34,730 (96.9%) 1,127 (3.1%) 0           35,857
Trial, final (R-015)             42,632 (96.0%) 1,568 (3.5%) 203 (0.46%) 44,403
Setup margins, final (R-016)     41,730 (94.2%) 2,041 (4.6%) 533 (1.20%) 44,304
Pointer SRAM straps (R-017)      40,232 (91.4%) 2,990 (6.8%) 799 (1.82%) 44,021
Grade, final (R-018)             40,232 (91.4%) 2,990 (6.8%) 799 (1.82%) 44,021
================================ ============== ============ =========== ======

The target allows SLVT in 28% of cells, 12,432 of the trial's 44,403. The
trial used 203. Its repair changed the threshold voltage of 5,073 cells at the
clock tree and of 263 at global route, where A's changed 133 at global route
alone.

The grade keeps A's rule: synthesis in RVT and LVT, and SLVT only by repair.
The static drop bounds SLVT well below the target. At 28% the leakage alone
would add about 10 mW, 14% of the grade's power, which the block's grid and
the chip grid both carry, and the chip grid's share is set at the grade's
power (Section 15.5). SLVT is therefore held to at most 5% of cells (about
2,200), and that cap must hold both classes that need SLVT. The 110
``frame_sync`` paths of twelve cells take at most 1,320 SLVT cells and the
110 arbiter endpoints at most 550, with five a path, so both together stay
under 1,900 cells (4.3%) even if no two paths shared a cell. SLVT on every
cell of both classes' paths would take 3,850 cells (8.7%), above the cap.
R-016 used 533 SLVT cells (1.20%), R-017 799 (1.82%) and the grade
799 (1.82%, R-018). LVT is used as repair needs it, and no hold buffer
takes a lower threshold voltage (Section 15.4).

15.3 Port Budgets
-----------------

The port budgets of the interface, Section 2, are external delays counted from
the mean clock arrival at the registers. What a clk port leaves inside the
block is the period less its budget, and that time holds the register's
clock-to-output or setup, the wire to the pin, any logic, the 35 ps
uncertainty and the derates. The ring ports run on ring_clk, whose 10 ns
period stays.

The crossings have no budget of their own and are bounded to the core period.
Both modes' constraints bound every path between ``clk`` and ``ring_clk``, and
every path from ``rst_n`` and ``ring_rst_n``, to one core period without
clock latency, and cut their hold, which the synchronizers take. The bound is
``$clk_period``, which is 1,000 ps in the grade (``CSW_CLK_PERIOD``). It holds
every signal of the register crossing of Section 8.2: the request, the held
address, write flag and write data, the acknowledge, and the read data and
not-done flag held behind it. It also holds the grade's new crossing, bit 18
of the write data (Section 14.1), which is captured from the ring node's
packet into ``access_data[18]`` under the same load enable as bits 17 to 0.
The grade's limits hold the longest ``set_max_delay`` to 1.0 ns, which the
sign-off command reads from the constraints, and its slack check times every
bounded path.

The time inside and the worst setup slack at SS of each group are listed
below, in ps. A's slacks are those of the port wire report (``make
port-report``, Section 12.3), and the path classes give the same figure for
every group. The crossings' come from the path classes alone. The trial's
and the grade's come from the path classes on their final databases, the
trial's at commit 7b0ea12 and the grade's at commit fcc50a5. Chain 11's scan
ports take the ring's budget and are not the worst of their group.

============================= ==== ====== ======= ======= ======== ======== ======== ========
Group                         Dir. Budget Inside  Inside  A at     A less   Trial at Grade at
                                          1.25 ns 1.0 ns  1.25 ns  250 ps   1.0 ns   1.0 ns
============================= ==== ====== ======= ======= ======== ======== ======== ========
``in_*``                      in   500    750     500     +330.2   +80.2    +111.0   +74.8
``grant``, ``mem_full``       out  650    600     350     +234.8   -15.2    +83.3    +138.7
``out_*``                     out  450    800     550     +406.2   +156.2   +92.7    +192.3
``stop``                      in   600    650     400     +390.2   +140.2   +147.5   +146.0
``frame_sync``, ``cfg_apply`` in   500    750     500     +142.5   -107.5   +17.9    +78.7
``scan_in``                   in   500    750     500     +522.1   +272.1   +232.1   +229.1
``scan_out``                  out  450    800     550     +537.9   +287.9   +266.0   +243.5
``ring_in*``                  in   4,000  6,000   6,000   +5,146.5 +5,146.5 +5,239.8 +5,121.7
``ring_out*``                 out  4,000  6,000   6,000   +5,422.9 +5,422.9 +5,427.5 +5,336.7
``rst_n``, ``ring_rst_n``     in   --     1,250   1,000   +1,209.0 +959.0   +958.0   +957.9
Crossings of the two clocks   both --     1,250   1,000   +905.5   +655.5   --       +706.6
============================= ==== ====== ======= ======= ======== ======== ======== ========

Two groups miss at the first cut. ``grant`` and ``mem_full`` lose 15.2 ps.
Their 350 ps inside must hold the register's clock-to-output, up to 201 um of
wire from the channel and the output buffer, so the memory-full registers of
inputs 2 to 7 must stand nearer the west edge than in A, where they sit in the
channel. The trial meets the group at +83.3 ps, worst at ``grant[7]``.
``frame_sync`` and ``cfg_apply`` lose 107.5 ps, 22% of the 492 ps through
twelve cells and 112 um of wire to an arbiter register. The trial meets them
at +17.9 ps, which is its worst slack of any class. The budget cannot move, so
this path is the first to lose in a later trial. Every other group keeps at
least 80 ps at the first cut.

The grade meets every group by at least +74.8 ps, on ``in_*``. With the
setup margins of R-016, ``frame_sync`` and ``cfg_apply`` keep +78.7 ps. The
crossings keep +706.6 ps against their bound of 1,000 ps.

15.4 Clock Tree and Hold
------------------------

The clock figures of A's and the trial's final databases are listed below.
Arrivals are the mean of early and late rising arrival from the ``clk`` pin,
with the derates, at the registers of ``clk``.

======================================== ======================= =======================
Figure                                   A                       Trial (R-015)
======================================== ======================= =======================
Arrival at SS, least, mean, most (ps)    232.9, 248.5, 262.1     240.4, 256.1, 278.3
Arrival at FF, least, mean, most (ps)    138.5, 149.2, 160.4     142.4, 153.3, 165.9
Spread at SS and FF (ps)                 29.2, 21.8              37.9, 23.4
SRAM clock pins ahead, SS (ps)           58.2 to 81.1            61.9 to 80.2
SRAM clock pins ahead, FF (ps)           29.2 to 49.2            36.0 to 47.8
Clock buffers                            563                     438
Ends short of hold at the tree's repair  547                     1,236
Hold buffers of the flow's repair        1,631                   3,117
Hold at SS and FF, final (ps)            +24.4, +8.0             +22.0, +7.7
======================================== ======================= =======================

The tree is built the same way at both periods. Its insertion of about 250 ps
at SS takes a quarter of the 1.0 ns period instead of a fifth, and the 5%
derate on its unshared part costs the same number of ps at both periods. The
mean arrival of the trial lies 7.6 ps later than A's at SS. The chip counts
the port budgets from that mean (*ALMACH-CSW Cell Switch Slice Integration
Notes*, Section 5), so it must time the grade with the grade's own views. The SRAM clock pins stay 58 to 81
ps ahead of the registers, as the hold into the typical-only SRAM views needs,
and the SRAM write class pays that advance out of its setup slack.

Hold does not depend on the period, but faster data cells shorten the early
paths. At FF an LVT cell takes 0.80 and an SLVT cell 0.69 of the RVT delay
(Section 15.2). At 40 ps input slew, one RVT ``BUFx2`` takes 24.2 ps at FF
into 2.88 fF and 28.2 ps into 5.76 fF, the mean of rise and fall in the kit's
Liberty. As LVT it loses 4.9 and 5.4 ps, and as SLVT 7.6 and 8.5 ps. The ECO
pads a hold end to 8 ps past the limit with one buffer for every 6 ps short,
so a lower threshold voltage on one of its buffers takes 5 to 8.5 ps of that
margin, and on two of them more than all of it. Hold buffers therefore stay
RVT, and repair must not lower the threshold voltage of a cell on a path
within 10 ps of hold. The check is the count of threshold voltages among the
hold buffers of the final netlist, the cells that the flow's hold repair
names ``hold`` and the ECO names ``eco_hold_``. All 3,190 of the trial's are
RVT (``BUFx2`` and ``BUFx4``), as are all 2,488 of the grade's (R-018):
2,072 ``BUFx2`` and 338 ``BUFx4`` from the flow's repair and 78 ``BUFx2``
from the ECO. The worst hold ends of both databases are scan hops and port
inputs, which hold no logic cell, so a swap on a setup path does not reach
them.

The worst hold slack of each class at FF is listed below, in ps.

================ ====== ======
Class            A      Trial
================ ====== ======
Arbiter          +14.0  +8.9
SRAM read        +144.7 +148.2
SRAM write       +32.8  +25.5
Tail loop        +9.3   +12.1
Head to column 0 +16.6  +20.5
Head to column 1 +24.3  +24.9
Pointer SRAM     +39.7  +36.2
``in_*``         +8.8   +8.1
``stop``         +9.8   +10.0
``scan_in``      +9.2   +12.5
================ ====== ======

The trial kept A's hold margins. Hold is repaired 5 ps past the limit at the
clock tree on estimated wires, 0.5 ps short of it at global route and 8 ps
past it in the ECO on extracted wires, each on top of the constraints' 8 ps
hold uncertainty. The trial needed 1,486 more hold buffers than A, since 1,236
ends missed hold after its tree against 547 in A, with a tree of 125 fewer
clock buffers and a wider spread. Its ECO raised hold at FF from +5.4 to +7.7
ps with 73 cells.

15.5 Static Drop
----------------

A's static drop is 2.08% on VDD and 1.98% on VSS at 60.19 mW (R-012, R-013),
worst at the pointer SRAM. The drop is scaled below to the grade's power on
the same grid and current map, as an estimate. The SRAMs' power is stated, not
modelled, and the drop is taken as proportional to the total power.

The power of R-012's power run, on B, which reads the same 60.19 mW as A in
R-013, is split below and scaled to the grade. The run gives 48.02 mW for the
macros, of which 25.00 mW is stated, and 1.28 mW of leakage, of which 0.13 mW
is the pointer SRAM's view. Leakage scales with the cells counted as RVT plus
6.9 times LVT plus 44 times SLVT, 55,656 in A and 62,383 in the trial. The
workload is taken to switch as much in each cycle at both periods.

================================== ======== =================================== ==========
Part                               A (mW)   Factor                              Grade (mW)
================================== ======== =================================== ==========
Standard cells, dynamic            11.02    1.25 for the frequency, 1.029 for   14.18
                                            44,403 cells against 43,133
Standard cells, leakage            1.15     1.121 for the trial's mix           1.29
SRAMs, from their views            23.02    1.25 on all but the pointer SRAM's  28.74
                                            0.13 mW of leakage
SRAMs, stated                      25.00    3.75 mW a cell SRAM, 1.25 mW the    31.25
                                            pointer SRAM
Total                              60.19    1.254                               75.46
================================== ======== =================================== ==========

At 75.46 mW the estimate gives 2.61% on VDD and 2.48% on VSS, and the trial
measured 2.60% and 2.47% at 75.04 mW (R-015). That leaves the chip grid 0.40%
and 0.53% of the 3% limit, against the 0.92% and 1.02% that A leaves it
(*ALMACH-CSW Cell Switch Slice Integration Notes*, Section 6). The chip grid
also carries 1.254 times A's current under a slice of the grade, so a chip
grid sized to A's share would drop 1.15% on VDD, and with the trial's block
the rail would drop 3.75%.

The drop does not follow the block's total power. It lies at one node of the
pointer SRAM, whose current enters the grid at its M4 pins through the two
core M5 straps (5.4 um pitch) that cross the 8.36 um macro. A's 2.08% at the
pointer SRAM's 1.0 mW scales exactly to 2.60% at 1.25 mW, while the trial's
worst standard cell sees only 1.31%. The grade therefore gives the pointer
SRAM M5 straps of its own at 1.08 um pitch, joined to its M4 pins and to the
core M6 straps (``CSW_POINTER_STRAP_PITCH`` in the grade's settings), and
the cell SRAMs keep A's macro grid. A sets no pitch, so its grid is
unchanged. The drop is then 1.89% on VDD and 1.92% on VSS at 74.85 mW
(R-017), with DRC and setup passing, and the grade's build reads the same
(R-018).

The block's drop, what it leaves to the chip grid, and the drop of a chip
grid sized to A's share at each build's current are listed below, in percent
of the supply. The grade's power and drop rest on the SRAMs' stated power and
are estimates.

========================= ====== =========== =========== ===========
Build                     Power  Block drop  Left to the A's share
                          (mW)   VDD, VSS    chip grid   scaled
========================= ====== =========== =========== ===========
A (R-013)                 60.19  2.08, 1.98  0.92, 1.02  0.92, 1.02
Trial, A's grid (R-015)   75.04  2.60, 2.47  0.40, 0.53  1.15, 1.28
Grade, straps (R-017)     74.85  1.89, 1.92  1.11, 1.08  1.15, 1.28
Grade (R-018)             74.85  1.89, 1.92  1.11, 1.08  1.15, 1.28
========================= ====== =========== =========== ===========

With the straps the block drops less than A on both rails and leaves the chip
grid more than A does, 1.11% on VDD and 1.08% on VSS. The chip grid still
carries 1.254 times A's current, though, so a chip grid sized to A's share
would drop 1.15% and 1.28%, 0.04 and 0.20 points more than the grade leaves
it.
The chip grid under a slice of the grade must therefore be sized to the
grade's own share of 1.11% and 1.08% at the grade's current, and the
integration notes must state that share beside A's.

The drop for other SLVT shares is listed below, scaled from R-017 with the
total power as an upper bound, since the worst node's current is the pointer
SRAM's. LVT is held at R-017's 2,990 cells and the rest is RVT, and the
leakage is scaled as above from R-017's mix.

============== ============ ========== ======= =======
SLVT share     Leakage (mW) Total (mW) VDD (%) VSS (%)
============== ============ ========== ======= =======
1.82%, R-017   1.98         74.85      1.89    1.92
5%             3.23         76.10      1.92    1.96
10%            5.19         78.05      1.97    2.01
28%            12.23        85.09      2.15    2.19
============== ============ ========== ======= =======

The block's own drop stays well under the limit at any SLVT share, but its
current, and the chip grid's drop with it, rises by 1.7% at 5% SLVT and by
14% at 28%. The share is set at the power of the grade's build, so a rebuild
that adds SLVT must be measured against it again. The plan's 5% (Section
15.2) would cost about 0.05 points of the VDD share and 0.06 of the VSS share.

16 Verification
===============

The list protocol was model-checked in Murphi before the queue manager's RTL
was written. *ALMACH-CSW List Protocol Model Checks* gives both models, their
size, what they leave out and their results. The top-level testbench compares
every output port in every cycle against the reference model of the
interface, and *ALMACH-CSW Top-Level Testbench* lists its runs and the review
finding that each covers. Sign-off is the ``signoff`` command, configured in
``signoff/``. The project's own scripts cover the scan flush through every
chain, a four-state check that no control output is unknown after reset, the
ring node's power-up against the order of the two resets, and the targets
that the command does not measure.

Each level's sign-off bench runs the vectors made for its own clk period. A
and B run their own twelve runs at 1.25 ns. The 1 GHz grade runs B's twelve
with ``g1_ring``, ``g1_ring_reset`` and ``g1_latency_parity`` in the place of
``b_ring``, ``b_ring_reset`` and ``b_latency``: ring deadlines, waits and
timed accesses are counted in clk cycles, and the third reads the counters at
the clk cycle parity that the grade's clocks leave unread otherwise
(*ALMACH-CSW Top-Level Testbench*, Section 6.5).

17 C Stepping
=============

The C stepping is a metal-only change of B's routed database, under B's
rules: spare clusters alone, at most 30 gates for each change, nothing below
M1 changed, each change a script on the routed database that is proved
equivalent to the patched RTL and signed off again with A's limits. It fixes
the ring node's power-up access (*ALMACH-CSW Design Review*, Section 7) and
gives ``ID`` a stepping field. A and B ship unchanged, and the 1 GHz grade
stays as released.

================================== ==================================================
Change                             Logic
================================== ==================================================
Arming waits for ``ring_rst_n``    ``ring_rst_n`` is sampled by two clk flops of one
                                   spare cluster, and the clk side of the ring node
                                   arms only while the second flop is high
``ID`` stepping field              bits 3-0 of ``ID`` read 2, through ``answer_data``
                                   bit 1 at address 0x00
================================== ==================================================

17.1 Ring Node Power-Up
-----------------------

In A and B the clk side arms once it has seen the request low after its own
reset, and it makes no access until it is armed. That rule keeps out a
request already high when the clk domain leaves reset, but not one that the
ring node raises later from its power-up state, before its own reset has
acted. The ring interface enters reset only two ring_clk edges after the first
edge that samples ``ring_rst_n`` low, and not at all while ring_clk is
stopped, so such a request can come well after ``rst_n`` has risen.

In C the clk side samples the ``ring_rst_n`` port itself through a two-flop
synchronizer (``u_ring_reset_sync``) and arms only when the synchronized value
is high and the request is low. It never disarms on ``ring_rst_n``: a ring
reset alone later leaves an armed clk side as it is. The port is read rather
than the ring interface's synchronized reset, because the port is low from
power-up while the ring interface's own synchronizer holds its power-up value
until ring_clk has run two edges.

With ``ring_rst_n`` low from power-up for at least four ring_clk cycles with
ring_clk running, the ring interface is in reset, with its request low, for at
least two ring_clk edges before the port rises. The clk side sees the rise
three clk cycles later, while the ring interface is still in reset, and arms
then. Whatever the ring node held or requested before its reset acted is
answered not done or never seen. This holds whichever reset rises first, and
whether ring_clk runs or is stopped while ``rst_n`` is low.

The chip rule that is left is the minimum low time that every reset already
has: at power-up ``ring_rst_n`` is low from the start and stays low for at
least four ring_clk cycles with ring_clk running. The order of the two resets
is free. Nothing less can be had without a flop whose power-up value is
known. The clk domain cannot tell a power-up from a clk reset alone with the
ring running, and after a clk reset alone it must arm with no ring reset at
all, so a ``ring_rst_n`` that stays high at power-up leaves the ring node's
power-up state unguarded in any stepping.

The cases that work in B keep their outcome in C.

==================================== =================================================
Case                                 C against B
==================================== =================================================
``rst_n`` alone, ring running        ``ring_rst_n`` stays high, so the clk side arms
                                     as in B, and counters read after the reset (runs
                                     ``b_latency``, ``g1_latency_parity``) answer
                                     alike
``ring_rst_n`` alone, clk running    the clk side stays armed, and the access rules
                                     of the interface, Section 6.2, are B's
Both, ``ring_rst_n`` rises first     the clk side arms when its own reset ends, as in
                                     B
Both, ``rst_n`` rises first          the clk side arms three clk cycles after
                                     ``ring_rst_n`` rises, while the ring interface is
                                     still in reset, so no packet waits for it
Access time-out                      unchanged: the ring node gives up after 63
                                     ring_clk cycles without an acknowledge, as when
                                     the clk domain is in reset
==================================== =================================================

The one outcome that differs needs a request raised after ``ring_rst_n`` has
fallen but before the ring interface enters reset, while the clk domain leaves
its own reset. B can make that access and C does not. Both are within the
interface's rule that an access is made whole or not at all.

17.2 ID Register
----------------

``ID`` is laid out as below in every stepping and grade. The stepping field
was defined at C, so A, B and the 1 GHz grade read 0 in it, as they always
have, and software cannot tell them apart by ``ID``.

======= ============ ===============================================
Bits    Field        Value
======= ============ ===============================================
31-16   ``DEVICE``   0x4353
15-8    ``VERSION``  0x01
7-4     ``CLASSES``  8, classes per output
3-0     ``STEPPING`` 0 in A, B and the 1 GHz grade, 2 in C, 6 in the
                     grade's C stepping (Section 18.2), 3 in D
                     (Section 19.1), 0xB in E (Section 20.1)
======= ============ ===============================================

A, B and the grade therefore read 0x4353_0180, C reads 0x4353_0182, D
reads 0x4353_0183 and E reads 0x4353_018B.

17.3 Gates and Crossing
-----------------------

The first change takes both flops of one spare cluster for the synchronizer
and one spare NAND2 for the arming term. The cluster is the free one nearest
to ``armed`` whose first flop does not end a scan chain (``spare_073``, 13.9
um away). The first flop samples the port buffer's output, which also feeds
``u_reset_ring``, and the second takes the first one's inverted output, so its
own inverted output is the synchronized ``ring_rst_n``. The request input of
armed's next-state gate moves to the NAND2 (``spare_117``) of the request's
complement and that output. The second change ORs the address 0x00 decode,
while an access is made, into the next value of ``answer_data`` bit 1 through
one AO22 (``spare_076``), as B's flag does for bit 18. The changes count 3 and
1 gates of the 30 allowed.

The new crossing is ``ring_rst_n`` into clk. It is constrained like the port's
existing paths into the two reset synchronizers, with a maximum delay of one
clk period from the port and no hold check, and the configuration lists it as
a synchronizer with an estimate of its mean time between failures at 800 MHz.
The first flop must not end a scan chain, so the spare cluster is chosen with
that in mind.

17.4 Runs of C
--------------

C's sign-off bench is B's twelve runs. Every run that reads ``ID`` is made
again by the generator with the C switch, and the only difference from B's
vectors is the expected ``ID`` value. ``make bench-powerup`` runs C's RTL with
``rst_n`` released both before and after the ring interface's reset, with
ring_clk running and with it stopped until after ``rst_n`` rises, and passes
with no order rule. On C's final netlist, the same bench starts from the
failing power-up state, from random two-state values and from all unknowns.

18 1 GHz Grade C Stepping
=========================

The grade's C stepping (``almach_csw_1g_c``) makes C's two changes again on
the grade's released routed database, so that a chip that takes the grade
gets the power-up fix of Section 17.1 without the order rule. The grade's
base layers stay those of its release, and A, B, C and the grade ship
unchanged. B's rules hold: spare clusters alone, at most 30 gates for each
change, nothing below M1 changed, each change a script on the routed database
that is proved equivalent to the patched RTL and signed off again, here with
the grade's limits. Setup, hold, power and static drop must be the grade's
or better (+75.8 ps of setup in func at SS, +15.9 and +5.4 ps of hold at SS
and FF, 74.85 mW, 1.89% and 1.92% of drop on VDD and VSS).

The RTL is the grade's, which is B's, with C's two patches and a third that
sets the stepping field to 6. The ECO runs C's two scripts with the grade's
database, constraints and stepping bits as parameters. The arming script is
C's as it stands. The ID script places each ID term by the slack of the
answer bit's D pin, in series as in C where the pin has room for it and in
the D gate's hold factor where it has not (Section 18.2).

18.1 Ring Node Power-Up at 1.0 ns
---------------------------------

The arming rule and the reset rule are C's (Section 17.1). The clk side
samples the ``ring_rst_n`` port through two clk flops and arms only when the
second flop is high and the request is low. The figures that follow from the
clock are given below at the grade's 1.0 ns.

=================================================== ============== ==============
Figure                                              C, 1.25 ns     Grade's C,
                                                                   1.0 ns
=================================================== ============== ==============
clk edges from the first one that samples the rise  3              3
of ``ring_rst_n`` to armed
Time from that rise to armed, at most, with the     5.0 ns         4.0 ns
port's delay at its bound of one clk period
Time that the ring interface stays in reset after   10 ns          10 ns
the rise, at least (two ring_clk edges)
Maximum delay from the port to the first flop       1.25 ns        1.0 ns
Setup slack of the first stage into the second, SS  1,082.2 ps     823.0 ps
(resolution time)
Estimated MTBF of the new synchronizer              about 1.5      about 25
                                                    million years  years
=================================================== ============== ==============

The ring interface leaves reset two ring_clk edges after ``ring_rst_n``
rises, so at least 10 ns after, and the clk side arms 4.0 ns after at most
(about 3.1 ns with the port's delay of the layout). A
request that the ring interface raised before its reset therefore stays
unseen at 1.0 ns as at 1.25 ns, with a larger margin. The chip rule is C's:
``ring_rst_n`` low from power-up for at least four ring_clk cycles with
ring_clk running, in either order of the two resets. The access time-out (63
ring_clk cycles) and every ring_clk figure are unchanged.

The MTBF is estimated as for C, as exp(t\ :sub:`r` / tau) / (T0 x f\
:sub:`clk` x f\ :sub:`data`), with tau 24 ps and T0 40 ps from the kit's SS
Liberty and ``ring_rst_n`` taken to change once every 40 ns (25 MHz of
edges), its minimum low time. No minimum high time is specified, so the rate
is an assumption, far above any real reset's but not a bound, and the figure
is an estimate and not a measurement. The grade's other synchronizers are
estimated in the same way in Section 18.3.

18.2 ID Register
----------------

The grade's C reads 0x4353_0186. Bits 1-0 of ``STEPPING`` give the stepping
(2 for C, in both grades) and bit 2 is set in the 1 GHz grade's C, so
``ID`` bit 2 tells the grade's C from C. The grade's first release reads 0 in
the field, as A and B do, because the field was defined after it, so no field
tells that release from the 800 MHz steppings.

Bit 2 was chosen over bit 3 for the layout. At 1.0 ns the next value of
``answer_data`` bits 0 to 3 has 136 to 146 ps of setup slack against the
grade's worst 74.8 ps. A first trial put the ID term on bits 1 and 3 with an
AO22 in series at the D pin, as C does. The AO22 and its wires cost 62 and 71
ps, which left 74.2 and 71.4 ps and cut the grade's worst setup. The ID
script therefore allows 80 ps for the AO22 in series and takes the other way
where the D pin has less room. Bits 0 to 2 end in an OAI22 that selects the
read data or the held value by the made term, and the ID term can enter its
hold factor off the read data's path, where bit 3's AO32 offers no such
input.

18.3 Gates and Crossing
-----------------------

The first change takes both flops of the free spare cluster nearest to
``armed`` whose first flop does not end a scan chain (``spare_036``, 9.2 um
away; ``spare_063`` was passed over for that reason) and the NAND2 of the same
cluster for the arming term. The second change takes one AO22 for each ID
bit. In each, the AO22 replaces the hold factor of the bit's OAI22 by "made ?
address_n : hold", where address_n is the complement of the address 0x00
decode, so the bit reads 1 when address 0x00 is read and keeps its old value
otherwise (``spare_116`` for bit 1, ``spare_117`` for bit 2). The changes
count 3 and 2 gates of the 30 allowed.

=================== ==================== ======================== =======================
Change              Spare cells          Paths through new nets,  Worst setup and hold,
                                         setup SS / hold FF       before and after
=================== ==================== ======================== =======================
Arming              ``spare_036`` flops  820.0 / 21.8 ps          74.8 / 7.7 ps, both
                    and NAND2            (synchronizer), 762.8 /
                                         49.1 ps (arming term)
``ID`` bits 1 and 2 AO22 of              446.9 / 57.8 ps,         74.8 / 7.7 ps, both
                    ``spare_116`` and    436.7 / 65.5 ps
                    ``spare_117``
=================== ==================== ======================== =======================

The figures come from each change's own timing run on the routed database
(R-022), whose worst slacks differ from sign-off's by about 1 ps.

The new crossing is ``ring_rst_n`` into clk, constrained as in C with a
maximum delay of one clk period (1.0 ns) and no hold check, and the
configuration lists it ahead of the reset entry as a synchronizer with its
MTBF estimate.

Every synchronizer is estimated as the new one is, from the setup slack at SS
from its first stage to its second on the final netlist, with its extracted
parasitics and the func constraints, and tau and T0 as in Section 18.1. Both
reset ports are taken to change at 25 MHz. A ring node holds one packet at a
time and makes at most one access for each, which takes six ring_clk cycles
in and six out, and an access changes the request and the acknowledge twice,
so neither is taken to change more often than once in 60 ns (16.7 MHz).
``make mtbf`` computes the figures of every level, and the table below gives
those of the grade's C beside C's (R-022).

============================== ======== ========================= ===========================
Synchronizer                   Clock    Grade's C, 1.0 ns         C, 1.25 ns
============================== ======== ========================= ===========================
``u_reset_core``               clk      719.8 ps, 0.34 years      973.9 ps, 17,000 years
``u_reset_ring``               ring_clk 9,375.9 ps, over 1e150    9,341.6 ps, over 1e150
                                        years                     years
``u_ring.u_request_sync``      clk      812.9 ps, 24 years        1,063.4 ps, 1.0 million
                                                                  years
``u_ring.u_acknowledge_sync``  ring_clk 9,546.7 ps, over 1e150    9,542.4 ps, over 1e150
                                        years                     years
``ring_rst_n`` (spare flops)   clk      823.0 ps, 25 years        1,082.2 ps, 1.5 million
                                                                  years
============================== ======== ========================= ===========================

The grade's own figures are those of its C but for the new synchronizer,
which it lacks. At 1.0 ns the clk domain's reset synchronizer comes to about
four months at the assumed rate. Its first stage is clocked 68 ps after its
second and drives it through an inverter, so it has 93 ps less than the
request synchronizer. Each figure grows in inverse proportion to the rate,
which is far above any real reset's, so an ``rst_n`` that changes once a
second gives about 8 million years. The figures are estimates and not
measurements. The resolution time of the new synchronizer is its slack to the
second stage. The 820.0 ps of the change's own run (table above) is the path
from the same first stage to the scan input of the next flop on its chain,
which the scan enable holds off in mode func, and C's 1,079 ps was taken the
same way.

18.4 Runs of the Grade's C
--------------------------

The sign-off bench is the grade's twelve runs. The two that read ``ID``
(``g1c_ring`` and ``g1c_ring_reset``, in the places of ``g1_ring`` and
``g1_ring_reset``) are made by the generator with the grade's C switch at 1.0
ns, and differ from the grade's only in the expected ``ID`` value. ``make
bench-powerup`` runs the grade's C RTL at 1.0 ns in C's cases, and on the
grade's C final netlist the same bench starts from the failing power-up state,
from random two-state values and from all unknowns.

19 D Stepping
=============

The D stepping (``almach_csw_d``) is a new layout of C's function in an
outline 20% smaller than A's. Every slice so far sits in A's outline of
42,736.5 um2, sized at 46% starting utilization for a wire-bound block, and
A's routed layout leaves wide areas with little logic east of column 1 and in
the south-west. A chip that stacks four slices pays for that area four times.
D is laid out again by the flow at 800 MHz and meets every target of the
specification except the starting utilization, which its outline replaces.
The sign-off limits are A's with the die area held to 34,189 um2. A, B, C,
the 1 GHz grade and the grade's C ship unchanged.

19.1 Function, ID and Bench
---------------------------

D's RTL is A's with B's and C's patches applied to a copy, as for C, and a
third patch that sets ``STEPPING`` to 3. B's two changes and C's two are then
made by synthesis, not by spare cells, and no other logic changes, so the
cell count stays A's within the flow's own variation. The function, the
power-up arming of Section 17.1 and the reset rule are C's, so D needs no
order between the two resets.

``ID`` reads 0x4353_0183 in the layout of Section 17.2. Bits 1-0 of
``STEPPING`` read 3 in D and 0 or 2 in every level released before it, so
they tell D from all of them. E, built from D, reads 3 there as well and is
told from D by bit 3 (Section 20.1). Bit 2 is 0, as in every 800 MHz
stepping.

D's sign-off bench is C's twelve runs at 1.25 ns. The two runs that read
``ID`` are made again by the generator for D (``d_ring`` and
``d_ring_reset``, in the places of ``c_ring`` and ``c_ring_reset``) and
differ from C's only in the expected ``ID``. Every other vector file is C's,
byte for byte. ``make d-bench-powerup`` runs C's power-up cases on D's RTL
and ``make d-powerup-gates`` on D's final netlist.

The clk side's ``ring_rst_n`` synchronizer is a ``csw_sync`` in the RTL
(``u_ring.u_ring_reset_sync``), where C has a spare pair. On D's final
netlist its first stage has 1,071.5 ps at SS to the second, which gives an
MTBF estimate of about 970,000 years at the assumed 25 MHz of edges, by the
method of Section 18.3 (``make mtbf``). The clk reset synchronizer has
1,012.7 ps and about 84,000 years, and the request synchronizer 1,067.0 ps
and about 1.2 million years. These are estimates, not measurements.

19.2 Outline
------------

The outline keeps A's 1.2:1 shape and A's margins of 24 sites (1.296 um) and
4 rows (1.08 um) on each side, so the core origin stays on the site and row
grids. Its y is not on an M4 track. The tracks lie at 0.012 um plus
multiples of 0.048 um, and 1.08 um falls between those at 1.068 and
1.116 um. The core height is set first in whole rows and the width follows
from it in whole sites. With 741 rows (200.07 um) the die comes to
34,246 um2, over the goal, so 740 rows is the most that fits.

=============================== ==============================================
Quantity                        Value
=============================== ==============================================
Die area goal                   0.8 x 42,736.5 = 34,189 um2
Core height                     740 rows = 199.8 um
Core width                      199.8 / 1.2 = 166.5 um, rounded up to whole
                                sites, 3,084 sites = 166.536 um
Aspect ratio                    199.8 / 166.536 = 1.1997
Die                             169.128 x 201.96 um = 34,157.1 um2
Reduction against A             20.07%
=============================== ==============================================

The four cell SRAMs of a column are 4 x 46.8 = 187.2 um tall, which leaves
12.6 um of the core height for three gaps, against 34.56 um in A. A places
the rows on a 2.16 um grid that is common to rows and M4 tracks. In D's core
that grid gives gaps of 5.04, 5.04 and 0.72 um, and 0.72 um cannot hold the
1 um halos of two SRAMs (*ALMACH-CSW Design Review*, Section 10, finding
CD1). D therefore places the rows on the M4 pitch alone, at multiples of
0.048 um from the die origin, with rows 0 and 3 at the core edges and the
height split evenly. Row 3 thus sits at 1.104 um, 0.024 um above the core
edge, and the pointer SRAM at 86.976 um, off the 0.27 um row grid. The rows
below the columns are cut, so the row grid does not bind the SRAMs there.

The SRAM rows of D are listed below, north to south.

======= =============== ===================================
Row     Origin y (um)   Gap to the row below (um)
======= =============== ===================================
0       154.080         4.176
1       103.104         4.176
2       52.128          4.224
3       1.104           --
======= =============== ===================================

Each gap holds the two 1 um halos and about 2.2 um between them. The widest
gap lies between rows 2 and 3, where column 0's pin edge was tightest in A
(R-004).

19.3 Columns, Channel and Crossings
-----------------------------------

The macros are A's. A cell SRAM (``fakeram7_64x256``) is 33.25 x 46.8 um with
its pins on M4 along one long edge and obstructs M1 to M4. The pointer SRAM
(``fakeregfile_64x64``) is 8.36 x 28.0 um and stays at mid-height in the
middle of the channel. Column 0 is mirrored (MY) with its pins facing east
and column 1 is placed R0 with its pins facing west, so both face the
channel. Two columns take 66.5 um of the core width and leave 100.036 um to
the west strip, the channel and the east strip.

The free width is shared by the cell area of each region in A's final
layout, measured with ``make region-area`` (cells by their centre, without
fill, decap and tap cells). The channel holds the queue manager, the
arbiters and the column read muxes, where the head selection drives the
addresses of four SRAMs a column away, so it keeps A's density. The two
strips share the rest in the ratio of their cell areas, so both come to
about 28% density, well below the channel's.

The regions of A and of D are listed below.

============ ========= ============ ======== ========= =========================
Region       A width   A cell area  A        D width   D basis
             (um)      (um2)        density  (um)
============ ========= ============ ======== ========= =========================
West strip   41.742    1,817.6      19.5%    31.968    53.0 x 1,817.6 / 3,005.4
Channel      41.702    4,248.7      45.5%    46.994    4,248.7 / 0.455 / 199.8
                                                       = 46.7
East strip   36.572    1,187.8      14.5%    21.074    53.0 x 1,187.8 / 3,005.4
============ ========= ============ ======== ========= =========================

The shares are set as 32 : 47 : 21 of the free width (``CSW_STRIP_SHARES``)
and each column origin is snapped to a site.

Every cell word crosses column 0 to reach both columns' pins in the channel.
The four row write buses carry 1,024 data wires with their addresses and
enables, about 1,200 wires in all and at most 1,500 with the ingress
headers. The two column read words (512 wires) cross column 1 to the east
strip. In A's final layout 834 nets have pins on both sides of column 0 and
516 on both sides of column 1 (``make region-area``). Over an SRAM only M6
runs east to west, and in the gaps M2 and M4 run too. M1 is left to pin
access in the cells and is not counted. The horizontal tracks across one
column, less the M6 power straps (about 12 tracks per strap pair at 5.4 um
pitch), are listed below, with the router's reserve (M2 30%, M4 20%, M6
10%) taken off in the last column.

========= ============= ================== ================== ====================
Layer     Pitch (um)    A tracks           D tracks           D after reserve
========= ============= ================== ================== ====================
M6        0.064         3,005 of 3,497     2,677 of 3,121     2,409
M4 gaps   0.048         720                262                210
M2 gaps   6 per row     768                279                195
Total                   4,493              3,218              2,814
========= ============= ================== ================== ====================

M6 alone carries 1.6 times the largest write crossing over column 0 and 4.7
times the read crossing over column 1. The gaps lose two thirds of their
tracks, so the crossings move to M6 over the macros.

The hazard is local. In A the global route overflowed on M6 beside the pin
edges, tightest at column 0's pin edge at the row 2/3 gap, where the read
outputs enter the column read muxes and the mux outputs turn east (R-004).
The pin edge and the pins per um of it are unchanged in D, but the gap that
lets those wires leave on M4 is 4.2 um instead of 11.5 um. D's rows give
that gap the widest of the three, the channel is 5.3 um wider than A's, and
the pins of the SRAM rows are A's. D's first global-route trials must show
the congestion at each column's pin edge. If the overflow there is more than
isolated single-track edges with free neighbours, another macro arrangement
is studied (Section 19.6).

Across the strips and the channel the wires run north to south on M3, M5 and
M7. The narrowest region is the east strip, where each column's read word
fans out to the egress lanes of its four outputs, which sit beside the SRAM
rows of their lanes over the full height. A horizontal cut through the strip
meets at most the 512 read wires. The vertical tracks of each region, less
the M5 and M7 straps and with the router's reserve (M3 20%, M5 and M7 10%),
are listed below.

============ ========= ========= ========= ========= ============== ==========
Region       Width     M3        M5        M7        D after        A after
             (um)      (0.036)   (0.048)   (0.064)   reserve        reserve
============ ========= ========= ========= ========= ============== ==========
West strip   31.968    888       618       442       1,664          2,170
Channel      46.994    1,305     907       658       2,452          2,168
East strip   21.074    585       407       291       1,096          1,909
============ ========= ========= ========= ========= ============== ==========

The east strip keeps 2.1 times the read words' 512 tracks.

19.4 Pins, Spares and Power Grid
--------------------------------

The pins are placed as in A (Section 11, ``flow/pins.tcl``). The 36 west pins
and 35 east pins of lane 2r+h lie in half h of SRAM row r, so each half-row
of 23.4 um holds one lane at 0.65 um pitch, as in A. The lanes cover 187.2 um
of the 199.8 um edge (94%, against 84% in A) and take 288 of the 4,162 M4
tracks of the west edge. The control pins stay in the middle of the channel
at 0.384 um pitch on M5 north and south, and the scan pins spread over the
core width at 15.1 um pitch (16.96 um in A). The ports are 619, as in A.

Spare clusters keep A's rule of one within 20 um of every core point, with 1
um in hand, and about 2% of the cell area. The spare script places them in
three passes. A 26 um grid gives 6 x 8 = 48 clusters in D's core. Points over
the columns need more, because a point over the middle of a column is 17.6 um
from the nearest legal site (half the SRAM's 33.25 um width and its 1 um
halo). The script then adds a cluster at the farthest point of its 2 um
sample lattice until every sample lies within 19 um, which takes 32 clusters
in D. Last, it fills up to round(0.02 x 6,529.9 / 1.443) = 90 clusters of
1.443 um2, with at least ten near the control units, and the first two passes
leave exactly ten. D therefore has 90 clusters of 129.9 um2.

The script takes the share of the cell area when the spares are placed,
before global placement (6,529.9 um2), where the clusters make 1.99%. Repair
and the clock tree then add cells, and of D's final cell area of 7,254 um2
the clusters make 1.79%. That is below A's 2.35% but within the target
check's band of 1.5% to 3%.

The power grid is A's (``flow/pdn.tcl``) with the pointer SRAM's own M5
straps at 1.08 um pitch (``CSW_POINTER_STRAP_PITCH``, Section 15.5). The
SRAMs draw the stated 3 mW each and 1 mW for the pointer SRAM, as in A, in a
die 0.8 times A's. The block's supply pins are the chip's M9 straps at 21.6
um, of which 8 cross D against 9 over A. D carries A's 95.5 mA in 80% of
the area, so the chip grid above a slice of D carries 1.25 times A's current
density.

A leaves the chip grid 0.92% of the 3% limit on VDD and 1.02% on VSS
(*ALMACH-CSW Cell Switch Slice Integration Notes*, Section 6). A chip grid sized to that share at A's current density
drops 1.25 times as much under D. The block share that keeps the rail under
3% is derived below, in percent of the supply.

============================= =============== ===============
Figure                        VDD             VSS
============================= =============== ===============
A's block drop (R-013)        2.08            1.98
Chip grid share left by A     0.92            1.02
Chip grid under D, x 1.25     1.15            1.275
D's block share               1.85            1.725
============================= =============== ===============

D's configuration holds the drop of the worse rail to 1.72% by a goal, which
holds both rails within their shares. Without the pointer straps D would drop
about A's 2.08% at the pointer SRAM, and the rail would reach 3.2%. With them
the grade dropped 1.89% and 1.92% at 1.25 mW in the pointer SRAM (R-017),
which scales to about 1.51% and 1.54% at D's 1.0 mW. The strips are 1.5 and
2 times as dense as A's and the channel is as dense, and in the grade the
worst standard cell saw only 1.31% (R-015), so the cells are not expected to
set the worst node. These figures rest on the SRAMs' stated
power and are estimates until D's sign-off drop run.

19.5 Shape and Floorplan Check
------------------------------

The die area limit alone does not hold the shape, so D's floorplan check
holds D's placed design and settings to its own outline. Four slices still
stack north to south, with the plan's pin sides (Section 11). The figures
that the check holds are listed below.

============================ =================================================
Figure                       Held to
============================ =================================================
Die                          169.128 x 201.96 um, core 166.536 x 199.8 um at
                             (1.296, 1.08)
Aspect ratio                 1.2 within the check's tolerance (1.1997)
Utilization                  D's own, cells and macros over the core, from
                             D's synthesized netlist
SRAM rows                    origins of Section 19.2 on the 0.048 um grid,
                             1 um halos kept free of cells
Columns                      column 0 MY, column 1 R0, pointer SRAM R0
Pin sides                    west ingress, grants and memory-full, east
                             egress and stop, north clocks, resets, ring and
                             scan in, south ring and scan out
Routing layers               signals on M1 to M7
============================ =================================================

The placement checks that CI runs after global placement hold every macro
to sites in x and, with the even row gaps, to the 0.048 um grid from the die
origin in y, where A's macros sit on the rows.

19.6 Other Arrangements
-----------------------

The data flow permits other floorplans. Each was weighed against A's two
columns as follows.

SRAM rows turned. With the SRAMs turned by 90 degrees a column is 46.8 um
wide and four rows take 133 um of the height, which leaves wide gaps. The
two columns then take 93.6 um of the width and leave only 72.9 um for 7,254
um2 of cells. The pins on M4, a horizontal layer, would also run north to
south. Not taken.

Four columns of two. Four columns take 133 um of the 166.5 um width and
leave 33.5 um, while 7,254 um2 of cells need 36.3 um of width at full
density. Not taken.

Both columns side by side with one channel to the east. Column 0's pins then
face west, so every cell word must cross both columns (66.5 um of M6 only)
to reach column 1, and column 0's read word must cross both on its way east.
The head selection in the channel then drives column 0's addresses across
two columns in one cycle. Not taken.

Pins spread over more of the edge. The lanes already cover 94% of each side
edge at A's 0.65 um pitch per lane, so there is little to gain, and every
lane's pins stay beside the SRAM row of its inputs. Not taken.

A's strip shares. A's 40 : 40 : 35 of D's free width gives a channel of 34.8
um at 61% density, with the queue manager and the arbiters in it. Not taken.

A's two columns with even row gaps and the 32 : 47 : 21 shares were taken.
They keep A's pin order, column orientations and stack order, and the only
new risk is the gap at column 0's pin edge, which the global-route trials
judge first (Section 19.3).

19.7 Targets
------------

D's targets are listed below against A's results and D's own, which come
from D's whole sign-off run (R-024) and the project's checks of that build.

============================== ====================== ====================== ======================
Target                         D limit                A (R-022)              D (R-024)
============================== ====================== ====================== ======================
Die area                       at most 34,189 um2     42,736.5 um2           34,157.1 um2
Starting utilization           D's own outline        46.0%                  57.7%, 60.4% routed
Setup at SS, func and shift,   clean                  +142.3 ps, +914.1 ps   +149.3 ps, +982.9 ps
5% OCV
Hold at SS and FF, both modes  clean                  +25.6 ps, +7.1 ps      +24.1 ps, +6.8 ps
SLVT share                     at most 28%            0.3%                   0.2%
Static drop, worse rail        at most 1.72% (goal),  VDD 2.08%, VSS 1.98%   VDD 1.31%, VSS 1.08%
                               under 3% per rail
Power at SS, same workload     at most 60.19 mW       60.19 mW               60.10 mW
                               (goal)
Spare clusters                 about 2%, 20 um reach, 118 clusters, 2.35%,   90 clusters, 1.79%,
                               clocked and chained    18.9 um                18.9 um
Scan chains                    12                     12                     12
Routing layers, signals        M1 to M7               M1 to M7               M1 to M7
Router violations, DRC         0, 0                   0, 0                   0, 0
LVS, antennas                  clean                  clean                  clean
Latency, first beat            21 cycles              21 cycles              21 cycles
Throughput per output          100.0 Mcells/s         100.0 Mcells/s         100.0 Mcells/s
============================== ====================== ====================== ======================

The reach figures are those of the target check as it samples now, with the
column centrelines and core edges included (design review, CD5). The kit
has no antenna rules, so the sign-off command does not judge antennas, and
the router's own antenna check found none on D's global routes. Power,
drop and the paths through the SRAMs rest on the SRAMs' stated power and
typical-only views, and are estimates.

20 E Stepping
=============

The E stepping (``almach_csw_e``) is D's function in D's outline with the
power of the macro clocks recovered. D draws 60.10 mW at SS in the workload
window (R-025), and 47.99 mW of it is in the macros. Each macro view charges
its clock pins on each edge, whether or not the macro is enabled, while a
cell SRAM is accessed in only a quarter of the cycles. In E each cell SRAM is
clocked through a clock gate of its own in its wrapper, enabled by a flop
that is loaded a cycle ahead with the SRAM's access. E is laid out again by
the flow at 800 MHz with D's floorplan, pins, pin places, supply straps and
stacking pitch, so that it can take D's place on a chip built for D. The
sign-off limits are D's with the power held to 50.0 mW and the die area to
D's 34,158 um2. A, B, C, the 1 GHz grade, the grade's C and D ship unchanged.

20.1 Function, ID and Bench
---------------------------

E's RTL is D's, made from A's sources with B's, C's and D's patches, with E's
patches applied to the same copy. They add the clock gates and their enables
(Sections 20.3 and 20.4) and set ``STEPPING`` to 0xB, and no other logic
changes. The function, the power-up arming of Section
17.1 and the reset rule are C's, and E's ports behave as D's in every cycle
apart from ``ID``.

``ID`` reads 0x4353_018B in the layout of Section 17.2. Bits 1-0 of
``STEPPING`` read 3, as in D, because E is built from D. Bit 3 is set in E
alone and tells it from D. Bit 2 is 0, as in the other 800 MHz steppings.

E's sign-off bench is D's twelve runs at 1.25 ns. The two runs that read
``ID`` are made again by the generator for E (``e_ring`` and
``e_ring_reset``, in the places of ``d_ring`` and ``d_ring_reset``) and
differ from D's only in the expected ``ID``. Every other vector file is D's,
byte for byte. Two sets of assertions hold the gated clocks. In
``csw_sram_cell``, ``access_is_ce`` holds the enable flop ``access`` equal to
the macro's ``ce_in`` in every cycle out of reset. The bench's gate-clock
assertions do not look at ``access``. They hold each macro's clock to rise in
mode func in exactly the cycles in which its ``ce_in`` is high, and in every
cycle while ``scan_en`` is high. Both are checked over the twelve runs on
E's RTL and in a scan bench that raises ``scan_en`` in traffic (``make
e-gate-checks``).

E's RTL is also checked against D's at the ports by the equivalence checker,
from reset with ``scan_en`` low, on a copy that reads D's ``ID``. Any point
that the checker cannot decide is listed as undecided. The macros are
compared at their pins, where a gated clock never equals ``clk``, so the copy
takes each gate as a wire. ``access`` then drives nothing in the proof, and a
fault in the enable passes it (for example ``access`` loaded with ``ce``, a
cycle late, in ``tests/cases/e_gate/access_late.sed``). The enables are
therefore covered by the bench's assertions alone, and the self-test of
``make e-gate-checks`` refuses that late copy. ``make e-bench-powerup``
runs C's power-up cases on E's RTL and ``make e-powerup-gates`` on E's final
netlist.

20.2 Power Budget
-----------------

The budget is derived from D's sign-off power run (R-025) before any run of
E. That run takes the activity of a gate-level simulation of D's final
netlist over the workload window (600 to 3,800 ns, with a cell sent on each
output in each frame) and adds the stated macro power of the limits, 3.0 mW
for each cell SRAM and 1.0 mW for the pointer SRAM. Each figure that rests
on the macros' views or on the stated power is an estimate. The simulation
has no cell delays, so glitches are counted neither in D's figure nor in
E's.

D's 60.10 mW splits into 25.00 mW of stated macro power, 22.99 mW from the
nine macros' views and 12.11 mW in the standard cells. Each view charges
1.345 pJ on each rising and falling edge of a clock pin, which is
2.152 mW a pin at 800 MHz. The ten clock pins therefore draw 21.52 mW, nearly
all of the views' power. The views' leakage is 1.16 mW (0.129 mW a macro) of
the block's 1.27 mW. The standard cells draw 2.28 mW in the clock network,
5.97 mW in the 11,586 flops and 3.86 mW in the logic, and leak only 0.115 mW.

Each cell SRAM's ``ce_in`` is high in 24.9% to 25.2% of the cycles of the
window, one write and one read a frame as the schedule gives. Through its
gate the macro's clock pin sees two edges in each cycle of an access and none
in the others, so it draws 0.25 x 2.152 = 0.54 mW. The eight pins then draw
4.30 mW instead of 17.22 mW, and the gating saves 12.92 mW. The gates, the
enable flops and their logic cost about as much standard-cell power as D's
eight pin buffers, which they replace, and the net change is about
-0.02 mW.

The budget is listed below, in mW.

============================== ======== ===================================== ========
Part                           D        Measure in E                          E,
                               (R-025)                                        estimate
============================== ======== ===================================== ========
Stated macro power             25.00    none, set by the limits               25.00
Cell SRAM clock pins, views    17.22    gated by the access, 25.0% of cycles  4.30
Cell SRAMs, rest of the views  1.33     none                                  1.33
Pointer SRAM, views            4.44     none (Section 20.6)                   4.44
Standard cells                 12.11    gates, enable flops and logic in the  12.09
                                        place of the pin buffers
Total                          60.10                                          47.16
============================== ======== ===================================== ========

E's estimate is 47.2 mW, 2.8 mW under the 50.0 mW goal. The largest
uncertainty is the new layout and not the gates, because the standard cells
move with the clock tree and with setup and hold repair. Taken as 3% of their
power, that spread is 0.4 mW, so E is expected at 47 to 48 mW. No
standard-cell measure is needed to reach the goal (Section 20.7). On silicon
a macro's clock pin may draw far less with ``ce_in`` low than its view states,
and the gating would then save less there than in sign-off.

20.3 Access Schedule and Enables
--------------------------------

A cell SRAM can be accessed in at most six cycles of a frame. It is written
in phase 0 by the even lane of its row and in phase 2 by the odd lane, when
that lane's cell goes to its column, and it is read in an odd phase when the
head taken for one of its column's outputs lies in its row. Phases 4 and 6
have no access. In the workload each SRAM makes one write and one read a
frame on average.

Each access is known at least a cycle ahead from the frame schedule
(Section 4.4). The access in each phase is listed below for the SRAM of
column c and row r, with the registers that the enable is formed from in the
cycle before and the cycle from which they hold the access.

===== ======================== ==================================== ========================
Phase Access                   Enable formed in the cycle before    Known from
                               from
===== ======================== ==================================== ========================
0     write by lane 2r         lane 2r's write flag and destination allocation, phase 1 of
                               column in the row writer             the previous frame
1     read for output 3 or 7   ``take`` of the column's outputs and decision, phase 0
                               bits 7-6 of ``take_loc``
2     write by lane 2r+1       lane 2r+1's write flag and           allocation, phase 3 of
                               destination column                   the previous frame
3     read for output 0 or 4   as in phase 1                        decision, phase 2
4     none                     --                                   --
5     read for output 1 or 5   as in phase 1                        decision, phase 4
6     none                     --                                   --
7     read for output 2 or 6   as in phase 1                        decision, phase 6
===== ======================== ==================================== ========================

The writes are known long before they are made. A lane's slot, write flag
and destination column are registered at its header and allocation and hold
until after its turn at the row write port. The row writer forms the column
enables of the next cycle from the same registers as those of the current
cycle, with the phase one ahead.

The reads are known only in the decision cycle. The arbiters register their
``take`` a cycle ahead, and the queue selects the taken list's head
(``take_loc``) in the decision cycle. D registers the same two values into
``take_late`` and ``read_loc`` at the end of that cycle to make the read. E
forms the next cycle's enable from ``take`` of the column's four outputs and
from bits 7-6 of ``take_loc``, which give the row.

Each wrapper's flop ``access`` (reset to 0) is loaded at each clock edge with
``access_next``. In a cycle whose next phase is even, that is the row
writer's column enable for the next phase. In a cycle whose next phase is
odd, it is the column's take with the head's row equal to the SRAM's. The
next phase is 1 in a cycle with ``frame_sync`` high and phase + 1 otherwise,
as the frame timer loads it. ``access`` therefore equals ``ce_in`` in every
cycle out of reset, which the assertion ``access_is_ce`` checks.

The reset clears ``access`` together with the allocation flags and
``take_late`` from which ``ce_in`` is made, so both are 0 in the first cycle
out of reset. The first access after a reset is a write in phase 0 or 2 of
the frame after the first allocation, and its enable comes from registers
that have held since that allocation.

An SRAM accessed in two consecutive cycles keeps its enable high across both
edges, and the gate passes both. This happens with a read in phase 1 and the
odd lane's write in phase 2, or a read in phase 7 and the even lane's write
in phase 0. Where the enable is low the macro gets no edge and holds
``rd_out``, as it does in D with ``ce_in`` low, so the column read register
takes the same word as in D.

``scan_en`` drives each gate's test enable, so the gates pass every edge in
mode shift and the macros are clocked as in D. In the layout ``access`` is a
scan flop on a chain like the other flops, and after a shift it holds the
pattern's value. In a capture cycle a macro is therefore clocked only where
the pattern leaves ``access`` at 1. Before mode func is used after a shift,
both resets are applied as at power-up (interface, Section 6), which clears
it.

20.4 Clock Gate and Drive
-------------------------

Each gate drives its macro's clock pin (25 fF) itself, and D's pin buffer
(``BUFx12f`` or ``BUFx16f``) is removed. The delay and slew of the kit's RVT
gates into 30 fF, the pin and about 5 fF of wire, are listed below at 25 ps
of input slew, for a rising clock. They come from a timing run of each gate
alone on the kit's Liberty. The kit's slew limit is 320 ps.

============== ========== ========== ========== ==========
Gate           Delay, SS  Slew, SS   Delay, FF  Slew, FF
               (ps)       (ps)       (ps)       (ps)
============== ========== ========== ========== ==========
``ICGx1``      212.3      427.0      90.1       178.7
``ICGx2``      120.2      216.6      53.6       91.6
``ICGx4``      79.3       112.6      38.5       48.3
``ICGx5p33DC`` 58.6       84.2       27.8       35.8
``ICGx6p67DC`` 52.2       68.5       25.5       29.4
``ICGx8DC``    48.2       58.1       24.0       25.2
============== ========== ========== ========== ==========

``ICGx1`` misses the slew limit at SS. ``ICGx2`` and ``ICGx4`` meet it, but
their delay must be found again as an earlier tap (Section 20.5), and it
differs by 67 and 41 ps between SS and FF, which would move the macro's
advance at FF by as much. E takes ``ICGx8DC_ASAP7_75t_R`` (``u_gate.u_icg``)
with 48.2 ps of delay and 58.1 ps of slew at SS, and 24.0 and 25.2 ps at FF.
Its delay differs by 24 ps between the corners. The cell is 0.70 um2 and
loads its tap with 5.6 fF. Its own power is a few uW (estimate), less than
the 12 to 13 uW of a pin buffer in D (R-025).

Each gate is fixed before global placement on the free site nearest to a
point 1 um off its macro's clock pin, in the channel where D places the pin
buffer. The enable flop ``access`` is placed by the placer like any other
flop and does not sit beside its gate. In E's final build (R-026, which the
release run of R-028 rebuilt byte for byte) the enable nets span 3 to 93
um, which the enable path's slack covers easily (Section 20.5).

In place, the gate and its wire to the pin take 67 to 89 ps at SS in the
final build, against 48.2 ps for the cell alone into 30 fF. The slew at
the gated pins is 39.4 to 41.3 ps at SS. The clock report of E's tree
(``make e-clock-report``) gives the delay and slew at each gated pin.

20.5 Clock Advance and Hold
---------------------------

The macro views ask for 50 ps of hold on each input at all corners. D meets
it without hold buffers by clocking each SRAM ahead of the registers that feed
it, from an early tap of the register tree (R-003). The paths into the SRAMs
pay the advance out of their setup slack, and the read paths gain it. The
clock figures of D's final database are listed below, in ps, with each pin's
lead over the mean register arrival (R-025).

========================================== ============== ==============
Figure                                     SS             FF
========================================== ============== ==============
Mean register arrival                      250.2          150.1
Cell SRAM clock pins ahead of the mean     61.4 to 72.5   32.9 to 42.5
Pointer SRAM ``rclk`` and ``wclk`` ahead   67.0, 67.6     40.1, 40.7
========================================== ============== ==============

E keeps the advance at the macro pin, where hold is checked. The gate's clock
pin must then lead the register mean by the advance plus the delay of the
gate and its wire to the pin. With D's window of 60 to 80 ps at SS and 48.2
ps through the gate, the gate's clock arrives 108 to 128 ps ahead of the mean
at SS. In place the gate and its wire take 67 to 89 ps (Section 20.4), and
the gate's clock then arrives up to about 170 ps ahead. At FF the gate takes
24.0 ps, half its SS delay, while the tree takes 0.60 of its SS arrival
(150.1 against 250.2 ps). A macro pin that leads by L at SS through the gate
therefore leads by about 0.6 x (L + 48.2) - 24.0 = 0.6 L + 4.9 ps at FF, a
few ps more than in D, and hold into the macros is no worse than D's
(estimate).

E's clock tree hooks take the gates' clock pins off the tree in the place of
the macro pins. After the tree they feed each gate from a tap through a small
buffer placed beside the tap, which keeps the gate's 5.6 fF off the tree.
Tap levels lie about 35 ps apart. Where one buffer and its wire cannot bridge
the step, a ``BUFx2`` is placed ahead of it at the tap. A tap is the output
of a tree buffer or, for a gate, also the input of a buffer of the next
level, on the net above it. That point arrives between the two levels, and
it serves where two levels lie further apart than a feed can bridge, as the
root and the first level did for column 0 row 0 once the mends of Section
14 had changed the tree (R-030). No buffer follows the
gate. Feeds are tried in the order of their predicted arrival, with a wire
delay per um for each buffer size fitted to measured tries, and each try is
timed at the macro pin through the gate. A feed is kept only where the macro
pin lands 60 to 80 ps ahead of the register mean at SS and 29 to 49 ps ahead
at FF. Each feed slows the trunk it hangs on, and together they move the
register mean by a few ps. The gates are therefore fed in up to three rounds,
each against the mean as it then is, and a gate that has left either window
is fed again. The pointer SRAM's two pins keep D's feed.

The FF window is checked on its own, because the rule above does not keep a
pin inside it over the whole SS window. Above about 73.5 ps at SS the lead at
FF exceeds 49 ps, and with the ratios of FF to SS lead measured on D's tree
(0.536 to 0.586) a pin 80 ps ahead at SS leads by 44.7 to 51.1 ps at FF. A
larger lead only helps hold into the macros, but a feed that leaves either
window is not kept.

The setup that each path around the gate pays is listed below. D's slacks
come from a timing run on D's released final database (R-025) at SS, with its
extracted parasitics and the func constraints.

====================== ======================= ====================== ===================== ==================
Path                   Launched by             Captured by            Setup paid            D's slack at SS
====================== ======================= ====================== ===================== ==================
Macro inputs           registers               macro clock pin, 60 to the advance, as in D  ``ce_in`` +272.6
(``ce_in``, ``we_in``,                         80 ps early                                  ps, ``we_in``
address, data)                                                                              +595.5 ps
Gate enable (``ENA``)  ``access``, placed by   gate clock pin, up to  advance, gate and its new
                       the placer              about 170 ps early     wire
``access_next``        ``take``, list heads,   ``access``             none                  ``read_loc`` row
                       row writer registers                                                 bits +336.2 ps
``frame_sync`` to      input port, 500 ps      ``access``             none                  new
``access_next``        after the edge
Macro outputs          macro clock pin         registers              none, gains the       as D
(``rd_out``)                                                          advance
====================== ======================= ====================== ===================== ==================

The macro inputs keep D's setup, because the macro pin keeps its arrival and
``ce_in``, ``we_in``, the addresses and the data are made by D's logic.

The gate's enable is the only new path that pays the advance, and the timer
checks it as a clock gating check on each gate. It is launched by ``access``
at the register arrival and must reach the gate before the gate's next clock
edge, which comes up to about 170 ps earlier at SS. With 35 ps of setup
uncertainty, up to about 90 ps from the scan flop's clock to its output and
about 115 ps of enable setup in the gate at SS, the path keeps about 1,250 -
35 - 170 - 90 - 115 = 840 ps for its wire, less the flop's clock arrival
above the mean. Its hold is met by the advance itself, because the enable
changes after the gate's clock edge by the advance, the gate's delay and the
flop's clock-to-output time. In the final build the enable has +719 to
+844 ps of setup at SS and at least +118 ps of hold at FF.

The enable flop's input is timed to the register clock and pays no advance,
but it is the longest new path. In D the head selection (``take_onehot`` and
the list heads to ``take_loc``) reaches the row bits of ``read_loc`` with
+336.2 ps at SS. In E it goes on through a compare of the two row bits, an
AND with the column's take and the select between the read and write terms,
to the flop. The macro's clock pin is at the top of its pin edge, so row 0's
gate lies about 123 um from the queue's head mux. With that whole distance
taken on this path, three cells take about 120 to 150 ps at SS and the wire
about 60 ps at 50 ps per 100 um, which leaves about 124 to 154 ps
(estimate).

``frame_sync`` also reaches the enable flops directly, through the next
phase's odd bit in each column and the turn decode in the row writers. After
its 500 ps of input delay it has about 690 ps for at most about 330 um and
four cells (estimate). Placement timing gives the real slacks. In the final
build the enable flops' inputs have +262 to +394 ps
of setup at SS.

20.6 Pointer SRAM
-----------------

The pointer SRAM's read and write clock pins (``rclk`` and ``wclk``, both on
``clk``) draw 2.152 mW each in the view (estimate), 4.30 of its 4.44 mW. They
are judged apart, from the activity of D's sign-off run (R-025), as listed
below.

====== ============ ================ =================================
Pin    Enable       Enabled cycles   Saving of a gate (estimate)
====== ============ ================ =================================
rclk   ``ren_in``   100%             none
wclk   ``wen_in``   58.4%            at most 0.416 x 2.152 = 0.89 mW
====== ============ ================ =================================

The read port serves one output a cycle, the two columns' outputs in turn
(Section 4.4), so its enable is high in every cycle of the window. A gate on
``rclk`` would never close. The write port writes a next pointer at each
link to a list that is not empty. Links come in 99.8% of the cycles of the
window, and in 41.4% of the cycles the link goes to an empty list and writes
no pointer.

Neither pin is gated. The write enable depends on the target list's length in
the link cycle, which the link and dequeue of the cycle before update. An
enable registered a cycle ahead would need that length through the take and
the length update on the queue's tightest paths, and an enable in the cycle
itself would lose the gate's delay and the advance from the link stage's
setup. The two pins also share D's feed, so that a read and a write of one
word at the same edge behave as the model states (Section 3.1). A gate on
one pin would part their edges by its delay, which neither the model nor the
views describe. The 0.89 mW is less than a third of the budget's margin. It
stays the first macro measure if E misses the goal by less than that
(*ALMACH-CSW Design Review*, Section 11, finding EP4).

20.7 Standard Cells
-------------------

The standard cells draw 12.11 mW in D. Their breakdown below comes from D's
instance power and activity (R-025). Group totals, load rates and leakage are
measured. The split of shared clock buffers and logic among register banks,
the flops' clock-pin energy (0.46 fJ an edge at SS, fitted over D's flops)
and all savings are estimates.

The large register banks that carry cell data already sit behind D's 82
clock gates (the ingress beats, the egress hold and serial words and the
column read word), and the port data registers toggle in half their bits in
each cycle. What remains is state that is clocked in each cycle but rarely
loads. Of the 5,115 flops without a clock gate, 4,211 load in fewer than 5%
of cycles, and their clock pins draw about 3.0 mW. The causes and what each
fix would save are listed below, in mW.

=================================== ======= =============================== =================
Cause                               Power   Fix and saving (estimate)       Decision
=================================== ======= =============================== =================
Clock network (339 leaf and 125     2.28    shrinks only with its sinks,    D's tree
upper buffers, 14 SRAM clock and            through the gates below
feed buffers, 82 ``ICGx1``)
Queue per-list state (``head``,     1.76 in a gate per list (277) saves 1.6 held, medium
``tail``, ``length``,               clock   to 2.2, a gate per output or    timing risk
``uncommitted``, ``free`` and six   pins    input (about 40) 1.3 to 1.7
smaller banks), 2,448 flops
Ring counters and configuration     0.96 in about 110 gates save 0.9 to 1.2 first in
registers, 1,334 flops              clock                                   reserve
                                    pins
Row write buses, 1,024 bits         0.70    holding them between writes     not taken
                                            saves at most 0.19 and costs
                                            1,024 flops, about 0 net
Column read mux                     0.41    none, ``rd_word`` is gated      --
D pins of gated ingress and egress  0.41    gating the data costs about     not taken
registers                                   4,000 gates, negative net
Leakage                             0.115   all to RVT saves at most 0.03   not taken
=================================== ======= =============================== =================

No standard-cell measure is in E's first layout. The cell SRAMs' gates alone
bring E to an estimated 47.2 mW, 2.8 mW under the goal, and each RTL change
must also be shown equal to D's at the ports and be covered by the bench and
the mutants. The ring's gates are the first standard-cell measure. They sit
on slow control paths, and part of their saving rests on the workload
writing no configuration in the window. They are tried if E's power after
the clock tree is above 48.5 mW. The queue's gates are tried only if E is
still above the goal, because their enables come from the link, dequeue and
fetch on the queue's decision paths, D's tightest, and a gate's clock
arrives earlier than its flops' by its subtree. Each measure is judged by its
own saving at placement or after the clock tree, with that stage's power
from the workload where the flow can give it, and is recorded in a run
record.

The standard cells leak only 0.115 mW, and the macros' views 1.16 mW of the
block's 1.27 mW. The threshold voltage mix is therefore left to timing
repair, as in D.

20.8 Layout and Targets
-----------------------

E's floorplan, outline, pins, pin places, supply grid and straps are D's,
made by D's scripts with D's settings (Sections 19.2 to 19.4). Only the gate
placement before global placement (Section 20.4) and the clock tree hooks
(Section 20.5) differ. Both are set by E's settings and leave the other
levels' layouts unchanged. E adds 16 cells and the enable logic to D's
netlist, so the spare script's rule gives about D's 90 clusters.

E's drop is expected near D's. The worst node lies at the pointer SRAM
(R-024), whose stated power and clocks are unchanged, while the rest of the
block draws about 13 mW less. The chip grid above a slice of E carries 0.79
of D's current and 0.98 of A's current density, so a chip grid sized to A's
share (0.92% on VDD, 1.02% on VSS) drops about 0.90% and 1.00% under E
(estimate). With the worse rail held to 1.72% as in D, each rail stays at
2.72% or less.

E's targets are listed below against D's results (R-024). E's figures,
with its power by part, are given by its run records.

============================== ============================ ======================
Target                         E limit                      D (R-024)
============================== ============================ ======================
Die area and outline           D's 169.128 x 201.96 um, at  34,157.1 um2
                               most 34,158 um2 (goal)
Pins, pin places, straps       D's                          --
Setup at SS, func and shift,   clean                        +149.3 ps, +982.9 ps
5% OCV
Hold at SS and FF, both modes  clean                        +24.1 ps, +6.8 ps
Gated macro pins ahead of the  60 to 80 ps at SS, 29 to 49  61.4 to 72.5 ps and
register mean                  ps at FF                     32.9 to 42.5 ps,
                                                            ungated (R-025)
Slew at the gated macro pins   at most 320 ps               --
at SS
Gate enables at SS             clean                        --
SLVT share                     at most 28%                  0.2%
Static drop, worse rail        at most 1.72% (goal), under  VDD 1.31%, VSS 1.08%
                               3% per rail
Power at SS, same workload     at most 50.0 mW (goal)       60.10 mW
Spare clusters                 about 2%, 20 um reach,       90 clusters, 1.79%,
                               clocked and chained          18.9 um
Scan chains                    12                           12
Routing layers, signals        M1 to M7                     M1 to M7
Router violations, DRC         0, 0                         0, 0
LVS, antennas                  clean                        clean
Latency, first beat            21 cycles                    21 cycles
Throughput per output          100.0 Mcells/s               100.0 Mcells/s
============================== ============================ ======================

Detailed routing starts when the global route shows no overflow, or only
isolated single-track edges with free neighbours, each listed as in R-023,
and with setup nearly met. The last violations are fixed by the scripted ECO
stage on the routed database. CI places E and runs its early sign-off, its
floorplan and target checks and its scan flush on the placed design, which
hold E to D's outline, pins and places (*ALMACH-CSW Design Review*, Section
11, finding EP3). Power, drop and the paths through the SRAMs rest on the
SRAMs' stated power and typical-only views, and are estimates.
