.. ============================================================================
.. design_review.rst  --  architecture review findings and their cover
.. ============================================================================

=========================
ALMACH-CSW Design Review
=========================

1 Scope
=======

The architecture plan was reviewed once, before any design work, against the
requirements alone. Each finding below was shown with a concrete failing case
worked through the plan. The plan was then fixed, and the specification
carries the fix. Each finding is covered by a testbench run, an assertion, a
protocol model or a flow run, named in the last column.

2 Findings
==========

The findings are listed in order of severity.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
R1   An empty list and an idle output: a cell high     A frame's links become visible to the    Testbench runs ``latency`` (every input and
     linked at phase 2 is picked at phase 4            arbiters at phase 2 of the next frame,   output pair, fresh payloads, data and
     and read at phase 5, before its word is           after both writes. Latency stays 21      latency) and ``model_check``; read-before-
     written at phase 0 of the next frame.             cycles.                                  write assertion in ``csw_sram_cell``; both
                                                                                                protocol models
R2   Four even lanes write one column in one  high     Each cell SRAM muxes its own address:    Testbench run ``column`` (four even and four
     even cycle at different slots, but one            its row's write address in even cycles,  odd lanes to one column at different slots,
     address bus serves the column.                    the column read address in odd cycles.   set up by held cells); the full-load
                                                                                                workload's scoreboard
R3   Slices leave reset one cycle apart, or   high     ``frame_sync`` loads the phase in every  Testbench runs ``reset`` (release at each
     take a ring-written weight in different           slice, the block starts at the first     phase, mid-traffic clk reset), ``weights``
     frames, and their lists diverge.                  ``frame_sync`` after reset, and weights  (ring writes in traffic, then ``cfg_apply``)
                                                       and thresholds apply at a common         and ``ring_reset``; ``frame_sync`` and
                                                       ``cfg_apply``.                           ``cfg_apply`` constrained as inputs
R4   The first dequeue after reset reads a    medium   Parity is checked only when a pointer    Testbench runs ``latency`` and ``reset``
     pointer entry never written, and its              read becomes a list's head.              (``ERROR`` reads 0 after single cells with
     parity flags an error at random.                                                           the pointer SRAM started unknown)
R5   ``in_valid`` falls at beat 5 after the   medium   A cell is accepted on its header alone.  Testbench run ``framing`` (each beat
     cell was linked at phase 2, and a linked          Later faults are flagged and counted.    dropped, early and late ``in_soc``, on every
     cell cannot be removed.                                                                    lane)
R6   A link and a dequeue of one output in    medium   Each count is written once a cycle as    Testbench runs ``stream`` and
     one cycle lose an update, and the grant           count + link - dequeue.                  ``model_check`` (one input to one output for
     stays low for good.                                                                        64 frames, then every ``OCCUPANCY`` reads
                                                                                                0); count assertion in ``csw_queue``;
                                                                                                pipeline protocol model
R7   The plan's registers reach about 23,000  medium   ``CLASSES`` is set after the first       Trial synthesis at ``CLASSES`` 2, 4 and 8
     to 30,000 placed cells, not 47,000, at            synthesis, and the planned size is       (R-001) and the placed count (R-002)
     any ``CLASSES``.                                  corrected rather than padded.
R8   The spare cluster names a MUX2, which    low      The cluster holds an AO22, used as a mux Floorplan check of the spare masters; the
     the kit lacks.                                    with the cluster's inverter.             trials of both B changes (``make b-trial``,
                                                                                                ``make b-sticky-trial``) and the B
                                                                                                stepping itself (R-011, R-013)
==== ======================================== ======== ======================================== ============================================

3 Second Review
===============

A second review of the plan, made by reading it against the requirements
after the first layout, found the three cases below. Each held for the plan
and the design as they stood. Each was first shown by the test in the last
column failing on that design, and then the design or the specification was
changed.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
R9   ``ring_rst_n`` falls just before the     high     Both edges of each reset pass a two-     Testbench run ``reset_edge`` (resets
     ring_clk edge at which a weight write's           stage synchronizer of plain flops, so    between clock edges, ``ring_rst_n`` swept
     request rises. The synchronizer clears            the logic enters reset at a clock edge;  around a write's request edge, minimum
     at once and reaches the ring flops' D             a reset must be held for four cycles     widths in traffic); assertion bound to
     inputs at different times, so the                 of its clock. The reset paths are then   ``csw_reset_sync`` that its output changes
     request loads 1 while address or data             timed like other register paths.         only at a clock edge; reset paths in the
     bits load 0, and the clk side makes a                                                      timing sign-off
     torn write. The slices then pick
     different classes after the next
     ``cfg_apply``.
R10  Stop masks every class alike in A, so    medium   Class 0's mask is one kit gate per       Netlist check of the eight gates on the
     synthesis may fold it separately into             arbiter (``csw_stop_gate``), kept        placed (CI) and final netlists;
     the read enable, the dequeue and the              through synthesis and repair, and the    a trial copy of the final netlist with the
     round-robin update. B would then need             only source of class 0's eligibility.    gates' stop inputs tied low, proved
     about 48 gates against the limit of 30,           B moves its stop input to a tie-low      equivalent to the RTL with class 0
     and only a frozen database shows it.              net, with no new cell.                   unmasked
R11  In slice 2 alone, ``in_soc`` of a cell   medium   The claim is limited to faults after a   Four-slice testbench (header fault in
     comes in phase 1 instead of 0. The                started header. Header faults set        one slice: ``HEADER`` set, slices
     other slices link the cell and slice 2            their own ``HEADER`` bits of ``ERROR``,  disagree, agree again after ``rst_n``;
     does not, so from then on its lane of             and the chip must then apply ``rst_n``   later-beat faults: slices stay in step);
     every output cell comes from another              to all four slices.                      testbench run ``framing`` (which faults
     cell. The plan claimed that no framing                                                     set ``HEADER``, per lane)
     fault makes the slices disagree.
==== ======================================== ======== ======================================== ============================================

4 Review of the B Stepping
==========================

The plan of the B stepping (both changes, the spares and nets that each
takes in A's final netlist, and the behaviour at the ports) was reviewed
before its layout scripts were written, against the requirements and the
specification, Section 14. The review found no fault that keeps B from the
requirements or from sign-off, and the eight cases below. Each was fixed in
the plan before the scripts, or is the reason for a test.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
R12  Output 0 holds 48 cells, lane 0 links    medium   The interface states that the link       B run ``b_ring`` (links in the cycle of a
     to it in phase 2 as output 0 dequeues.            reads the count before that cycle's      dequeue for outputs 0 and 4, at 48 and 47);
     The count stays 48 and the flag sets.             link and dequeue (Section 8.5).          fault copy with the compare at 49 fails
     A compare after the update would not                                                       the B bench
     set it, and runs without a dequeue
     pass it.
R13  The flag is set and one reset is         medium   Directed steps that set the flag, apply  B run ``b_ring`` (``ring_rst_n`` keeps the
     applied alone. No planned run shows               each reset alone and read it back.       flag, ``rst_n`` clears it); fault copy
     that ``ring_rst_n`` keeps it and                                                           cleared by ``ring_rst_n`` fails the B bench
     ``rst_n`` clears it.
R14  A's runs hold class 0 cells behind a     medium   B's vectors send the cells that an A     B runs ``b_memfull``, ``b_stream``,
     stop to fill memory and lists. In B               run holds behind a stop as class 1,      ``b_column``; coverage 99.0% and 98.4%,
     those cells leave, so the memory-full             so the held states are reached again.    mutant bars held on the B RTL
     walk and the full list of 256 cells
     are never reached, and every run still
     passes.
R15  B's netlist compared with A's            medium   B's synthesized netlist for sign-off is  Sign-off of level ``almach_csw_b`` (equiv,
     synthesized netlist fails on                      the synthesis of the patched copy, and   rtl); ``make b-equivalence-stop`` on the
     ``answer_data[18]`` and every arbiter.            each change is proved on its own         database after the stop change
                                                       database.
R16  Three B slices and one A slice share     medium   Not changed in B, which holds the two    Integration notes, Section 8 
     ``stop``. In a round with a class 0               changes of the requirements only. The
     cell under stop, three lanes send it              four slices of an element come from one
     and one does not, and the slices                  database, and the integration notes say
     disagree from then on. ``ID`` is the              that they must be of one stepping and
     same in both steppings.                           that software cannot tell them apart.
R17  The planned compare cannot be built      low      The compare is built from an AO22, a     ``make b-spares`` (11 of 30 for the flag);
     from AOI22, NOR2 and NAND2 with the               NAND2 and an AOI22, and the clear from   ``make b-equivalence``
     polarities of A's nets, and the clear             a NOR2 on the capture flop's QN.
     needs bit 18 in true polarity.
R18  A proof against A's RTL that ends        low      The check passes only on exit 1 with a   ``make b-equivalence-a``; spare map of B
     undecided would count as the expected             differing point named. The spare map
     difference.                                       marks each spare that B uses.
R19  An adapter reads that ``stop`` holds     low      The interface says that in B class 0     Interface, Section 3.6; B run ``b_stop``
     every class, but in B an output can               passes a stop, so B's egress block must
     send a class 0 cell every frame while             accept a class 0 cell every frame.
     ``stop`` is high.
==== ======================================== ======== ======================================== ============================================

5 Review of the 1 GHz Grade
===========================

The plan of the 1 GHz grade (specification, Section 15) was reviewed after
its first trial (R-015), against the requirements and that plan alone. The
review found the five cases below. It found sound the latency (21 cycles,
unchanged in cycles), the throughput (exactly 125.0 Mcells/s with no margin,
so one idle frame in the sustained run fails it), the arithmetic of the port
budgets, the needs of the path classes, the delay and leakage ratios of the
threshold voltages, the SLVT counts, the power table, the clock and hold
figures, the outline and the track counts. It did not check the SRAMs'
behaviour at SS, whose timing views are typical only, the synchronizers'
MTBF at 1.0 ns, or the effect of the macro keep-outs on spare coverage.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
R20  A's drop (VDD 2.08% at 60.19 mW) scales  medium   The drop lies at the pointer SRAM, whose Sign-off drop of R-015 (2.60%, 2.47% at
     to VDD 2.61% at the grade's 75.46 mW,             current enters through two core M5       75.04 mW), of R-017 with the straps (1.89%,
     which leaves the chip grid 0.39% against          straps. The grade gives it M5 straps of  1.92% at 74.85 mW, DRC and slack passing)
     A's 0.92%. The chip grid also carries             its own at 1.08 um pitch. The            and of the grade (R-018, the same)
     1.254 times A's current, so a chip grid           specification, Section 15.5, states what
     sized to A's share drops 1.15%, and               the block leaves the chip grid (VDD
     2.61% + 1.15% = 3.76% passes the 3%               1.11%, VSS 1.08%), which A's share
     limit.                                            scaled (1.15%, 1.28%) does not meet, so
                                                       the integration notes must state the
                                                       grade's share.
R21  The plan bounds only ``rst_n`` and       medium   Both modes' constraints bound every      Sign-off of level ``almach_csw_1g`` (the
     ``ring_rst_n`` at 1.0 ns. The ring_clk            crossing and both resets to one core     longest ``set_max_delay`` read at 1.0 ns
     to clk crossing (request, held address,           period, 1,000 ps in the grade, and the   against the grade's limit, the bounded paths
     write flag and data, acknowledge, read            grade's limits hold the longest          in its slack check; R-015, R-018); crossing
     data, not done) and the write data bit            ``set_max_delay`` to 1.0 ns. The         class of ``make path-classes`` (+706.6 ps on
     18 of the ``DEPTH`` flag have no bound            specification, Section 15.3, says so,    R-018's database)
     in the plan.                                      names bit 18 and gives the crossings a
                                                       row.
R22  The grade's one new path                 medium   Section 15 says that R-015 ran the       ``make path-classes`` on R-018's database
     (``link_count``, an 8:1 mux of 9-bit              grade's RTL, B's with both patches. The  (every class met, depth flag +306.7 ps,
     counts, compared with 48, with                    path classes gain a depth flag class and Other +76.5 ps, the worst setup and hold
     ``link_valid``, into ``ERROR`` bit 18)            a class Other for every other register   path of every endpoint in a class);
     lies in no path class. The plan does not          and clock gate, and the report stops on  ``make path-classes-selftest`` (classes
     say which RTL R-015 ran. The clock-gate           an endpoint whose worst path lies in no  without Other refused)
     enables, free bitmaps and counts, grant           class. On A, Other misses the first cut
     and memory-full registers and register            by 92 ps.
     file lie in no class either.
R23  The arbiter's worst path (23 cells, 11   low      The specification, Section 15.2, says    Threshold voltage counts of the final
     RVT, 11 LVT, 1 SLVT, 900 ps) needs 112.7          that the arbiter needs SLVT too, two to  netlists: R-016 +80.6 ps with 1.20% SLVT,
     ps. LVT on all 11 RVT cells saves at              five cells a path, and recounts the 5%   R-017 +74.8 ps with 1.82%, the grade (R-018)
     most 113.3 ps, and 1% of the path in              cap with both classes (under 1,900       +74.8 ps in the flow and +75.8 ps at
     wire makes it short, so LVT does not              cells, 4.3%).                            sign-off with 1.82%
     cover every class but ``frame_sync``,
     and the 5% SLVT cap was counted for
     ``frame_sync`` alone.
R24  Section 15.4 gives an RVT ``BUFx2`` 28.2 low      The specification, Section 15.4, states  Count of threshold voltages among the hold
     ps at FF, losing 5.4 ps as LVT and 8.5            the slew and both loads and keeps the    buffers (``hold`` and ``eco_hold_`` cells)
     ps as SLVT, which holds at 5.76 fF and            rule that hold buffers stay RVT, since a of the grade's final netlist: 2,488, all RVT
     40 ps slew only. At 2.88 fF it takes              lower threshold voltage on one buffer    (R-018)
     24.2 ps and loses 4.9 and 7.6 ps.                 takes 5 to 8.5 ps of the 8 ps that the
                                                       ECO leaves.
==== ======================================== ======== ======================================== ============================================

6 Changes after the Review
==========================

The plan changed in the places listed below after the review. None of them
moves an event of the frame schedule or changes a port, so the findings and
their cover above still hold. Each change was checked by the whole testbench,
and the list protocol models were run against the rules as they now stand.

======================================= =============================================================
Change                                  Reason and check
======================================= =============================================================
``CLASSES`` is 8, not 4                 finding R7: nearest 47,000 placed cells (trial synthesis
                                        R-001); testbench vectors regenerated for 8 classes
Arbiters decide a cycle ahead and       the class pick into the head select was the longest path at
register a one-hot take                 synthesis (-105 ps); the cycle table is unchanged and every
                                        run passes
Each input's free count is written      the pipeline model found two writers of the free count in
once a cycle as count + free -          phase 1 and 3; the model passes with one
allocation
118 spare clusters (2.6% of cell        a point over an SRAM column is 16.6 um from the nearest cells,
area), not 60 to 80                     so clusters stand on both column edges (R-002)
Column crossings on M6                  M5 and M7 run north to south, so M6 is the only free
                                        horizontal layer over an SRAM (R-004)
======================================= =============================================================

7 Finding from the Gate-Level Runs
==================================

In four states, the slice bench on B's and the 1 GHz grade's final netlists
showed the ring node's write decode unknown after reset. The unknown was
traced to the ring node's power-up state (*ALMACH-CSW Top-Level Testbench*,
Section 6.6), which gave the case below. It holds for A, B and the grade
alike. A, B and the grade are frozen, so their fix is a rule of the chip's
reset order. The C stepping keeps the clk side from arming while the
``ring_rst_n`` port is low, which leaves only the low time of ``ring_rst_n``
at power-up as a chip rule (specification, Section 17.1; Section 8 below).

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
R25  Power-up with both flops of the ring     high     The interface, Section 6, and the        ``make bench-powerup`` (A's RTL at 1.25 ns,
     reset synchronizer high and the ring              integration notes, Section 3.2: at       B's at 1.25 and 1.0 ns, ``rst_n`` held until
     node in ``RING_DECIDE`` holding a write           power-up ``rst_n`` stays low until       ``ring_rst_n`` has been low for four
     of 0x155 to ``THRESHOLD`` 0x10, with the          ``ring_rst_n`` has been low for four     ring_clk cycles: no access, 0x10 reads
     slice bench's resets at 1.0 ns:                   ring_clk cycles with ring_clk running,   0x20); ``make bench-powerup-selftest`` (the
     ``ring_rst_n`` falls at 0.2 ns,                   so the ring interface is in reset before failing case on B's RTL at 1.0 ns and on A's
     ``rst_n`` is low in cycles 0 to 9. The            the clk domain leaves it. The            at 1.25 ns with ring_clk from 15.3 ns, write
     clk domain leaves reset at cycle 12 with          specification, Section 10, says why.     at cycles 18 and 23, 0x10 reads 0x155)
     the request low and arms; the ring node           Listed as open in the README.
     raises the request at 15.3 ns, before it
     enters reset at 25.3 ns; the block
     starts at cycle 17 and the write is made
     at cycle 18. After both resets 0x10
     reads 0x155, not 0x20, and a weight or
     threshold so written in one slice lets
     it decide apart from the others.
==== ======================================== ======== ======================================== ============================================

8 Review of the C Stepping
==========================

The plan of the C stepping (specification, Section 17, with its RTL patches)
was reviewed before its layout scripts were written, against the requirements
and the C stepping's own. The review worked the power-up with each release
order and ring_clk starts from 13.3 to 200 ns, each reset alone, both in
either order, a packet in the first cycle after ``ring_rst_n`` rises and the
access time-out through C's RTL, and a trial of the arming change on B's
final netlist (three spare cells). It found the arming change sound in every
case, and the three faults below.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
R26  ``ring_rst_n`` low from 0.2 ns,          low      The order rule is named for A, B and     Interface, Sections 6, 6.1, 6.2 and 8.6;
     ``rst_n`` released at 12.5 ns,                    the grade only, a reset's low time is    specification, Sections 8.2, 10 and 17.1
     ring_clk stopped until 200 ns. C                  counted in cycles of its running clock,
     passes, but the interface said that a             and C's arming condition is given where
     reset's clock must run while it is                the crossing and the ring reset are
     low, the specification still gave the             specified.
     order rule for every stepping, and the
     ring reset section said an access
     raised before the ring reset is always
     made.
R27  C at 2.5% drop or a few mW above B       low      Goals in C's sign-off configuration      Sign-off of level ``almach_csw_c`` (goals)
     passes A's limits, which bound the                hold power and the drop of each rail to
     drop at 3% and do not bound power, so             B's figures of R-020.
     "as B's or better" goes unchecked.
R28  B's configuration lists ``ring_rst_n``   low      C's configuration lists the new          Sign-off of level ``almach_csw_c``
     under the reset scheme first, and the             crossing as a synchronizer ahead of the  (crossings)
     first entry that matches takes a                  reset entry, and the two spare flops
     crossing, so a synchronizer entry for             are checked for a first stage that
     the new flops would never be used. On             feeds only the second.
     the free clusters near ``armed`` the
     first flop's output also feeds an
     unrelated flop's scan input.
==== ======================================== ======== ======================================== ============================================

9 Review of the Grade's C Stepping
==================================

The grade's C stepping (specification, Section 18) was reviewed after its two
changes had been made on the grade's routed database, against the
requirements, the grade's C requirements and the changed sections alone. The
review worked both release orders with ring_clk running from power-up,
starting while ``rst_n`` is low and stopped until after ``rst_n`` rises, at
1.0 ns, traced both changes in the final netlist, ran the grade's C bench on
its RTL and the two ring runs on its final netlist, and compared every
component of the final layout with the grade's. It found the arming and the
``ID`` change sound and the five faults below. It did not check the sign-off
run, the gate-level power-up runs or the scan flush, which followed.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
R29  A bench written from the interface       medium   The interface names the grade's C in     Interface, Sections 1, 5 and 6; runs
     expects 0x4353_0180 from ``ID`` in the            its scope, ``ID`` layout and power-up    ``g1c_ring`` and ``g1c_ring_reset``, whose
     grade's C and fails the four ``ID``               table, and the integration notes give    ``ID`` values come from the cycle model
     reads of ``g1c_ring`` and                         its reset rule and ``ID``                (``make c-ring-id GRADE=1g``)
     ``g1c_ring_reset``, since the
     interface listed neither the value nor
     the grade's C power-up rule.
R30  The specification said that the ECO      low      Section 18 states both ways of placing   Specification, Sections 18 and 18.2; the
     runs C's scripts unchanged in their               the ID term, the 80 ps allowed for the   ID change's own run (R-022)
     logic, and its reason for the ID bits             AO22 in series and the first trial's
     (142.8 ps less 60 ps of AO22 leaves               62 and 71 ps.
     82.8 ps, above the worst 75 ps) did
     not follow from its own figures.
R31  The specification referred to MTBF       low      The estimates are computed by a script   ``make mtbf`` (specification, Section
     estimates of the grade's other                    for every synchronizer of each level     18.3); run record R-022
     synchronizers that it did not give,               and listed in Section 18.3.
     and to a run record that did not
     exist yet.
R32  ``ring_rst_n`` rising just after a clk   low      The time to armed is given as three clk  Specification, Section 18.1; ``make
     edge, with the port's delay at its 1.0            periods plus the port's delay, 4.0 ns    bench-powerup`` (first packet at the
     ns bound, arms the clk side about 4 ns            at most, and the edge rate of the MTBF   third ring_clk edge after the rise, at
     after the rise, where 3.0 ns was                  estimate as an assumption.               1.0 ns)
     given, and a reset with no minimum
     high time can change more often than
     the 25 MHz taken as the fastest.
R33  After a scan shift with ``ring_rst_n``   low      Interface, Section 6: before mode func   ``make bench-powerup-limit``: the
     held high, a pulse of ``rst_n`` alone             is used after a shift, both resets are   power-up bench with ``ring_rst_n`` never
     arms the clk side and a write of 0x155            applied as at power-up, in every         low must see the write on C's and the
     to 0x10 left by the pattern is made.              stepping. The configuration's reason     grade's C RTL, so the rule stays needed
     C guards power-up alone, as the                   for the reset crossings in mode shift
     interface says of a ``ring_rst_n``                no longer says that no synchronizer is
     high at power-up.                                 on a chain.
==== ======================================== ======== ======================================== ============================================

10 Compact D Stepping Plan
==========================

The plan of the D stepping (specification, Section 19) was reviewed before
D's layout, against the requirements and D's own alone. The review found the
locked limits correct, and found the pins, the crossings over the columns on
M6, the spare reach and the timing of the head selection feasible. It found
the three faults below.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
CD1  In the largest 1.2:1 core within the     high     The specification derives the rows       D's global-route trials (run records from
     area goal (166.536 x 199.8 um) four               first. They are placed on the M4 track   R-023 on), with the congestion map at each
     SRAM rows leave 12.6 um for three gaps,           grid alone with even gaps (4.176,        column's pin edge, and another macro
     and A's 2.16 um row grid gives 5.04,              4.176 and 4.224 um, the widest at        arrangement studied if they fail
     5.04 and 0.72 um, too little for two              column 0's row 2/3 gap). The crossings
     1 um halos. The gaps carry a column's             go on M6 over the macros (2,409 tracks
     M2 and M4 crossings, and A's tightest             after the reserve against at most about
     global-route point was column 0's pin             1,500 wires), and the pin edge is tried
     edge at its row 2/3 gap (R-004).                  at global route first.
CD2  A gate of strictly zero global-route     high     Detailed routing starts when the global  Run records of D's global-route trials,
     overflow would stop D's trials where A            route shows no overflow, or only         each edge left over listed with its
     started with 3 edges over (R-004) and             isolated single-track edges with free    neighbours
     the grade with 1 (R-016), both cleared            neighbours, each listed in the run
     by the router, and would spend D's                record as in R-004.
     three attempts for no cause.
CD3  D keeps A's 95.5 mA in 80% of the area   high     The grade's pointer SRAM straps are part D's sign-off power and drop run with its
     under 8 chip straps instead of 9. A               of D's grid, and a goal holds the worse  goals (drop at most 1.72%, power at most
     block drop of about A's 2.08% passes              rail to 1.72%, the share that leaves a   60.19 mW); the CI floorplan check on D's
     the 3% limit, but a chip grid sized to            chip grid sized to A's share under 3%    outline
     A's share drops 1.25 times as much                at D's current density (specification,
     under D, 1.15%, so the rail reaches               Section 19.4). The integration notes
     3.2%. The area limit alone also lets              give D's share. D's floorplan check
     the shape drift from 1.2:1.                       holds the 1.2:1 shape.
==== ======================================== ======== ======================================== ============================================

A second, independent review of the plan worked cases through Section 19
against D's placed and final layout. It found the outline, the row gaps, the
pins, the crossings over the columns (1,045 nets across column 0 and 532
across column 1 in D's final layout, against 2,409 M6 tracks), the east
strip's vertical tracks, the global route, the head selection to the SRAM
address (+257 ps at SS), the tail-pointer loop (+222 ps), the drop shares and
the spare reach at the corners sound. It did not check latency, throughput,
``ID``, DRC or LVS. The three faults below lie in the plan's text and the
checks, and none of them changes D's layout.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
CD4  Section 19.4 scaled A's 108 reach        low      Section 19.4 gives the script's rule,    ``make d-check-targets``, line
     clusters by core area to 86 and expected          its 90 clusters and both shares. The     ``spare_area`` (90 clusters, 1.79%); D's
     about 96 clusters at 2.1% of the cell             script and the share are kept, because   spare map (48 on the grid, 32 for coverage,
     area. The spare script places 48 on its           D's layout was signed off with them      10 near control)
     grid, 32 for holes and 10 near the                (R-024) and 1.79% lies within the
     control units, 90 in all. They make               check's band of 1.5% to 3%.
     1.99% of the cell area when placed and
     1.79% of the final 7,254 um2, below the
     plan's 2.1% and A's 2.35%.
CD5  Section 19.4 gave 16.6 um for a point    low      Section 19.4 gives 17.6 um. The          ``make d-check-targets``,
     over a column's middle, but with the 1            floorplan and target checks sample the   ``d-check-floorplan`` and A's and the
     um halo the nearest legal site is 17.6            core edges and every macro's             grade's checks, line ``spare_coverage``
     um away. Both reach measures sampled a            centrelines, and split each lattice cell (18.9 um on A, the grade and D, against
     lattice from the core origin (2 um in             until none can hide a point more than    18.5, 18.5 and 18.7 um before); bad input
     the spare script, 1 um in the floorplan           0.1 um beyond the farthest found. The    ``d_spare_reach``, two clusters moved 2.16
     and target checks) that misses the                spare script is kept, since D was laid   um apart, fails at 20.2 um where the 1 um
     column centrelines at x = 49.889 and              out with it, and its map's figure is an  lattice read 19.8 um
     130.133 um, and the spare script never            estimate on its own 2 um lattice.
     samples the east or north core edge. D's
     farthest point, 18.9 um from a cluster
     on column 0's centreline, read 18.2 um
     in the spare map and 18.7 um in the
     target check.
CD6  Section 19.2 said the margins keep the   low      Section 19.2 says which grids the core   The placement checks of CI, which hold
     core origin on the M4 track grid. The             origin and the SRAM rows are on.         D's macros to sites in x and to the M4
     tracks lie at 0.012 um plus multiples of                                                   track grid in y, and their self-test with
     0.048 um, and the core origin's y of                                                       one SRAM 0.024 um off (``make
     1.08 um falls between two of them. The                                                     d-place-checks-selftest``, R-025)
     SRAM origins are multiples of 0.048 um
     from the die origin, so row 3 sits at
     1.104 um and the pointer SRAM at 86.976
     um, off the 0.27 um row grid. Nothing
     fails.
==== ======================================== ======== ======================================== ============================================

11 Low-Power E Stepping Plan
============================

The plan of the E stepping (specification, Section 20) was reviewed before
E's layout, against the requirements and D's released results. Each of the
four findings below changed the plan, and the specification carries the fix.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
EP1  With D's tree balanced and no advance,   high     E's hooks take the gates' clock pins off The clock report of E's tree (``make
     the worst SRAM input misses the macros'           the tree in the place of the macro pins  e-clock-report``), with each gated macro
     50 ps hold at FF by about 10 ps, and E's          and feed each gate from a tap that puts  pin's lead over the register mean at SS and
     gates add their delay (24 ps at FF) to            its macro pin 60 to 80 ps ahead of the   FF and its slew; hold at SS and FF and the
     the macro pins' arrival. D's clock tree           register mean at SS and 29 to 49 ps at   clock gating checks in E's sign-off; ``make
     hooks, run unchanged, also take every             FF, timed through the gate, with no      e-bench``, whose ``access_is_ce`` assertion
     SRAM clock pin off the tree and hang it           buffer after the gate. The enable pays   and gate-clock assertions hold each macro's
     on a pin buffer of their own, which               the advance and the gate's delay out of  clock to its accesses on E's RTL; the power
     disconnects each macro from its gate and          its setup, and keeps about 880 ps        goal, which a macro clocked in every cycle
     clocks it in every cycle again.                   (specification, Section 20.5).           would miss
EP2  A wrapper gate of the kit's smallest     high     The wrapper takes                        E's synthesized netlist (eight
     size (``ICGx1``) drives the macro's 25            ``ICGx8DC_ASAP7_75t_R``, with 48.2 ps of ``ICGx8DC_ASAP7_75t_R`` as ``u_gate.u_icg``,
     fF clock pin, with about 5 fF of wire,            delay and 58.1 ps of slew at SS and 24.0 each driving its macro's clock pin); the
     with 212 ps of delay and a 427 ps slew            and 25.2 ps at FF, and D's pin buffer is slew at each gated pin in E's clock report
     at SS, over the kit's 320 ps limit. Its           removed. The specification lists the     (``make e-clock-report``); the transition
     delay also differs by 122 ps between SS           delay and slew of each size (Section     limits in E's sign-off
     and FF, which moves the macro pin's               20.4).
     advance at FF by as much.
EP3  CI's floorplan, target and scan checks   medium   CI places E and runs its early sign-off  ``make ci``: ``make e-ci-flow``, E's early
     of E read a placed design, and CI built           on the placed DEF, its floorplan and     sign-off on the placed DEF, ``make
     none for E. Without it a pin, a pin               target checks against D's outline, pins, e-check-floorplan``, ``make
     place or an SRAM moved from D's would             pin places and macro places, and its     e-check-targets`` and ``make e-scan-flush``;
     first be seen in the release run, and E           scan flush on the placed netlist.        the checks' self-tests with their bad inputs
     would no longer take D's place on a chip                                                   in ``tests/cases/``
     built for D.
EP4  Counted as one macro, the pointer SRAM's low      Neither pin is gated, and both keep D's  E's sign-off power run, by instance, with
     4.44 mW looks like the next saving after          feed. The ``wclk`` gate is kept as the   the activity of the pointer SRAM's enables
     the cell SRAMs. Its two clock pins draw           first macro measure if E misses the goal
     2.152 mW each (estimate), but ``ren_in``          by less than 0.89 mW (specification,
     is high in every cycle of the workload            Section 20.6).
     and ``wen_in`` in 58.4% of cycles
     (R-025). A gate on ``rclk`` would never
     close, and one on ``wclk`` would save at
     most 0.89 mW with an enable that depends
     on the target list's length in the link
     cycle.
==== ======================================== ======== ======================================== ============================================

An independent review of the specification's Section 20 then worked cases
through it against the requirements alone. It took the gated clock's enable
timing at SS with the head selection a column away, hold at FF on the macro
inputs with the later gated clock, a read followed by a write of the same SRAM
in the next cycle with the clock gated between them, scan shift and capture
with the gates' test enable, reset and the first access after each reset, and
the power figure against the goal. A random simulation of D's and E's RTL side
by side held ``access`` equal to ``ce_in`` in about 175,000 checked cycles,
with every port trace identical. It ran six seeds of 30,000 cycles with random
traffic and stop, 850 to 926 off-phase ``frame_sync`` pulses a seed (the cycle
before each write turn among them) and 91 to 100 ``rst_n`` pulses of 3 to 14
cycles. The review found the back-to-back accesses, the gate table, the enable
path and its hold, the power budget (recomputed to 47.16 mW) and the drop
scaling sound.

It did not check scan shift and capture in simulation, four-state power-up,
the gate-level netlist, the real clock tree or extra OCV on the gate's
branch. Of these, the scan bench of ``make e-gate-checks``, E's four-state
and gate-level runs and the clock report of E's tree cover the first four,
and no check models the fifth beyond the 5% OCV of sign-off. The four
findings below lie in the specification's text. None of them changes E's RTL
or layout.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
EP5  The SS and FF windows conflict. By       low      The hooks keep a feed only where the     The clock report of E's tree (``make
     Section 20.5's own rule a pin that leads          macro pin lands in both windows (60 to   e-clock-report``), with each gated macro
     by L ps at SS leads by about 0.6 x (L +           80 ps at SS and 29 to 49 ps at FF), as   pin's lead over the register mean at SS and
     48.2) - 24.0 = 0.6 L + 4.9 ps at FF, so           E's hooks do (specification, Section     FF
     above about 73.5 ps at SS the FF lead             20.5).
     exceeds 49 ps. With D's measured ratios
     of FF to SS lead (0.536 to 0.586), L =
     80 gives 44.7 to 51.1 ps. Hold into the
     macros does not suffer, since a larger
     lead helps it, but the hooks cannot meet
     both windows over the whole SS range.
EP6  The port equivalence of E's RTL against  low      The specification says that the enables  ``access_is_ce`` and the gate-clock
     D's (``make e-equivalence-d``) takes              are covered by the bench's assertions    assertions, which count each macro's clock
     each gate as a wire, so ``access``                alone (Section 20.1).                    edges against ``ce_in`` and ``scan_en`` over
     drives nothing and a fault in the enable                                                   the twelve runs and the scan bench (``make
     passes it, for example the copy that                                                       e-gate-checks``); its self-test, which
     loads ``access`` with ``ce``, a cycle                                                      refuses the late copy
     late.                                                                                      (``tests/cases/e_gate/access_late.sed``)
EP7  Section 20.5's table of the paths around low      The specification lists ``frame_sync``   The placement and final timing of E's build.
     the gate left out ``frame_sync``, which           and the distance (Section 20.5). At 50   In E's final layout (R-026 and R-028)
     reaches the enable flops directly                 ps per 100 um the ``access_next`` path   the enable flops' inputs have +262 to +394
     through the next phase's odd bit in each          keeps about 124 to 154 ps, and the       ps of setup at SS
     column and the turn decode in the row             ``frame_sync`` path has about 690 ps for
     writers. It also put the flop about 100           at most about 330 um and four cells
     um from the queue's head mux, but the             (estimates).
     macro's clock pin is at the top of its
     pin edge, so row 0's gate lies about 123
     um away.
EP8  The ``ID`` text of Sections 17.2 and     low      The specification gives E's 0x4353_018B, Runs ``e_ring`` and ``e_ring_reset``,
     19.1 did not list E.                              and bit 3 tells E from D where bits 1-0  refused on D's RTL by their ``ID`` reads
                                                       read 3 in both (Sections 17.2 and 19.1). alone (``make e-ring-id``)
==== ======================================== ======== ======================================== ============================================

12 Reset, Stacking and Realignment Runs
=======================================

Before a chip takes E, the reset runs of the specification were made on the
RTL of C, the grade's C, D and E and on E's final netlist, the four-slice
bench on the RTL of those four levels, and a bench of its own realigned the
frame with ``frame_sync`` in each of phases 1 to 7 under 70% load on A's and
E's RTL. The statement of what a realignment does (interface, Section 3.1.1)
was written before the realignment runs. The reset and four-slice runs found
no fault in any level. The realignment runs found one fault, present in the
queue manager of every level, and two errors in the first statement. The
failing cases of this work are listed below with their cover. The fault is
mended from B on (Section 13).

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
RS1  ``frame_sync`` at phase 2 (cycle S)      medium   From B on, an output of column 1 makes   ``make realign-b`` to ``make realign-e``
     with traffic: outputs 0 and 4 take in             no decision in the cycle after its take  (56 runs each, all levels but A), and the
     cycles S and S+2. Output 4's head is              (Section 13, RS7). A ships unchanged     take runs of Section 13. ``realign_a``
     updated a cycle after its take, so the            and keeps the fault, and a chip built    stays open in ``tb/pending``
     take in S+2 reads location 0x41 again.            with it applies ``rst_n`` after
     The location is freed twice, one cell             ``SYNC`` in traffic (integration notes,
     is sent twice and the next cell of the            Section 3.1).
     list (input 2 to output 4) is never
     sent. Where the location is allocated
     again between the two frees, two cells
     hold it until ``rst_n``.
RS2  The first statement had the odd lanes    low      Section 3.1.1 gives the lanes that the   The realignment runs' ``IN_CELLS`` check
     of frame F linked for k of 5 or more              link select takes after the realignment  (phase 5, seed 1f2e3d4c, read 228 against
     (lane 1), but the link select is chosen           (lane 1 for k of 4 or more, lane 7 for   227)
     a cycle ahead and is not realigned, so            k of 7). Corrected after the run that
     in S+1 it takes the lane of phase k+2.            found it.
RS3  The first statement had frame F-1's      low      Section 3.1.1 states the rewrite for k   Phase 2, seed 5a17c0de (cell 902 never sent
     odd-lane cells sent whole for k of 2.             of 2 (beat 0 from cycle S-2, beat 7      whole, a header ``ffffffff`` on output 7)
     With k of 2 the odd lanes' phase 2                from S-1 where the lane has a frame F
     write runs again in S+2 and rewrites              cell). Corrected after the run that
     that word.                                        found it.
RS4  E's gate enable flop left out of the     low      The design resets the flop. A check at   ``make e-reset-cases-selftest``
     reset passes every reset run on the               the macro pins judges reset cycles too   (``access_no_reset.sed`` refused by
     wrapper's own gate checks, which judge            and finds the extra edge                 ``e_reset_phases`` and ``e_reset_edge``)
     no reset cycle. The flop then clocks a            (``scripts/e_macro_clock_check.sv``, on
     macro once without an access in the               E's RTL and netlist).
     first cycle of a reset in traffic.
RS5  None of A's three reset runs meets a     low      Each level from C on runs its own        ``make levels-reset-edges-selftest`` (C's
     release of ``rst_n`` while                        ``reset_edge`` with three arming trials  arming rule taken out, refused on every
     ``ring_rst_n`` is low during a ring               whose write must not be made.            level by the four arming reads)
     access, so C's arming rule went
     untested in them.
RS6  The four-slice bench fixes clk at 1.25   low      A copy made at build time at 1.0 ns, in  ``make grade-1g-c-bench-stack``
     ns, so it cannot run the grade's C at             which that line alone differs.
     its own period.
==== ======================================== ======== ======================================== ============================================

13 Realignment and Ring Answer Mends
====================================

Three faults of the RTL against the interface were found after release
1.6.1. Each was first shown by a test of its own that fails on A's RTL. Every level shares the code involved.
The mends are RTL patches in B's stack, which B makes as metal-only changes
of A's database, C and the grade's C take with B's function, and the grade,
D and E take in new layouts (specification, Section 14.3). A ships
unchanged and keeps the faults. The findings and their cover are listed
below.

==== ======================================== ======== ======================================== ============================================
ID   Failing case                             Severity Fix                                      Covered by
==== ======================================== ======== ======================================== ============================================
RS7  RS1 in every cycle pair with the same    medium   An output of column 1 makes no decision  ``make mend-LEVEL``, take cases 2:0:4 and
     cause: column 1 dequeues a cycle after            in the cycle after its take. The         2:2:4 with a backlog of 31 to 44 cells on
     its take and loads the list head a                schedule brings two decisions of one     output 4, and the cases three to six cycles
     cycle after that, so two decisions of             output two cycles apart only for output  apart; assertion ``late_take_spacing`` in
     one output two cycles apart read the              4 after a ``frame_sync`` at phase 2,     ``csw_queue``; ``make mend-selftest`` (B
     same head.                                        which then takes no cell in round N.     without the spacing fails as A)
RS8  ``frame_sync`` at phase 3 to 6 with an   medium   ``grant`` and ``mem_full`` are also      ``make mend-LEVEL``, grant runs at phases 1
     odd input that keeps the rule of                  registered in the cycle after an         to 7 on inputs 1, 3, 5 and 7 each; A drops
     interface Section 3.5 and two free                off-phase ``frame_sync``, so the values  the frame N+1 cell in all 16 cases of
     locations at the end of frame F-1: its            seen in phase 7 of frame N count frame   phases 3 to 6
     cells of frames F, N and N+1 are three            F's allocations (interface, Section
     allocations against two locations, and            3.1.1).
     the frame N+1 cell is dropped, because
     frame F has no phase 7 after the
     realignment.
RS9  A clk reset that enters after the ring   medium   The acknowledge and the not-done flag    ``make mend-LEVEL``, ring answer runs of
     side's synchronizer has taken the                 leave the clk reset, as the read data    490,000 to 507,500 trials (reset entry,
     acknowledge and before the ring side              always was. An acknowledge that the      length 4 to 600 cycles and ring_clk phase
     loads the answer: the reset sets the              ring side may be taking holds until the  swept), with an assertion that the answer
     not-done flag and a second acknowledge            request falls, and no second access      holds from the edge that first takes the
     two cycles after the reset rewrites it.           rewrites the answer (interface, Section  acknowledge to the edge that loads it;
     Either write can meet the ring_clk edge           4.3).                                    ``make mend-selftest`` (B's node with the
     that loads it with no synchronizer, so a                                                   flag mended alone fails as A)
     packet can leave with done and not done
     both low or both high.
==== ======================================== ======== ======================================== ============================================
