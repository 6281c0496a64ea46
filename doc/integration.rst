.. ============================================================================
.. integration.rst  --  ALMACH-CSW slice integration notes
.. ============================================================================

==============================================
ALMACH-CSW Cell Switch Slice Integration Notes
==============================================

1 Design
========

ALMACH-CSW is one slice of an 8-port shared-memory cell switch. A chip holds
four slices stacked north to south, and each slice switches one 32-bit lane of
every port's 128-byte cells. Every slice decides from the header copy in its
own lane and holds no slice-dependent state, so the four slices stay in
lockstep as long as they see the same clock edges, the same frame phase, the
same reset release and the same configuration. The function is given in
*ALMACH-CSW Cell Switch Slice Specification*, called the specification below,
and the ports and registers in *ALMACH-CSW Cell Switch Slice Interface*,
called the interface below.

The routed block is a hard macro of 189.108 x 225.990 um. Its signals use M1
to M7, and its supply pins are straps on M8 and M9, which belong to the chip
grid. The steppings A, B and C close timing at 800 MHz at the slow corner
(SS, 0.63 V, 100 C). B is a metal-only change of A and C a metal-only change
of B, so all three share A's cells, outline and pins. A 1 GHz grade with B's function is laid out in the same
outline and with the same pins, and its differences are given in Section 10.
The D stepping has C's function in an outline of its own, 169.128 x 201.96
um, with pins at its own places (Section 13). The E stepping has D's
function, outline, pins and straps, with the cell SRAMs' clocks gated by
their accesses, and takes D's place on a chip built for D (Section 14).

The figures of these notes that describe a layout, its sign-off or its
views come from the release run R-031, in which ``make signoff`` built every
level from a clean checkout and ``make handoff`` then built the views in the
same checkout. Figures that touch the SRAMs rest on their typical-only views
and are estimates.

2 Placement and Pins
====================

The four slices are placed unrotated, at the same x, one above the other.
Their west edges then face the ingress adapters and their east edges the
egress adapters. The pins of each edge are listed below, with widths, clocks
and budgets in the interface, Section 2. The exact pin shapes are in the
abstract (Section 9).

====== ===== ================================================================
Edge   Layer Ports
====== ===== ================================================================
West   M4    ``in_valid``, ``in_soc``, ``in_data``, ``grant``, ``mem_full``,
             by lane from north to south
East   M4    ``out_valid``, ``out_soc``, ``out_data``, ``stop``, by lane from
             north to south
North  M5    ``clk``, ``rst_n``, ``frame_sync``, ``cfg_apply``, ``scan_en``,
             ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_in_valid``,
             ``ring_in_sop``, ``scan_in``
South  M5    ``ring_out``, ``ring_out_valid``, ``ring_out_sop``, ``scan_out``
====== ===== ================================================================

Neighbouring slices are not abutted. The clock, reset and control inputs of
a slice stand on its north edge between x = 93.85 and 96.92 um, just below the
ring outputs of the slice above (x = 95.20 to 98.65 um), and the abstract
closes every layer over the die. The chip therefore leaves a horizontal
routing channel between slices, which carries these inputs in from the side
of the stack and also carries the ring and scan hops between slices. The
scan pins of chains 0 to 10 stand at the same x on the north and south edges,
so those hops are straight. Each ring output stands 1.344 um west of the
matching ring input.

3 Common Signals
================

3.1 Frame and configuration
---------------------------

``frame_sync`` and ``cfg_apply`` are each one chip net, driven from a register
on ``clk`` and taken to all four slices and to every adapter in the same
cycle. ``frame_sync`` is high in phase 0 of every frame (interface, Section
3.1). It fixes the phase that every slice and every adapter counts from, so a
slice that sees it a cycle late falls out of lockstep for good. At each slice
the net is timed against the input budget of the interface, Section 2.

A ``frame_sync`` off phase 0 while cells flow realigns the frame and sets
the ``SYNC`` bit of ``ERROR`` (interface, Section 3.1.1). Cells in flight are
lost or sent with other cells' beats, and a location can stay allocated
until ``rst_n``. In B, the 1 GHz grade and every later stepping the lists
stay whole, an adapter that keeps the rule of ``grant`` and ``mem_full`` has
no cell dropped, and every cell whose header is in frame N+1 of that section
or later is sent whole, so the slices can run on. The lost locations return only with ``rst_n``. A
does not keep its lists whole after a realignment at phase 2, and can drop
a cell of an adapter that keeps the rule after one at phase 3 to 6 (design
review, Section 13). A chip built with A therefore applies ``rst_n`` to all
four slices when ``SYNC`` is set in traffic, as Section 3.2 gives.

Thresholds and weights written over the ring reach the four slices at
different times and wait in shadow registers. They take effect together at
the end of a phase 0 cycle with ``cfg_apply`` high (interface, Section 5).
The ring master raises ``cfg_apply`` only after all four writes have come back
done, because a write still in flight at the apply may be copied at that apply
or the next one (interface, Section 8.2).

3.2 Resets and scan enable
--------------------------

``rst_n`` is driven from a chip register on ``clk`` and reaches all four
slices in the same cycle. Each slice synchronizes both of its edges, so it
must stay low until clk has run for at least four cycles (interface,
Section 6). Its release comes in phase 2 of a frame. Each
slice leaves reset at phase 4 or 5 and starts at the next ``frame_sync``, so a
spread of one cycle between the slices' synchronizers is absorbed (interface,
Section 6.1). The views carry a setup arc for ``rst_n`` and no hold arc.

Each slice judges a cell's start from the header copy in its own lane. A
header fault in one lane (interface, Section 3.3) can leave one slice with a
cell that the others linked, or the reverse, and the slices then send lanes of
different cells for good. Such a fault sets a ``HEADER`` bit of ``ERROR`` in
the slice that saw it. The chip's ring master must watch those bits in all
four slices and, on any, apply ``rst_n`` to all four, released in phase 2 as
above. Faults after a started header set only ``FRAMING`` and leave the slices
in step.

``ring_rst_n`` resets the ring interface alone and may be released at any
time, with no phase rule. It too must stay low for at least four ring_clk
cycles with ring_clk running. The rule at power-up depends on the stepping,
as listed below.

=================== ==========================================================
Stepping            Power-up rule
=================== ==========================================================
A, B, 1 GHz grade   ``ring_rst_n`` falls first, and ``rst_n`` stays low until
                    ``ring_rst_n`` has been low for four ring_clk cycles
                    (40 ns) with ring_clk running, and is then released in
                    phase 2 as above
C, grade's C        ``ring_rst_n`` is low from power-up for at least four
                    ring_clk cycles (40 ns) with ring_clk running. ``rst_n``
                    is released in phase 2 as above, before or after
                    ``ring_rst_n``, and ring_clk may be stopped while
                    ``rst_n`` is low and at any time before ``ring_rst_n``
                    rises
=================== ==========================================================

In A, B and the grade, an ``rst_n`` released earlier lets the clk domain start
while the ring interface still runs from its power-up state, and a packet that
it holds from power-up can then be written into a register of the slice. A
threshold or weight so written in one slice lets that slice decide apart from
the others (*ALMACH-CSW Design Review*, Section 7). C and the grade's C arm
their clk side only once ``ring_rst_n`` is high (interface, Section 6), so
the order is free, but a ``ring_rst_n`` held high at power-up still leaves
the ring interface's power-up state unguarded. After a scan shift both resets
are applied as at power-up, in every stepping, because the pattern leaves the
ring interface in any state. ``ID`` tells C (0x4353_0182) and the grade's C
(0x4353_0186) from the others (0x4353_0180), and A, B and the grade read
alike. After power-up either reset may be applied alone. ``scan_en`` is one chip net to all four slices. It
is held at 0 in mode func and at 1 in mode shift, and each slice buffers it
with its own tree.

4 Register Ring
===============

The ring is chained from the ring master into the ``ring_in`` of the
northernmost slice, from each slice's ``ring_out`` into the ``ring_in`` of the
slice below, and from the ``ring_out`` of the southernmost slice back to the
master. ``ring_in_valid``, ``ring_in_sop``, ``ring_out_valid`` and
``ring_out_sop`` follow the same path. A node passes on a packet whose hop
count is above 0 and decreases that count by 1 (interface, Section 4.2). A
packet sent with hop count k therefore accesses the k-th slice from the
master, the northernmost slice being slice 0.

The ring runs on ``ring_clk`` at 100 MHz, asynchronous to ``clk``. One chip
net feeds ``ring_clk`` to the four slices and the master, balanced as ``clk``
is in Section 5. Each hop between slices is a chip path from one slice's
``ring_out`` to the next slice's ``ring_in``, timed with the views against the
10 ns period. At the slow corner a hop takes 373.5 ps from the ``ring_clk``
pin to ``ring_out`` and needs 404.0 ps of setup at the next ``ring_in``, so
the wire between them has most of the period. Both are the worst of their port
group in A's views, for a 4 fF load and zero input slew. The views of B and C
give up to 0.6 ps more for the hop and 1.8 ps more for the setup.

5 Clocks
========

``clk`` reaches the four slices from one chip tree, balanced so that the
registers of every slice see the same mean clock arrival. The views give the
block's own insertion from its clock pins for a rising edge at zero input
slew, as listed below for A.

========= ================= ================= ===============
Corner    ``clk`` insertion ``ring_clk``      ``clk`` minimum
          early, late (ps)  insertion early,  period (ps)
                            late (ps)
========= ================= ================= ===============
slow      155.0, 260.8      105.7, 116.2      1,112.7
typical   116.0, 194.2      81.7, 89.5        767.5
fast      94.1, 158.3       67.9, 74.0        592.4
========= ================= ================= ===============

The early ``clk`` figure is set by the SRAM clock pins, which are fed 58 to
81 ps ahead of the registers at the slow corner, and the late one includes the
block's 5% derate. The minimum period is the clock period less the worst setup
slack between registers, with the 35 ps uncertainty and the derates included.
At every corner that path ends in an output arbiter and passes no SRAM, so the
minimum period does not rest on the SRAMs' typical-only views. At the slow
corner that path ends in ``u_arbiter_7`` with a slack of +137.3 ps in the
block's final report.

B and C have A's ``clk`` insertion, and their ``ring_clk`` insertion lies
within 0.4 ps of A's. Their minimum period is longer at the slow and typical
corners, because B's column change puts an AO22 on the paths into output 7's
rotation enable (Section 8), and equals A's at the fast corner. In an
OpenSTA query on B's and C's hand-off netlists and parasitics, the worst path
between registers ends in an output arbiter at every corner and passes no
SRAM.

======== ================== ================== ==================
Stepping Minimum period,    Minimum period,    Minimum period,
         slow (ps)          typical (ps)       fast (ps)
======== ================== ================== ==================
A        1,112.7            767.5              592.4
B        1,175.9            796.3              592.4
C        1,196.5            808.4              592.4
======== ================== ================== ==================

The port budgets of the interface count from the mean clock arrival at the
block's registers, not from the ``clk`` pin. In the block's final clock
report, with each clock pin driven by the ``BUFx4_ASAP7_75t_R`` of the block's
constraints, that mean lies 248.5 ps after the pin at the slow corner and
149.2 ps at the fast corner, with a register spread of 29.2 ps and 21.8 ps.
For ``ring_clk`` it lies 122.0 ps and 75.9 ps after the pin. B's and C's
final clock reports give the same to 0.1 ps, except C's ``ring_clk`` mean,
which lies 0.5 ps later at the slow corner and 0.3 ps later at the fast
corner. An adapter register is clocked at that mean
arrival and then has the port's budget for its clock-to-output and wire. The
views give the same timing against the pin, so a chip timed with the views and
propagated clocks needs no further port budget. Any skew that the chip tree
leaves between slices, or between a slice and its adapters, comes straight out
of these budgets. The clock figures of the 1 GHz grade are given in Section
10.2.

6 Supply
========

The chip grid's straps on M8 and M9 over the block are the block's supply
pins, listed below. Inside the block they are joined by vias to the M7, M6
and M5 straps and the M1 and M2 rails, and the SRAMs' M4 pins are joined from
M5.

===== ========== =========== =========== ==================== ====================
Layer Direction  Width (um)  Pitch (um)  VDD at (um)          VSS at (um)
===== ========== =========== =========== ==================== ====================
M9    vertical   1.6         21.6        x = 7.096 + 21.6 n,  x = 4.496 + 21.6 n,
                                         9 straps             9 straps
M8    horizontal 1.6         21.6        y = 6.880 + 21.6 n,  y = 4.280 + 21.6 n,
                                         11 straps            11 straps
===== ========== =========== =========== ==================== ====================

The M9 straps of the four slices line up, so the chip's M9 straps run
straight through the stack and over the channels. The block height is no
multiple of 21.6 um, so the M8 straps do not line up from slice to slice, and
the chip lays no M8 over a slice.

Static drop inside the block and in the chip grid add, so the chip grid gets
what the block leaves of the 3% limit per rail. The block's own drop from its
M9 pins to its cells is listed below, as the sign-off command gives it with
power at the slow corner over the full-load window of the workload test. B
and C give the same drop on both rails. The worst point of each rail is at
the pointer SRAM. The SRAMs'
power comes from their typical-only views, so these figures are estimates.

====== =================== =====================
Rail   Block drop          Left to the chip grid
====== =================== =====================
VDD    2.08% (13.1 mV)     0.92% (5.8 mV)
VSS    1.98% (12.5 mV)     1.02% (6.4 mV)
====== =================== =====================

The 1 GHz grade has the same supply pins and its own drop (Section 10.4).

7 Scan Chains
=============

The block has twelve scan chains, from ``scan_in[k]`` on the north edge to
``scan_out[k]`` on the south edge, listed below. Chains 0 to 10 hold the clk
flops, the spare flops included, and chain 11 the ring_clk flops, so no chain
crosses domains. The two reset synchronizers are on no chain. Mode shift runs
both clocks at 100 MHz, with the scan port budgets of the interface, Section
2.

======================= ============ ======
Chains                  Clock        Flops
======================= ============ ======
0, 2, 5, 8              ``clk``      1,052
1, 3, 4, 6, 7, 9, 10    ``clk``      1,051
11                      ``ring_clk`` 69
======================= ============ ======

The chains hold 11,634 flops in all. These are the lengths that the scan
stitching listed for A's database and that the hand-off traced on it, and
B's and C's final databases hold the same chains (Section 9).

The kit's scan flop has an inverting output only, so data inverts at every
flop and at every inverter on a chain. A chain's output is the inverse of its
input when its flops and inverters add up to an odd number. The scan flush
traces this for every chain from the final netlist. The list of chains, with
each chain's first and last flop, is delivered with the views. Chains of the
four slices can be joined through the channels, each ``scan_out[k]`` into the
``scan_in[k]`` of the slice below, as long as chain 11 is joined only to
ring_clk chains.

8 Spares and the Metal Steppings
================================

The block holds 118 spare clusters, each of a TIELOx1, INVx1, NAND2x1,
NOR2x1, AOI22x1, XOR2x1, AO22x1 and two SDFHx1, placed so that every core
point lies within 20 um of one (the farthest lies 18.9 um away by ``make
check-targets``). The spare flops are clocked by ``clk`` and are on the scan
chains. The spare map lists each cluster's outline and each cell with its
master and place.

The B stepping is a metal-only change of this block, and the C stepping a
metal-only change of B, both made from these spares (specification, Sections
14 and 17). Nothing below M1 changes, so B and C keep the outline, pins and
supply pins of A, and one chip floorplan and grid serve all three. The
netlist, parasitics, timing views and spare map of each stepping differ and
are delivered with it. The spares used by each change are listed below. Each
stepping's spare map marks every spare that it uses with the change and
function, and C's map holds B's uses as well as its own.

======== ============================ ================================================
Stepping Change                       Spares used
======== ============================ ================================================
B        Class 0 passes stop          8 tie cells: each arbiter's kept class 0 stop
                                      gate has its stop input moved to the nearest
                                      tie-low net
B        ``DEPTH`` flag               9 gates and 2 flops in 4 clusters beside the
                                      link stage's count mux and the ring node's
                                      access registers
B        Column 1 take spacing        7 AO22s, 3 NAND2s and 2 inverters, which gate
                                      the decision strobes of outputs 4 to 7 with
                                      the inverse of ``take_late``
B        Registration after a         the AO22 of ``spare_031`` as an AND, which adds
         realignment                  ``sync_error`` to the load enable of ``grant``
                                      and ``mem_full``
B        Ring answer across a clk     the AO22 of ``spare_029`` and the AOI22 of
         reset                        ``spare_073``, the D logic of the acknowledge
                                      and of the not-done flag without the reset
C        Arming waits for             both flops of ``spare_073`` as the two-flop
         ``ring_rst_n``               synchronizer of ``ring_rst_n``, and the NAND2 of
                                      ``spare_117``, which holds the clk side unarmed
                                      while the request is high or the synchronized
                                      ``ring_rst_n`` is low
C        ``ID`` stepping field        the AO22 of ``spare_035``, which drives ``ID``
                                      bit 1 into the answer at address 0x00
======== ============================ ================================================

The grade has spare clusters of the same cells at its own places, and uses
none. Its C stepping takes five of them (Section 12).

C's two synchronizer flops keep their places on the scan chains, as B's two
flops do, so the chains of A stand unchanged in B and C (Section 9). The
spares that C leaves for a later metal change are counted below by master.
Of the 118 clusters, 98 are still wholly free.

==================== ======== ======= ======= ======
Master               In block B uses  C uses  Free
==================== ======== ======= ======= ======
``TIELOx1``          118      8       0       110
``INVx1``            118      2       0       116
``NAND2x1``          118      4       1       113
``NOR2x1``           118      3       0       115
``AOI22x1``          118      3       0       115
``XOR2x1``           118      0       0       118
``AO22x1``           118      12      1       105
``SDFHx1``           236      2       2       232
All                  1,062    34      4       1,024
==================== ======== ======= ======= ======

``make handoff`` holds C's spare map to B's and writes the result to
``build/handoff/c/check/spares/spares.rpt``. Every cluster and spare cell
must stand in C's map with B's master and place, every spare that B uses must
be marked as B's map marks it, and C must use spares that B leaves free, by
changes of its own. The figures above come from that check, and they agree
with the first line of C's map. ``make handoff-c-spares-selftest``
shows the check refusing B's own map given as C's, a copy of C's map with the
``DEPTH`` flag's flop of B marked free, and a copy with one spare inverter one
site (54 nm) east, the last two written by
``tests/cases/handoff_c/edit_spares.tcl``.

At the ports and registers B differs from A in two ways (interface, Sections
3.6 and 5.1). Class 0 of an output is sent while its ``stop`` is high, so the
chip's egress block of the B stepping must accept class 0 cells under stop,
up to one a frame. ``ERROR`` bit 18 (``DEPTH``) is set when a cell is linked
to an output that holds 48 or more cells, and reads 0 in A. ``ID`` reads the
same in A and B, so software cannot tell them apart. The four slices
of an element must all be of one stepping: with mixed slices, a class 0 cell
under ``stop`` leaves in some lanes and not in others, and the slices then
disagree for good. They must also be of one grade (Section 10.6).

9 Hand-off Views
================

``make handoff`` builds the views of the three steppings from their final
routed databases, those of A into ``build/handoff``, those of B into
``build/handoff/b`` and those of C into ``build/handoff/c``, and those of the
1 GHz grade into ``build/handoff/1g`` (Section 10.5), and those of the
grade's C into ``build/handoff/1g_c`` (Section 12), and those of D into
``build/handoff/d`` (Section 13.4). It depends on the final
run of each stepping (``make final``, ``make b-final`` and ``make c-final``).
Its views run again when the content of their inputs changes, or when a
final folder is remade, which its make rules also do when a script that
writes it is newer than the folder, as in a fresh checkout over an older
build. Each timing view is written in a session of its own with one
corner's libraries loaded, from the functional constraints without the port
drivers (``constraints/almach_csw_views.sdc``), on the stepping's own
extracted parasitics.

The files are listed below. Each stepping's folder holds all of them except
the abstract, which is delivered once, in ``build/handoff``, and serves A, B
and C. The grade's folder holds all of them, its own abstract included, and
the grade's abstract serves the grade's C as well (Section 12).

================================ ==============================================
File                             Content
================================ ==============================================
``almach_csw.gds``               layout, a copy of the final GDS
``almach_csw.lef``               abstract: pins on their layers, every layer
                                 closed over the die, VDD and VSS on M8 and M9
                                 (not in ``build/handoff/b`` and
                                 ``build/handoff/c``)
``almach_csw_slow.lib``          timing view, SS, 0.63 V, 100 C
``almach_csw_typical.lib``       timing view, TT, 0.70 V, 25 C
``almach_csw_fast.lib``          timing view, FF, 0.77 V, 0 C
``almach_csw.v``                 final netlist, scan chains stitched, without
                                 tap, end cap and filler cells
``almach_csw_<corner>.spef``     parasitics of each corner
``almach_csw_func.sdc``          constraints of mode func
``almach_csw_shift.sdc``         constraints of mode shift
``almach_csw.def``               final layout in DEF
``almach_csw.odb``               final database of the layout tool, from which
                                 a later metal change starts
``almach_csw_spares.txt``        spare map, in B and C with every used spare
                                 marked with its change and function
``almach_csw_chains.txt``        scan chains, length, first and last flop
================================ ==============================================

The DEF and the database hold the same layout. The database is in the
layout tool's own format, which OpenROAD does not read, so other tools take
the DEF. The chain list of each stepping is traced on its final database, from
each ``scan_in`` port through the scan inputs of the flops and any buffers and
inverters to the ``scan_out`` port, and must match the list that the scan
stitching wrote. B and C each rewire two spare flops but keep their scan
connections, so the three steppings hold the same 12 chains of 11,634 flops,
and their chain lists are identical.

B and C change nothing below M1 and keep A's pins, supply pins and outline,
so the abstract of A serves both as well. ``make handoff`` shows this on every
run. It writes B's and C's own abstracts from their final databases, in the
same way as A's, into ``build/handoff/b/check/pins`` and
``build/handoff/c/check/pins``, and compares each with the delivered
abstract. Every PIN section must match line for line, supply pins included,
and so must the outline (``FOREIGN``, ``CLASS``, ``SIZE``) and the
obstructions. The results go to ``pins.rpt`` in the same folders. B's and
C's abstracts hold the 621 PIN sections, the outline of 189.108 x 225.99 um
and the obstructions of A's, and each file is identical to A's. Each netlist is also checked against the
delivered abstract below.

``make handoff-pins-selftest`` shows the comparison failing on a copy of B's
abstract with ``ring_out[0]`` moved by one M5 track (48 nm) along the south
edge, written by ``tests/cases/handoff_b/move_pin.tcl``. The comparison must
name that pin and nothing else. ``make handoff-c-pins-selftest`` does the same
on C's abstract for the pins that C's change touches. A copy with a pin
``ring_rst_pin_n`` beside ``ring_rst_n``, the name of the ring node's new
port, written by ``tests/cases/handoff_c/add_pin.tcl``, must be refused as an
extra pin, and a copy with ``ring_rst_n`` moved by one M5 track must be
refused on that pin, each with no other fault. The sign-off of B and C also
holds their pins, pin order and outline to A's final DEF (specification,
Sections 14.2 and 17).

The views are written with the derates of the block's own sign-off (5%, and
10% on the SRAMs), and each clock-to-output arc comes as a late and an early
table, so the chip sets no further derate on the ``almach_csw`` cell. The
SRAMs have typical views only, which stand in at every corner, and no layout
in the kit, so the GDS holds ``fakeram7_64x256`` and ``fakeregfile_64x64`` as
empty cells. The kit has one set of extraction rules, so the three SPEF files
of a stepping hold the same values. The constraints of each mode are those of
``constraints/`` as read on the stepping's final tree, with each port budget
referred to a register clock pin of the block. The bounds on the crossings
between ``clk`` and ``ring_clk`` are inside the block and do not appear in the
views. ``scan_en`` has no arc in the views, because it is held at 0 in mode
func, so the chip times mode shift flat, with the netlist and its parasitics.

The worst arcs of A's views at the block's pins are listed below, for a 4 fF
load and a clock with propagated insertion. Setup and hold are the worst over
the group, and clock to output gives the latest and the earliest output.
None of these paths passes through an SRAM. The figures come from the view
check of ``make handoff``. B's and C's views differ from these by 1.8 ps at
most, except in the setup of ``frame_sync``, listed below, which passes
B's column change (Section 8).

=============== ============= ============= ============= =============
Stepping        Slow max (ps) Slow min (ps) Fast max (ps) Fast min (ps)
=============== ============= ============= ============= =============
A               293.0         163.4         127.4         102.2
B               375.0         163.4         160.8         102.2
C               389.4         163.4         167.5         102.2
=============== ============= ============= ============= =============

=============== ================ ============= ============= ============= =============
Port group      Arc              Slow max (ps) Slow min (ps) Fast max (ps) Fast min (ps)
=============== ================ ============= ============= ============= =============
``in_data``     setup, hold      106.7         190.3         22.6          122.3
``in_valid``    setup, hold      76.1          167.6         10.2          114.3
``stop``        setup, hold      -62.2         174.8         -56.1         118.4
``frame_sync``  setup, hold      293.0         163.4         127.4         102.2
``ring_in``     setup, hold      404.0         39.2          177.0         26.9
``out_data``    clock to output  539.7         355.5         288.0         199.9
``out_valid``   clock to output  557.0         410.9         299.7         232.0
``grant``       clock to output  453.9         377.6         251.9         213.6
``mem_full``    clock to output  525.1         402.9         289.3         226.3
``ring_out``    clock to output  373.5         293.1         195.7         165.1
=============== ================ ============= ============= ============= =============

C's views hold one arc more than A's and B's (1,239 against 1,238 in each
view). C samples ``ring_rst_n`` on ``clk`` in its new synchronizer, so
``ring_rst_n`` has a setup arc against ``clk`` as well as the one against
``ring_clk``, and no hold arc, as ``rst_n`` has (Section 3.2).

The target checks the views of every stepping before it ends. The abstract is
read into OpenROAD over the kit's technology LEF, and each timing view into
OpenSTA, and each must hold every port of the stepping's final netlist's top
module with its direction. B's and C's netlists are checked against the
delivered abstract. The abstract must also hold VDD and VSS on M8 and M9, and
each view a clock-to-output arc at every output and setup and hold arcs at
every data input. The results are written to ``check/check.rpt`` in each
stepping's folder, and every check passes for A, B and C. ``make
handoff-selftest`` shows that the check fails on bad
inputs: it cuts the abstract and the slow view to half their length, removes
``scan_out[11]`` from a copy of the abstract and shortens chain 4 by one flop
in a copy of the chain list, and each of the four must be refused.

9.1 Constraints
---------------

The constraints of each mode (``almach_csw_func.sdc``,
``almach_csw_shift.sdc``) are written by the hand-off from the block's own
constraints on each stepping's final database. They hold standard SDC
commands alone, source no file and call no procedure, so a chip's timing
session reads them with the hand-off netlist and parasitics and nothing else.
Where the block's constraints ask the sign-off command's SDC procedure for the
mean clock arrival, the hand-off file names the register clock pin that the
final run's timing chose, and every other value stands as a number. Each
exception keeps its reason as a comment.

The values that the hand-off constraints set are listed below, with what the
chip supplies in their place when it times the block in its own context.

================ ================================================ ====================================
Item             Hand-off constraints                             Supplied by the chip
================ ================================================ ====================================
Clocks           ``clk`` and ``ring_clk`` created on the block's  the chip's clock sources
                 pins, periods and uncertainty of the
                 specification, Section 10
Clock latency    propagated through the block's own tree from     the insertion from each source to
                 its pin, no source latency                       the block's pin, as source latency
Port budgets     ``set_input_delay`` and ``set_output_delay``     the adapters' own timing, which
                 on every data and scan port, ``-max`` the        must keep to these budgets
                 budget of the interface, Section 2, ``-min``
                 0, counted from the reference pin of the clock
Port drivers     ``BUFx4_ASAP7_75t_R`` on every input, the        the chip's own drivers
                 clock pins included
Port loads       4 fF on every output                             the chip's wires and loads
Derates          0.95 early and 1.05 late on cells and nets,      the chip's own, at least these
                 0.90 and 1.10 on the SRAM macros
Case analysis    ``scan_en`` 0 in mode func, 1 in mode shift      ``scan_en`` held so in each mode
Crossings        1,250 ps from ``clk`` to ``ring_clk`` and back,  nothing, they are inside the block
                 ``-ignore_clock_latency``, no hold check
Reset inputs     1,250 ps from ``rst_n`` and ``ring_rst_n``,      the reset width of Section 3.2
                 ``-ignore_clock_latency``, no hold check
================ ================================================ ====================================

The reference pins are listed below with their arrival in mode func, early and
late with the derates, as OpenSTA gives it on A's hand-off netlist and
parasitics in the check below. The final runs of B and C chose the same pins.
Their ``clk`` arrival is A's, and their ``ring_clk`` arrival lies later by
0.06 ps at most in B and 0.47 ps at most in C. An adapter register that is
clocked at that arrival has the whole budget for its clock-to-output and wire
(Section 5). The timing views are written without the port drivers, so a chip
that times with the views sets its own drivers, and one that times the netlist
with these constraints replaces the block's drivers and loads with its own.

============ ============================================= ============== ==============
Clock        Reference pin                                 Slow (ps)      Fast (ps)
============ ============================================= ============== ==============
``clk``      ``u_egress_4.serial_word[112]$_DFF_P_/CLK``   222.3, 267.8   137.3, 162.4
``ring_clk`` ``u_ring.packet[10]$_DFFE_PP_/CLK``           112.6, 131.5   70.3, 81.3
============ ============================================= ============== ==============

``make handoff`` checks both files of each stepping before it ends (``make
handoff-sdc-check`` for A). For each mode, at the slow corner (setup and hold)
and at the fast corner (hold), a fresh OpenSTA session reads the kit's Liberty
of that corner and the stepping's hand-off netlist, SPEF of the corner and
constraints, and must give no unmatched object, warning or error. OpenSTA and
the layout tool's timer give different delays for a few cells (the ``AO32x1``
``_41288_``, whose B1 and B2 share one net), so each timer is compared with
itself. OpenSTA on the
hand-off constraints must agree within 1 ps with OpenSTA on the constraints as
the final run wrote them, and leave as many endpoints unconstrained. The
layout tool on the hand-off constraints must agree within 1 ps with the final
run's report, which gives slacks to 0.1 ps. Each stepping is compared with its
own final run. The results go to ``check/sdc/sdc.rpt`` in each stepping's
folder, and ``make handoff-sdc-selftest`` shows
the check failing on a copy of the func constraints with ``frame_sync``
renamed, a copy with a late cell derate of 1.07, and a final run's report
without its slow setup row.

The worst slacks of that check are listed below, in ps, on A's and B's final
databases. Every check passes. OpenSTA on the constraints as the final run
wrote them gives the same slack as on the hand-off constraints, to 0.01 ps, in
every row of both steppings.

===== ====== ===== ======= ======= ======= ======= ======= =======
Mode  Corner Check A       A       A final B       B       B final
                   OpenSTA layout  run's   OpenSTA layout  run's
                           tool    report          tool    report
===== ====== ===== ======= ======= ======= ======= ======= =======
func  slow   setup +139.09 +137.29 +137.3  +60.92  +60.43  +60.4
func  slow   hold  +24.30  +24.41  +24.4   +24.30  +24.41  +24.4
func  fast   hold  +7.97   +8.00   +8.0    +7.97   +8.00   +8.0
shift slow   setup +911.09 +905.50 +905.5  +893.18 +887.52 +887.5
shift slow   hold  +36.50  +24.41  +24.4   +36.51  +24.41  +24.4
shift fast   hold  +9.30   +8.00   +8.0    +9.31   +8.00   +8.0
===== ====== ===== ======= ======= ======= ======= ======= =======

C's constraints are B's, and only their first comment names another
database. Every check of C passes, with the worst slacks below, in ps. The
setup at the slow corner in mode func lies 14.4 ps below B's on the path of
Section 11, and every other figure lies within 0.04 ps of B's.

===== ====== ===== ======= ======= =======
Mode  Corner Check C       C       C final
                   OpenSTA layout  run's
                           tool    report
===== ====== ===== ======= ======= =======
func  slow   setup +46.91  +46.06  +46.1
func  slow   hold  +24.30  +24.41  +24.4
func  fast   hold  +7.97   +8.00   +8.0
shift slow   setup +893.21 +887.56 +887.6
shift slow   hold  +36.51  +24.41  +24.4
shift fast   hold  +9.31   +8.00   +8.0
===== ====== ===== ======= ======= =======

In mode shift OpenSTA leaves 11,413 endpoints unconstrained in A and B, on
the hand-off constraints and on the final run's alike, where the layout tool
leaves the 2 of mode func (the first stages of the reset synchronizers, which
only ``set_max_delay`` bounds). C has one such endpoint more in every count,
3 in mode func and 11,414 in mode shift, the D pin of the first flop of its
``ring_rst_n`` synchronizer (``spare_073_flop0``), which the same bound on
``ring_rst_n`` covers. No rising ``clk`` edge reaches the
``clk`` reference pin there, so OpenSTA times none of the ``clk`` port budgets
of mode shift, and its hold slack at the slow corner is 12.1 ps above the
final run's. The constraints of mode shift note that OpenROAD's timer passes
no clock through a clock gate whose test enable is held at 1. A chip that
times mode shift in OpenSTA therefore leaves these registers and ports
untimed.

10 1 GHz Grade
==============

The 1 GHz grade is the B stepping's function laid out anew and closed with a
``clk`` period of 1.0 ns at the slow corner (specification, Section 15). It
keeps A's outline, pins and supply pins and takes the place of an 800 MHz
slice on the same chip floorplan and grid (Sections 2 and 6). Every input and
output then moves one cell per frame of 8 ns, which is 125 M cells/s per port.
The grade has a sign-off level of its own, ``almach_csw_1g``, whose bench
runs the ring vectors made for 1.0 ns.

10.1 Ports
----------

At its ports the grade behaves as the B stepping (Section 8). Class 0 passes
``stop``, and ``ERROR`` bit 18 (``DEPTH``) flags a link onto an output that
holds 48 or more cells. The port list, pin shapes, budgets, drive and load
are those of the interface, Section 2, and every rule that the interface
states in clk or ring_clk cycles keeps its count. The differences from an
800 MHz slice are listed below.

=================================== ===================== ==================
Item                                A and B               1 GHz grade
=================================== ===================== ==================
``clk`` period in mode func         1.25 ns               1.0 ns
Cells per port                      100 M cells/s         125 M cells/s
First beat in to first beat out     21 cycles, 26.25 ns   21 cycles, 21 ns
Bound on the crossings and on       1,250 ps              1,000 ps
``rst_n`` and ``ring_rst_n``
=================================== ===================== ==================

``ring_clk`` stays at 100 MHz, and mode shift runs both clocks at 10 ns as
before. Because a ring_clk cycle holds ten clk cycles instead of eight, a
register access is made in a different clk cycle of the frame than at 800
MHz, within the same time-out of 63 ring_clk cycles (interface, Section
4.3). A ring master that reads ``OCCUPANCY`` or a counter at a set time after
an event must count that time at the grade's clk.

10.2 Clocks
-----------

The grade's views give its insertion from the clock pins and its minimum
period, as listed below, with A's in Section 5 for comparison. The minimum
period is the clock period less the worst setup slack between registers, with
the 35 ps uncertainty and the derates included. The port paths are bounded by
their budgets instead (Section 10.3).

========= ================= ================= ===============
Corner    ``clk`` insertion ``ring_clk``      ``clk`` minimum
          early, late (ps)  insertion early,  period (ps)
                            late (ps)
========= ================= ================= ===============
slow      123.3, 250.0      84.1, 92.3        932.6
typical   93.6, 187.0       64.4, 71.3        648.2
fast      77.1, 155.7       53.4, 59.6        526.0
========= ================= ================= ===============

The arrivals at the registers in the grade's final clock report
(``build/1g/final/almach_csw_final_clock.rpt``) are listed below, with each
clock pin driven by ``BUFx4_ASAP7_75t_R``. An arrival is the mean of the
early and late rising arrival, with the derates.

======================================== ================ ================
Figure                                   A                1 GHz grade
======================================== ================ ================
``clk`` arrival at SS, least, mean, most 232.9, 248.5,    231.2, 249.1,
(ps)                                     262.1            273.6
``clk`` arrival at FF, least, mean, most 138.5, 149.2,    131.7, 144.1,
(ps)                                     160.4            162.7
``clk`` register spread at SS, FF (ps)   29.2, 21.8       42.4, 31.0
``ring_clk`` mean arrival at SS, FF (ps) 122.0, 75.9      104.0, 63.7
SRAM clock pins ahead of the mean at SS  58 to 81         49.5 to 90.5
(ps)
======================================== ================ ================

The mean ``clk`` arrival of the grade lies within 1 ps of A's at the slow
corner and 5.1 ps earlier at the fast corner, and its register spread is 13
ps wider at the slow corner. The port budgets count from that mean, and a chip
that times the grade must therefore use the grade's own views or its own
netlist and parasitics (Section 10.5).

10.3 Port Timing
----------------

The port budgets are those of the interface, Section 2, and do not grow with
the shorter period, so the 250 ps that the period loses come out of the time
inside the block. The worst slack of each port group against its budget is
listed below, setup at the slow corner and hold at the fast corner, from the
grade's port wire report (``make handoff-1g-ports``).

========== ====== ============================ ========= ================== ======= =================
Group      Edge   Ports                        Setup SS  Port               Hold FF Port
                                               (ps)                         (ps)
========== ====== ============================ ========= ================== ======= =================
ingress    west   ``in_valid``, ``in_soc``,    +73.7     ``in_data[193]``   +9.5    ``in_data[80]``
                  ``in_data``
flow       west   ``grant``, ``mem_full``      +99.0     ``grant[7]``       +37.1   ``grant[1]``
egress     east   ``out_valid``, ``out_soc``,  +156.1    ``out_data[46]``   +41.1   ``out_soc[7]``
                  ``out_data``
stop       east   ``stop``                     +174.6    ``stop[5]``        +10.3   ``stop[6]``
frame      north  ``frame_sync``,              +78.4     ``frame_sync``     +17.6   ``frame_sync``
                  ``cfg_apply``
ring_in    north  ``ring_in*``                 +5,185.9  ``ring_in_sop``    +36.0   ``ring_in[0]``
scan_in    north  ``scan_in``                  +277.6    ``scan_in[0]``     +8.0    ``scan_in[5]``
reset      north  ``rst_n``, ``ring_rst_n``    +955.0    ``ring_rst_n``     none
ring_out   south  ``ring_out*``                +5,330.0  ``ring_out[6]``    +102.0  ``ring_out_valid``
scan_out   south  ``scan_out``                 +250.5    ``scan_out[7]``    +32.7   ``scan_out[9]``
========== ====== ============================ ========= ================== ======= =================

The ingress group holds the grade's worst port slack, +73.7 ps. The worst
slack of the whole final report, +67.4 ps, lies on a path between registers.
The reset inputs are bounded by the 1,000 ps maximum delay and have no hold
check.

10.4 Supply, Scan and Spares
----------------------------

The grade gives the pointer SRAM M5 straps of its own at 1.08 um pitch, over
the macro only, and keeps the supply pins of Section 6. Its static drop at
75.07 mW is listed below. These figures are estimates, for the reason given
in Section 6.

====== =================== =====================
Rail   Block drop          Left to the chip grid
====== =================== =====================
VDD    1.89% (11.9 mV)     1.11%
VSS    1.93% (12.2 mV)     1.07%
====== =================== =====================

The chip grid carries 1.25 times the current of an 800 MHz element under a
1 GHz one. A chip grid that takes A's share of Section 6 at 800 MHz (0.92% and
1.02%) therefore drops about 1.15% and 1.28% under the grade, more than the
grade leaves, and must be sized to the shares above at the grade's power.

The grade's twelve chains are listed below. They hold 11,636 flops, two more
than A's, since the ``DEPTH`` flag and its write data bit are flops of the
RTL here and not spare flops. The hand-off traced them on the final database,
and they match the stitching's list.

======================= ============ ======
Chains                  Clock        Flops
======================= ============ ======
0, 1, 3, 5, 7, 9        ``clk``      1,052
2, 4, 6, 8, 10          ``clk``      1,051
11                      ``ring_clk`` 69
======================= ============ ======

The grade holds the 118 spare clusters of Section 8 at its own places, with
the farthest core point 18.9 um from one. None is used.

10.5 Hand-off Views
-------------------

``make handoff`` builds the grade's views into ``build/handoff/1g`` by the
rules of Section 9, from the final files of ``make grade-1g-final``, and runs
again when they change. It does not build the grade's layout, and it stops
when the grade's final run has not been made. It delivers every file of the table in Section 9,
with the grade's own spare map and chain list. Every step that reads the
block's constraints runs with the grade's period, which it takes from the
grade's flow settings (``CSW_CLK_PERIOD`` of 1000 ps). The hand-off
constraints of the grade name ``1g/base/6_final.odb`` and differ from A's
only in the ``clk`` period of mode func, the three 1,000 ps bounds of each
mode and the reference pins.

The grade hands off its own abstract, since its cells and wires are its own.
``make handoff`` compares it with A's abstract and writes the result to
``build/handoff/1g/check/pins/pins.rpt``. Every PIN section must match line
for line, supply pins included, and so must the outline. The obstructions
close every layer that the layout uses, the threshold implant layers
included, so they differ only where the grade uses another set of layers. The
comparison notes such a difference and does not fail on it. The grade's
abstract holds A's 621 PIN sections, outline of 189.108 x 225.99 um and
obstructions, and the two files are identical.

``make handoff-1g-pins-selftest`` shows this comparison on bad inputs made by
``tests/cases/handoff_1g``. A copy of the grade's abstract without the SLVT
implant obstructions passes with a note, where B's comparison refuses it. The
same copy with ``ring_out[0]`` moved by one M5 track (48 nm) is refused on
that pin alone, and a copy whose outline is one site (54 nm) wider is
refused on the outline.

The view check of Section 9 passes on the grade's abstract, views, netlist
and chains. The worst arcs of the grade's views at the block's pins are
listed below, in the form of Section 9, from that check.

=============== ================ ============= ============= ============= =============
Port group      Arc              Slow max (ps) Slow min (ps) Fast max (ps) Fast min (ps)
=============== ================ ============= ============= ============= =============
``in_data``     setup, hold      147.8         164.3         47.4          107.3
``in_valid``    setup, hold      84.4          142.4         17.6          105.7
``stop``        setup, hold      -60.4         182.1         -53.1         111.5
``frame_sync``  setup, hold      139.7         157.2         56.3          95.9
``ring_in``     setup, hold      389.2         19.8          175.8         20.9
``out_data``    clock to output  531.7         342.9         287.7         192.7
``out_valid``   clock to output  516.8         422.5         279.6         236.7
``grant``       clock to output  393.5         346.9         223.8         193.5
``mem_full``    clock to output  387.6         345.7         218.6         196.8
``ring_out``    clock to output  444.0         307.5         226.7         172.2
=============== ================ ============= ============= ============= =============

The constraints check of Section 9.1 runs on the grade against its own final
run's reports (``make handoff-1g-sdc-check``), and every check passes. Its
worst slacks are listed below, in ps. OpenSTA leaves 2 endpoints
unconstrained in mode func and 11,413 in mode shift, on the hand-off
constraints and the final run's alike, as in A.

===== ====== ===== ======= ======= =======
Mode  Corner Check OpenSTA Layout  Final
                           tool    run's
                                   report
===== ====== ===== ======= ======= =======
func  slow   setup +68.58  +67.42  +67.4
func  slow   hold  +22.28  +22.28  +22.3
func  fast   hold  +7.99   +8.01   +8.0
shift slow   setup +720.18 +716.59 +716.6
shift slow   hold  +27.52  +22.28  +22.3
shift fast   hold  +8.48   +8.01   +8.0
===== ====== ===== ======= ======= =======

The reference pins that the grade's final run chose are listed below, with
their arrival in mode func as OpenSTA gives it on the hand-off netlist and
parasitics, early and late.

============ ======================================================= ============== ==============
Clock        Reference pin                                           Slow (ps)      Fast (ps)
============ ======================================================= ============== ==============
``clk``      ``u_egress_7.hold_word[103]$_DFF_P_/CLK``               222.5, 267.8   129.8, 154.5
``ring_clk`` ``u_ring.packet[0]$_DFFE_PP_/CLK``                      95.7, 112.9    59.0, 69.0
============ ======================================================= ============== ==============

10.6 Slices of One Element
--------------------------

The four slices of an element must be of one grade and of one stepping. They
share ``clk``, ``frame_sync`` and the adapters (Section 3). An element with
one 800 MHz slice therefore runs at 800 MHz only, and the chip would time one
clock net against two sets of views. The grade has B's function, and beside A
slices it sends class 0 cells under ``stop`` in its own lane alone, after
which the slices disagree for good (Section 8). ``ID`` reads the same in A, B
and the grade, so software cannot tell which slices are fitted, and no
testbench run stacks slices of different builds.

11 C Stepping
=============

C is B's routed database with two metal-only changes (specification, Section
17). It has B's cells, outline, pins, supply pins, chains and abstract, and
B's function at the ports with two differences, listed below.

=============================== ==============================================
Difference from B               Effect on the chip
=============================== ==============================================
Clk side arms only while        The order of the two resets at power-up is
``ring_rst_n`` is high          free. ``ring_rst_n`` must be low from
                                power-up for at least four ring_clk cycles
                                with ring_clk running (Section 3.2).
``ID`` stepping field           ``ID`` reads 0x4353_0182, where A, B and the
                                1 GHz grade read 0x4353_0180 (interface,
                                Section 5).
=============================== ==============================================

``ring_rst_n`` now also reaches two clk flops, so C's timing views carry one
more arc, a setup check of ``ring_rst_n`` against ``clk``. It is bounded by
the same one-clk-period maximum delay as the port's paths into the reset
synchronizers, and it has no hold check (Section 9).

C's slack at sign-off is listed below against B's. The worst setup path at
SS is B's, from ``frame_sync`` into output 7's rotation enable through the
AO22 of B's column change (Section 8). In C's routing the OR3 ahead of that
AO22 drives 5.6 fF against 3.8 fF in B, and the path loses 13.5 ps. Hold at
SS and FF is met as in B.

===================== ===================== =====================
Figure                B                     C
===================== ===================== =====================
Setup func SS/TT/FF   +57.4/+273.6/+389.6   +43.9/+261.6/+382.5
                      ps                    ps
Setup shift SS        +896.5 ps             +896.6 ps
Hold SS/TT/FF         +24.6/+16.4/+7.1 ps   +25.6/+15.2/+7.1 ps
Power, workload, SS   60.19 mW              60.19 mW
Static drop VDD/VSS   2.08%/1.98%           2.08%/1.98%
===================== ===================== =====================

The four slices of an element must be of one stepping, as Section 10.6
requires for grades. A B slice beside C slices keeps B's power-up rule, and
after it the slices behave alike except in ``ID``, but an element built so
would need the stricter rule and would read two ``ID`` values.

12 1 GHz Grade C Stepping
=========================

The grade's C is the grade's routed database with C's two changes made again
on it (specification, Section 18). It has the grade's cells, outline, pins,
supply pins, chains and abstract, and the grade's function at the ports with
the two differences of C, listed below.

=============================== ==============================================
Difference from the grade       Effect on the chip
=============================== ==============================================
Clk side arms only while        The order of the two resets at power-up is
``ring_rst_n`` is high          free. ``ring_rst_n`` must be low from
                                power-up for at least four ring_clk cycles
                                with ring_clk running (Section 3.2).
``ID`` stepping field           ``ID`` reads 0x4353_0186. Bit 2 of the field
                                tells it from C (interface, Section 5).
=============================== ==============================================

As in C, ``ring_rst_n`` also reaches two clk flops, a pair of the spare
cluster ``spare_076``, so the timing views carry one more arc, a setup check
of ``ring_rst_n`` against ``clk`` bounded by one clk period (1.0 ns). The
changes use five spares, listed below, and leave 1,057 of the grade's 1,062
free.

======== ============================ ================================================
Change   Function                     Spares used
======== ============================ ================================================
Arming   Synchronizer and arming term both flops of ``spare_076`` and the AO22 of
                                      ``spare_036`` used as an AND
``ID``   Bits 1 and 2 of the stepping the AOI22s of ``spare_116`` and
         field                        ``spare_117``, each in the hold term of its
                                      bit's D gate
======== ============================ ================================================

The slack of the grade's C at sign-off is listed below against the grade's.
The arming flops hang on one clock leaf, so the synchronizer keeps 28.3 ps of
hold at FF in the change's own report, and every figure below but setup at
TT and FF equals the grade's to the digits given.

===================== ===================== =====================
Figure                Grade                 Grade's C
===================== ===================== =====================
Setup func SS/TT/FF   +70.4/+193.2/+222.1   +70.4/+191.7/+223.4
                      ps                    ps
Setup shift SS        +722.4 ps             +722.4 ps
Hold SS/TT/FF         +22.0/+16.1/+6.8 ps   +22.0/+16.1/+6.8 ps
Power, workload, SS   75.07 mW              75.07 mW
Static drop, worse    1.93%                 1.93%
rail
===================== ===================== =====================

``make handoff`` builds the grade's C views into ``build/handoff/1g_c`` by
the rules of Section 9, from its final database (``1g/c/6_final.odb``) at the
grade's period (``make handoff-1g-c``). Its folder holds every file of the
table in Section 9 but the abstract. The change uses no M8 or M9, so the
grade's abstract serves it. Its own abstract, written into ``check/pins``,
is identical to the grade's, and its netlist is checked against the grade's
abstract. Its constraints differ from the grade's only in the database named
in their first comment. Its views carry 1,239 arcs against the grade's
1,238, and OpenSTA leaves one endpoint more unconstrained in each mode, as in
C. Its chains are the grade's, 12 chains of 11,636 flops, with every flop in
the grade's order (``make handoff-1g-c-chains``), and its spare map holds the
grade's clusters and cells at their places with its five uses marked.

12.1 Choosing a Stepping
------------------------

Every stepping and grade with its reset rule and ``ID`` is listed below. A new
chip at 800 MHz should take C, and one at 1 GHz the grade's C, because they
need no order of the two resets at power-up. A chip that already orders its
resets may keep B or the grade. A is superseded by B (Section 8), and it
keeps the three faults that B and every later stepping mend (Section 3.1;
*ALMACH-CSW Design Review*, Section 13). A new chip
at 800 MHz whose floorplan is not yet fixed should take E, which has C's rule
in D's smaller outline and draws less power than D (Sections 13.5 and
14.5). The four slices of an element must be of one stepping and one grade
(Section 10.6).

============= ======== =============================================== ============
Stepping      ``clk``  Power-up rule (Section 3.2)                     ``ID``
============= ======== =============================================== ============
A             1.25 ns  ``rst_n`` low until ``ring_rst_n`` has been low 0x4353_0180
                       for four ring_clk cycles with ring_clk running
B             1.25 ns  as A                                            0x4353_0180
C             1.25 ns  ``ring_rst_n`` low from power-up for four       0x4353_0182
                       ring_clk cycles with ring_clk running, either
                       order
Grade         1.0 ns   as A                                            0x4353_0180
Grade's C     1.0 ns   as C                                            0x4353_0186
D             1.25 ns  as C                                            0x4353_0183
E             1.25 ns  as C                                            0x4353_018B
============= ======== =============================================== ============

13 D Stepping
=============

D is C's function laid out again in an outline 20% smaller than A's
(specification, Section 19). It runs at 800 MHz, is closed at the slow corner
like A, keeps C's power-up rule and reads ``ID`` 0x4353_0183. Its cells, outline, pin
places, supply pins, chains and spares are its own, so it is delivered with
an abstract of its own and needs a chip floorplan of its own. It has a
sign-off level of its own, ``almach_csw_d``.

13.1 Outline and Stacking
-------------------------

The outline of D is listed below beside A's, which B, C and the 1 GHz grade
share.

=============================== ===================== =====================
Figure                          A                     D
=============================== ===================== =====================
Die                             189.108 x 225.99 um   169.128 x 201.96 um
Die area                        42,736.5 um2          34,157.1 um2
Core                            186.516 x 223.83 um   166.536 x 199.8 um
Core origin                     (1.296, 1.08) um      (1.296, 1.08) um
Height of four dies             903.96 um             807.84 um
=============================== ===================== =====================

Four D slices stack north to south, unrotated and at the same x, as in
Section 2. The stacking pitch is D's die height of 201.96 um plus the
routing channel that the chip leaves between neighbouring slices, which
carries the clock, reset and control inputs and the ring and scan hops.

13.2 Pins
---------

D has A's 619 ports on A's edges and layers (Section 2), but at places of
its own, since its edges are shorter. The 36 west pins and 35 east pins of a
lane lie within one half of an SRAM row's height, lanes 0 and 1 beside row 0
and so on to the south, in A's order along the edge. ``make handoff`` holds
D's abstract to this (Section 13.4).

The first and last pin of each lane on the west and east edges are listed
below, as the y of the pin centre from the die origin. ``in_valid`` and
``out_valid`` of a lane stand at the same y, and so do ``mem_full`` and
``stop``. Every pin is 0.084 um deep on M4.

====== ========================= =========================
Lane   First pin, north (um)     Last pin, south (um)
====== ========================= =========================
0      ``in_valid[0]`` 200.556   ``mem_full[0]`` 177.804
1      ``in_valid[1]`` 177.132   ``mem_full[1]`` 154.428
2      ``in_valid[2]`` 149.580   ``mem_full[2]`` 126.828
3      ``in_valid[3]`` 126.156   ``mem_full[3]`` 103.452
4      ``in_valid[4]`` 98.604    ``mem_full[4]`` 75.852
5      ``in_valid[5]`` 75.180    ``mem_full[5]`` 52.476
6      ``in_valid[6]`` 47.580    ``mem_full[6]`` 24.828
7      ``in_valid[7]`` 24.156    ``mem_full[7]`` 1.452
====== ========================= =========================

The pin groups of the north and south edges are listed below, as the x of
the pin centre. The pins are on M5.

====== =============================== ====================== ======================
Edge   Group                           First pin, west (um)   Last pin, east (um)
====== =============================== ====================== ======================
North  ``scan_in[0]`` to ``[10]``      ``scan_in[0]`` 8.844   ``scan_in[10]``
                                                              160.284
North  clocks, resets, control, ring   ``clk`` 86.748         ``scan_in[11]``
       inputs, ``scan_in[11]``                                93.276
South  ``scan_out[0]`` to ``[10]``     ``scan_out[0]`` 8.844  ``scan_out[10]``
                                                              160.284
South  ring outputs, ``scan_out[11]``  ``ring_out_valid``     ``scan_out[11]``
                                       88.092                 91.932
====== =============================== ====================== ======================

The control pins stand at 0.384 um pitch, in A's order. The clock, reset and
control inputs of a slice (``clk`` to ``ring_in_sop``) stand between x =
86.75 and 89.82 um, just below the ring outputs of the slice above (x =
88.09 to 91.55 um). The scan pins of chains 0 to 10 stand at the same x on
both edges, about 15.1 um apart, so the scan hops between slices are
straight. Each ring output stands 1.344 um west of the matching ring input,
as in A.

13.3 Supply
-----------

D's supply pins are the chip's M8 and M9 straps at A's 21.6 um pitch. They
are listed below.

===== ========== =========== ==================== ====================
Layer Direction  Width (um)  VDD at (um)          VSS at (um)
===== ========== =========== ==================== ====================
M9    vertical   1.6         x = 7.096 + 21.6 n,  x = 4.496 + 21.6 n,
                             8 straps             8 straps
M8    horizontal 1.6         y = 6.880 + 21.6 n,  y = 4.280 + 21.6 n,
                             9 straps             10 straps
===== ========== =========== ==================== ====================

The M9 straps stand at A's x, so a chip grid laid out for A lines up over D,
and A's ninth strap of each rail falls east of D's die.

D carries A's current in 80% of A's area, so the chip grid above a D slice
carries 1.25 times A's current density. A chip grid sized to the shares that
A leaves it (Section 6) drops 1.25 times as much under D, 1.15% on VDD and
1.275% on VSS. D's own drop is held to 1.72% on the worse rail by a sign-off
goal, which keeps each rail under 3% with that chip grid (specification,
Section 19.4). D's own drop is 1.31% on VDD and 1.09% on VSS, both at the
pointer SRAM, so with a chip grid sized to A's share the rails reach about
2.46% (VDD) and 2.36% (VSS) under D. These figures are
estimates, for the reason given in Section 6.

13.4 Scan, Spares and Hand-off Views
------------------------------------

D's twelve chains are listed below. They hold 11,582 flops. The hand-off
traced them on the final database, and they match the stitching's list.

======================= ============ ======
Chains                  Clock        Flops
======================= ============ ======
0, 1, 3, 4, 6, 7, 9     ``clk``      1,047
2, 5, 8, 10             ``clk``      1,046
11                      ``ring_clk`` 69
======================= ============ ======

D holds 90 spare clusters of 810 cells, 1.80% of the cell area, with the
farthest core point 18.9 um from one (``make d-check-targets``). None is
used.

``make handoff`` builds D's views into ``build/handoff/d`` by the rules of
Section 9, from D's final files in ``build/d/final`` and its database
(``d/base/6_final.odb``), at A's period (``make handoff-d``). It does not
build D's layout, and it stops when D's final run has not been made. It
delivers every file of the table in Section 9, D's own abstract included.
The view, chain and constraint checks of Section 9 pass on D's files, 25
check lines.

D's abstract is checked against D's final DEF and A's abstract, and the
result goes to ``build/handoff/d/check/pins/pins.rpt``. The outline must be
the die of D's flow settings and DEF, every pin must stand where the DEF
places it, on the layer and edge that A's abstract gives it, and the pins
must keep A's order along the west and east edges and within each port on
the north and south edges. D's spare map must list every cluster and cell
with the master and place of the final DEF and must mark no spare as used
(``build/handoff/d/check/spares/spares.rpt``). Both pass.

``make handoff-d-pins-selftest`` shows the pin check refusing a copy of D's
abstract with ``ring_out[0]`` moved by one M5 track, a copy one site wider,
A's abstract in the place of D's, and D's abstract held to a copy of A's
with ``ring_in[0]`` between ``ring_in[1]`` and ``ring_in[2]``. ``make
handoff-d-spares-selftest`` shows the spare check refusing a map with one
spare marked as used and one with a spare one site east, and ``make
handoff-d-selftest`` repeats the view checks' own self-test on D's files.

The constraints check of Section 9.1 gives D's worst slacks below, in ps.
OpenSTA leaves 3 endpoints unconstrained in mode func and 11,414 in mode
shift, on the hand-off constraints and the final run's alike.

===== ====== ===== ======= ======= =======
Mode  Corner Check OpenSTA Layout  Final
                           tool    run's
                                   report
===== ====== ===== ======= ======= =======
func  slow   setup +230.66 +230.63 +230.6
func  slow   hold  +13.22  +13.33  +13.3
func  fast   hold  +7.83   +7.84   +7.8
shift slow   setup +908.56 +902.98 +903.0
shift slow   hold  +35.75  +13.33  +13.3
shift fast   hold  +8.27   +7.84   +7.8
===== ====== ===== ======= ======= =======

13.5 Choosing D
---------------

A new chip at 800 MHz whose floorplan is not yet fixed should take D's
outline, which holds C's function and power-up rule in 80% of the area, and
in it E, which draws less power than D (Section 14.5). Its stack of four dies
is 96.12 um shorter than A's and 34,318 um2 smaller. A, B and C remain for chips already
built on A's outline, which all three share (Section 12.1).
D is not a drop-in replacement for A, B, C or the 1 GHz grade, nor is any of
them one for D, because the outline, the pin places and the supply straps
differ. The four slices of an element must all be D or all be E (Section
10.6).

14 E Stepping
=============

E is D's function laid out again in D's outline, with each cell SRAM's clock
gated by its own access (specification, Section 20). It runs at 800 MHz, is
closed at the slow corner, keeps C's power-up rule and reads ``ID``
0x4353_018B, with 0xB in the stepping field (interface, Section 5). Its
ports behave as D's cycle for cycle, apart from ``ID``. It has a sign-off
level of its own, ``almach_csw_e``.

14.1 Outline, Pins and Supply
-----------------------------

E's die, core, pins, pin places and supply straps are D's, made by D's
floorplan scripts with D's settings, so the tables of Sections 13.1 to 13.3
hold for E as they stand. A chip floorplan built for D takes E in D's place
with no change of outline, pins, channel or straps, at D's stacking pitch.
``make handoff`` holds E's abstract equal to D's in outline and in the
layer, edge and place of every pin (Section 14.4).

14.2 Power and Drop
-------------------

E's power at SS on the workload window of the sign-off bench, in which every
output sends a cell every frame, is listed below against D's by the sign-off
command's groups, in mW. The macros' group holds the SRAMs' views
and the power that the limits state for them.

=============================== ======== ======== ========
Part                            D        E        Change
=============================== ======== ======== ========
Macros                          48.00    35.08    -12.92
of it, the eight cell SRAMs'    18.55    5.63     -12.92
views
of it, the pointer SRAM's view  4.45     4.45     0.00
Clock network                   2.24     2.20     -0.04
Sequential                      5.97     5.97     0.00
Combinational                   3.84     3.95     +0.11
Total                           60.05    47.20    -12.85
of it, leakage                  1.30     1.31     0.00
=============================== ======== ======== ========

The saving is in the eight cell SRAMs' clock pins, which D clocks in every
cycle and E only in the cycles of their accesses: in this window each cell
SRAM is written and read about once in each 8-cycle frame. With less
traffic E clocks its cell SRAMs less still, while D's draw the same, so the
window gives E's smallest saving. The pointer SRAM is clocked in every cycle
in both steppings. The saving rests on the SRAM views' charge of 1.345 pJ
on each clock edge, so it is an estimate, as are all the power and drop
figures of this section.

E's own drop is 1.31% on VDD and 1.08% on VSS, both at the pointer SRAM,
against D's 1.31% and 1.09%. E draws 0.79 of D's
current in D's area, so the chip grid above an E slice carries 0.98 of A's
current density. A chip grid sized to the shares that A leaves it (Section 6)
drops about 0.90% on VDD and 1.00% on VSS under E, against 1.15% and
1.275% under D (Section 13.3), so with E's own drop the rails reach about
2.21% (VDD) and 2.08% (VSS), against 2.46% and 2.36% for D. A chip
grid laid out for D holds E with a wider margin.

14.3 Clocks and Timing
----------------------

E's clock ports and their constraints are D's. Inside the block each cell
SRAM's clock pin is driven by a clock gate beside it, whose enable is
registered a cycle ahead of the access, and the clock tree keeps each gated
pin ahead of the registers that feed it, as D keeps its SRAM pins (61.1 to
73.8 ps at SS and 34.4 to 47.9 ps at FF in E). None of this reaches the
ports. Scan shift with ``scan_en`` high opens every gate, so each SRAM is
clocked in every shift cycle as in D.

The constraints check of Section 9.1 gives E's worst slacks below, in ps.

===== ====== ===== ======= ======= =======
Mode  Corner Check OpenSTA Layout  Final
                           tool    run's
                                   report
===== ====== ===== ======= ======= =======
func  slow   setup +190.27 +190.12 +190.1
func  slow   hold  +18.35  +18.29  +18.3
func  fast   hold  +7.98   +8.02   +8.0
shift slow   setup +921.96 +917.42 +917.4
shift slow   hold  +33.61  +18.29  +18.3
shift fast   hold  +10.74  +8.02   +8.0
===== ====== ===== ======= ======= =======

OpenSTA leaves 3 endpoints unconstrained in mode func and 11,414 in mode
shift, as in D, on the hand-off constraints and the final run's alike.

14.4 Scan, Spares and Hand-off Views
------------------------------------

E's twelve chains are listed below. They hold 11,592 flops, D's 11,582
with the eight enable flops and the two flops of one more spare cluster. The
hand-off traced them on the final database, and they match the stitching's
list.

======================= ============ ======
Chains                  Clock        Flops
======================= ============ ======
0, 1, 3, 5, 7, 9        ``clk``      1,048
2, 4, 6, 8, 10          ``clk``      1,047
11                      ``ring_clk`` 69
======================= ============ ======

E holds 91 spare clusters of 819 cells, 1.81% of the cell area, with the
farthest core point 18.9 um from one (``make e-check-targets``). None is
used. Its clusters are its own, so a metal change of E takes its spares from
E's spare map, not D's.

``make handoff`` builds E's views into ``build/handoff/e`` by the rules of
Section 9, from E's final files in ``build/e/final`` and its database, at
A's period (``make handoff-e``). It does not build E's layout, and it stops
when E's final run has not been made. It delivers every file of the table
in Section 9, E's abstract included. The view, chain and constraint checks
of Section 9 pass on E's files, 25 check lines.

E's abstract is checked against D's abstract, E's final DEF and A's
abstract, and the result goes to ``build/handoff/e/check/pins``. It must hold
D's 621 PIN sections, outline and obstructions exactly, have the outline of
D's settings and DEF, place every signal pin where E's final DEF places it,
and keep each pin on the layer and edge and in the order that A's abstract
gives it, by D's rule (Section 13.4). E's spare map must list every cluster
and cell with the master and place of E's final DEF and must mark no spare
as used (``build/handoff/e/check/spares/spares.rpt``). Both pass. ``make
handoff-e-pins-selftest`` shows the pin check refusing a copy of E's
abstract with ``ring_out[0]`` moved by one M5 track, on that pin alone
against both D's abstract and E's DEF, a copy one site wider, and A's
abstract in the place of E's. ``make handoff-e-spares-selftest`` shows the
spare check refusing a map with one spare marked as used and one with a
spare one site east, and ``make handoff-e-selftest`` repeats the view
checks' own self-test on E's files.

14.5 Choosing E
---------------

A new chip at 800 MHz should take E. It has D's function, power-up rule,
outline, pins and straps, and draws about 21% less than D on the full-load
workload (estimate), with more margin in the chip grid. A chip built for D
takes E in D's place, provided that its software accepts ``ID``
0x4353_018B as well as 0x4353_0183. D remains for chips already built and
qualified with it. Because E's ports behave as D's cycle for cycle, the two
differ at the ports only in ``ID``, but the four slices of an element must
still be of one stepping (Section 10.6), so that ``ID`` reads the same in
every slice.
