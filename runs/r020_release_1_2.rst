.. ============================================================================
.. r020_release_1_2.rst  --  make signoff of release 1.2
.. ============================================================================

==================================
R-020 Sign-off of Release 1.2
==================================

1 Run
=====

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean
clone of commit b887359 with an empty build folder, in 66 min 7 s. It built A
from the sources to GDS, B by its two ECO scripts on A's routed database and
the 1 GHz grade by the flow from B's sources, then ran the sign-off command on
each level and every own check on the final files. ``tb/pending`` lists no
open item, so all three levels ran with the release bars. ``make ci`` ran on
another clean clone of the same commit at the same time, as CI runs it, and
gave 20 passed, 0 failed in 16 min 38 s.

The grade's bench runs B's twelve runs with ``g1_ring``, ``g1_ring_reset``
and ``g1_latency_parity`` in the place of ``b_ring``, ``b_ring_reset`` and
``b_latency`` (testbench README, Section 6.5). Nothing else changed for A and
B since R-019 but documents and the own checks: ``make bench-powerup``
(finding R25) was added, and ``grade-1g-ring-bench`` and
``grade-1g-ring-gates`` were removed, since the sign-off command now runs
those vectors.

2 Results
=========

The command ended as below::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ==== powerup passed
  SIGNOFF PASS

Each level's report holds ``"release": true``. All 27 own checks passed:
build, eco, b_build, grade_1g_build, floorplan, targets, scan_flush, xcheck,
equivalence, stop_gates, b_trial, b_sticky_trial, b_sticky_read,
b_sticky_unpatched, clock_report, b_scan_flush, b_xcheck, b_equivalence,
b_equivalence_stop, b_equivalence_a, b_spares, grade_1g_floorplan,
grade_1g_targets, grade_1g_scan_flush, grade_1g_xcheck, grade_1g_equivalence
and powerup.

The final DEFs and netlists are listed below. All six are those of R-019
byte for byte, so A's and B's are also those of release 1.0 (R-013).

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

The figures of the three levels are listed below. Only the grade's coverage
and mutants are new.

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
Coverage, lines and branches    99.0%, 98.4%     99.0%, 98.4%     99.0%, 98.4%
Mutants caught                  26 of 30,        26 of 30,        26 of 30,
                                19 of 20         19 of 20         19 of 20
Throughput, latency             100.0 Mcells/s,  100.0 Mcells/s,  125.0 Mcells/s,
                                21 cycles        21 cycles        21 cycles
=============================== ================ ================ ================

The grade's coverage is 600 of 606 lines and 251 of 255 branches. The
uncovered points are those of B: the carries into the upper halves of
``IN_CELLS``, ``OUT_CELLS`` and ``DROPS``, and the ring node's wait for a
falling acknowledge. Its mutants are the default draw, the same as B's; mutant
20 (bit 12 of ``OUT_CELLS`` 7 toggling) is caught by ``g1_latency_parity``,
and the survivors are numbers 0, 15, 23, 27 and 93, as in A and B.

3 Not Covered
=============

Finding R25 is met by a rule of the chip's reset order, not in the RTL, and
``make bench-powerup`` shows it on the RTL alone. The hand-off views of the
three levels were built afterwards in the same clone (Section 4).

4 Hand-off
==========

``make handoff THREADS=4`` then built the views of A, B and the grade in the
same clone in 12 min 12 s, and all 77 of its checks passed. Each corner's
timing view is written in a session of its own: the first entry of the rise
table of the grade's ``out_valid[0]`` reads 428.0, 311.8 and 247.9 ps in the
slow, typical and fast views. The grade's abstract is identical to A's, its 12
chains of 11,636 flops match the stitching's list, and its hand-off
constraints read with its netlist and parasitics give its final run's
slacks::

  PASS chains: 12 chains of 11636 flops traced on the database, as the stitching listed them
  PASS sdc func slow setup: OpenSTA +74.86 ps, +74.86 on the final run's constraints (+0.00)
  PASS sdc func fast hold: OpenSTA +7.72 ps, +7.72 on the final run's constraints (+0.00)
  PASS pins: build/handoff/1g/almach_csw.lef holds the 621 PIN sections, outline (SIZE 189.108 BY 225.99) and obstructions of build/handoff/almach_csw.lef
