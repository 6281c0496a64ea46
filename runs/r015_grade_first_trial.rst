.. ============================================================================
.. r015_grade_first_trial.rst  --  1 GHz grade with A's settings
.. ============================================================================

==========================================
R-015 First Trial of the 1 GHz Grade
==========================================

1 Run
=====

The grade was built from B's patched sources with A's flow and settings and
only the core period changed to 1.0 ns (commits c78cca6 and 1837766, ``make
grade-1g-grt`` and ``make grade-1g-final`` on 8 threads, 73 s to global
route and 56 s more to GDS). Synthesis was tried first with four threshold
lists at 1.0 ns. RVT and LVT in either order gave the same netlist, and
adding SLVT changed the estimate by 0.01 ps, so the grade kept A's RVT and
LVT. The estimate's worst path (-276.8 ps) is a parity bit of the pointer
SRAM's write data on a full adder cell with 21 fF of load, which placement
resizes; every other path was within -75 ps.

====================== ======== ======== =========== =================
Synthesis at 1.0 ns    Cells    Area     Worst slack Note
                                (um2)    (ps)
====================== ======== ======== =========== =================
RVT LVT (A's list)     35,866   18,069.6 -276.8      kept
LVT RVT                35,866   18,069.6 -276.8      same netlist
RVT LVT SLVT           35,783   18,061.1 -276.8      TNS -3,489 ps
LVT SLVT               --       --       --          no RVT ICG or NOR2
                                                     for the kept cells
====================== ======== ======== =========== =================

2 Results
=========

The flow figures and the whole sign-off run of the final database
(``signoff run signoff/almach_csw_1g.toml -j 8``, 14 minutes) are listed
below.

=============================== ============= =============== ===============
Figure                          Global route  Final (flow)    Sign-off
=============================== ============= =============== ===============
Setup, func, SS                 +5.1 ps       +17.9 ps        +20.7 ps
Hold, SS / FF                   +21.7 / +6.2  +22.0 / +7.7    +24.7 / +6.8
Setup, shift, SS                --            +706.8 ps       +711.9 ps
Cells, SLVT share               44,330, 0.46% 44,403, 0.46%   44,403
Hold buffers                    --            3,117           --
Power, static drop VDD / VSS    --            --              75.04 mW,
                                                              2.60% / 2.47%
=============================== ============= =============== ===============

The sign-off command passed 25 checks, frozen (A's pins, pin order and
outline), slack, electrical, clocks, power, drop, DRC and LVS among them, and
failed bench, gatesim, coverage, mutants and record::

  FAIL  bench        14 of 16 items passed, 192 s
        fail run/test=b_ring: BENCH FAIL 3 mismatches, after: MISMATCH 58260.30 ns cycle 58260 ring: address 18 data expected 00000031 seen 00000032
        fail run/test=b_ring_reset: BENCH FAIL 1 mismatches, after: MISMATCH 1040.30 ns cycle 1040 ring: no answer to address 1a by cycle 1032
  SIGNOFF FAIL almach_csw_1g (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

The two runs time their ring accesses in cycles of a 1.25 ns clk and fail
at 1.0 ns on the same RTL that passes them at 1.25 ns (testbench README,
Section 6.5). Coverage and mutants refuse to start while a run fails, and
the gate-level runs fail on the same two runs. The throughput figure is
125.0 Mcells/s and the latency 21 cycles. The record had no row for the
level yet.

3 Diagnosis
===========

The worst setup path runs from ``frame_sync`` (500 ps outside) into the
arbiters' round registers, nine cells of RVT and LVT that repair left alone
because they met by a few ps. The repair steps aim at A's margins (5 ps
after the tree, 0 on the global routes), which leave the paths that meet
with nothing in hand against the spread between the flow's and sign-off's
timers. The trial needed 3,117 hold buffers against A's 1,631, and ends at
+7.7 ps of hold at FF like A.

The drop of 2.60% lies at one node of the pointer SRAM, whose 1.25 mW of
the specification enters the grid there. The worst standard cell sees 1.31%.
A's 2.08% at 1.0 mW scales to the same figure.

4 A and B Unchanged
===================

The constraints gained the period variable and the flow the grade's
folders. A was rebuilt by ``make place final THREADS=8`` and B by ``make
b-synth b-final THREADS=8`` on the same build. Both final DEFs and netlists
are byte for byte those of release 1.0 (R-013), listed below.

====== ============================ =================================
Level  File                         MD5 (as in R-013)
====== ============================ =================================
A      final DEF                    eeb61a2d7dd4377c21472dd8bbcc4167
A      final netlist                11aa17e8dda9bc0d477c4d72e1d1c67c
B      final DEF                    d2d5e096be111b2f5451c2dd65c6e82c
B      final netlist                d69b5a6339b3db58af00bfcb209497fc
====== ============================ =================================

The first grade run wrote its final files into A's folder, because the
checks' make file set that folder again after the flow's. The line was
removed (1837766) and A's folder rebuilt, with the figures above.
