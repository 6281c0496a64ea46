.. ============================================================================
.. r019_release_1_1.rst  --  make signoff of release 1.1
.. ============================================================================

==================================
R-019 Sign-off of Release 1.1
==================================

1 Run
=====

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean
clone of commit 8bb21c3 with an empty build folder, in 59 min 27 s. It built
A from the sources to GDS, B by its two ECO scripts on A's routed database
and the 1 GHz grade by the flow from B's sources, then ran the sign-off
command on each level and every own check on the final files. A and B ran
with the release bars. ``tb/pending`` lists open items of the grade, so the
grade ran without them. ``make ci`` ran on another clean clone of the same
commit at the same time, as CI runs it, and gave 19 passed, 0 failed in 13
minutes.

2 Results
=========

The command ended as below::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN almach_csw_1g (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ==== grade_1g_ring_gates passed
  SIGNOFF OPEN: almach_csw_1g

All 28 own checks passed: build, eco, b_build, grade_1g_build, floorplan,
targets, scan_flush, xcheck, equivalence, stop_gates, b_trial,
b_sticky_trial, b_sticky_read, b_sticky_unpatched, clock_report,
b_scan_flush, b_xcheck, b_equivalence, b_equivalence_stop, b_equivalence_a,
b_spares, grade_1g_floorplan, grade_1g_targets, grade_1g_scan_flush,
grade_1g_xcheck, grade_1g_equivalence, grade_1g_ring_bench and
grade_1g_ring_gates. The grade's open items are those that ``tb/pending``
lists, from the two locked ring runs timed for a 1.25 ns clk (R-015).

The final DEFs and netlists are listed below. A's and B's are those of
release 1.0 (R-013) and the grade's those of R-018.

====== ============================ =================================
Level  File                         MD5
====== ============================ =================================
A      final DEF                    eeb61a2d7dd4377c21472dd8bbcc4167
A      final netlist                11aa17e8dda9bc0d477c4d72e1d1c67c
B      final DEF                    d2d5e096be111b2f5451c2dd65c6e82c
B      final netlist                d69b5a6339b3db58af00bfcb209497fc
1 GHz  final DEF                    301a23e0f4cd4f8f8de7b71f16a430c7
1 GHz  final netlist                3f9d961d4e2630c233ebde40c0b09899
====== ============================ =================================

The figures of the three levels are listed below.

=============================== ================ ================ ================
Figure                          A                B                1 GHz grade
=============================== ================ ================ ================
Setup, func, SS / TT / FF (ps)  +142.3 / +324.6  +142.0 / +324.5  +75.8 / +195.0
                                / +423.3         / +424.0         / +231.2
Setup, shift, SS (ps)           +914.1           +914.1           +710.7
Hold, SS / TT / FF (ps)         +25.6 / +15.5 /  +25.3 / +15.3 /  +15.9 / +11.8 /
                                +7.1             +7.1             +5.4
Power at SS                     60.19 mW         60.19 mW         74.85 mW
Static drop VDD / VSS           2.08% / 1.98%    2.08% / 1.98%    1.89% / 1.92%
Placed cells, cell area         43,133, 7,260.5  43,133, 7,260.5  44,021, 7,323.6
                                um2              um2              um2
Coverage, lines and branches    99.0%, 98.4%     99.0%, 98.4%     not measured
Mutants caught                  26 of 30,        26 of 30,        not drawn
                                19 of 20         19 of 20
Throughput, latency             100.0 Mcells/s,  100.0 Mcells/s,  125.0 Mcells/s,
                                21 cycles        21 cycles        21 cycles
=============================== ================ ================ ================

3 Not Covered
=============

The grade is not signed off. Its coverage and mutants were not measured,
because the command starts neither while a bench run fails. The hand-off
views of the three levels were built afterwards in the same clone (Section
4).

4 Hand-off
==========

``make handoff THREADS=4`` then built the views of A, B and the grade in the
same clone in 10 min 44 s, and all 77 of its checks passed. Among them, B's
and the grade's abstracts hold A's 621 PIN sections and outline (the grade's
file is identical to A's), the grade's 12 chains of 11,636 flops match the
stitching's list, and the grade's hand-off constraints read with its netlist
and parasitics give its final run's slacks::

  PASS chains: 12 chains of 11636 flops traced on the database, as the stitching listed them
  PASS sdc func slow setup: OpenSTA +74.86 ps, +74.86 on the final run's constraints (+0.00)
  PASS sdc func fast hold: OpenSTA +7.72 ps, +7.72 on the final run's constraints (+0.00)
  PASS pins: build/handoff/1g/almach_csw.lef holds the 621 PIN sections, outline (SIZE 189.108 BY 225.99) and obstructions of build/handoff/almach_csw.lef
