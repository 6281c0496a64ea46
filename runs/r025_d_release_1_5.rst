.. ============================================================================
.. r025_d_release_1_5.rst  --  Release 1.5 with the D stepping
.. ============================================================================

==========================================
R-025 Sign-off of Release 1.5 with D
==========================================

1 Run
=====

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean
clone of commit f01a8a9 with an empty build folder, in 152 min 23 s. It built
A from the sources to GDS, B by its two ECO scripts on A's routed database, C
by its two on B's, the 1 GHz grade by the flow from B's sources, the grade's
C by C's two scripts on the grade's routed database, and D by the flow from
its patched sources with its own settings, then ran the sign-off command on
each level and every own check on the final files. ``tb/pending`` lists no
open item, so all six levels ran with the release bars.

The command ended as below::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ==== d_verify_selftests passed
  SIGNOFF PASS

Each level's report holds ``"release": true``. D's record check compared its
figures with the row that R-024 wrote. All 63 own checks passed: the 50 of
R-022 and d_build, d_floorplan, d_targets, d_scan_flush, d_xcheck,
d_equivalence, d_powerup, d_powerup_gates, d_gates_four_state, d_ring_id,
d_proofs, d_selftests and d_verify_selftests. The rows floorplan and
targets sample the spare reach as the target check now does (design
review, CD5), and d_selftests holds the placement checks' new self-test
with an SRAM off its grid. The survivors' proofs on D's RTL all ended
proved, in 534 s on 8 threads, as listed below.

=========================== ===================== ======== =============
Mutant                      Prover                Time (s) Verdict
=========================== ===================== ======== =============
arbiter_left_reset          equivalence checker   1        proved
queue_last_visible          equivalence checker   91       proved
queue_visible_list0         equivalence checker   26       proved
queue_late_list_reset       SymbiYosys            245      proved
queue_uncommitted           SymbiYosys            171      proved
=========================== ===================== ======== =============

2 Layouts
=========

The final DEFs and netlists are listed below. A's, B's, C's, the grade's
and the grade's C's are those of R-022 byte for byte, and D's are those of
the development build of R-023 and R-024.

========== ============================ =================================
Level      File                         MD5
========== ============================ =================================
A          final DEF                    eeb61a2d7dd4377c21472dd8bbcc4167
A          final netlist                11aa17e8dda9bc0d477c4d72e1d1c67c
B          final DEF                    d2d5e096be111b2f5451c2dd65c6e82c
B          final netlist                d69b5a6339b3db58af00bfcb209497fc
C          final DEF                    1c7475436e2322360b529411357e0031
C          final netlist                8b2d81d97d4eefff91f694184f42a047
1 GHz      final DEF                    301a23e0f4cd4f8f8de7b71f16a430c7
1 GHz      final netlist                3f9d961d4e2630c233ebde40c0b09899
Grade's C  final DEF                    c41eb374242cfd4cfaa12419e8d5ea3e
Grade's C  final netlist                ff532e8f600d235959f09ace2e761a65
D          final DEF                    c75b4ff637736f3ee3681570ecb05114
D          final netlist                97ec692762f24bf34dbcc7c329c86ee4
========== ============================ =================================

3 Results
=========

The figures of D against A are listed below. A's, B's, C's, the grade's and
the grade's C's equal R-022's, and D's equal R-024's.

=============================== ==================== ====================
Figure                          A                    D
=============================== ==================== ====================
Die area                        42,736.5 um2         34,157.1 um2 (-20.1%)
Utilization, floorplan / routed 46.0% / 48.2%        57.7% / 60.4%
Setup, func, SS / TT / FF (ps)  +142.3 / +324.6 /    +149.3 / +325.1 /
                                +423.3               +421.8
Setup, shift, SS (ps)           +914.1               +982.9
Hold, func, SS / TT / FF (ps)   +25.6 / +15.5 / +7.1 +24.1 / +16.6 / +6.8
Power at SS, sustained load     60.19 mW (workload)  60.10 mW (b_workload)
Static drop, VDD / VSS          2.08% / 1.98%        1.31% / 1.08%
Placed cells                    43,133               43,175
Spare clusters, share, reach    118, 2.35%, 18.9 um  90, 1.79%, 18.9 um
Router violations, DRC          0, 0                 0, 0
Coverage, lines and branches    99.0%, 98.4%         99.0%, 98.4%
Mutants caught                  26 of 30, 19 of 20   27 of 30, 19 of 20
Throughput, latency             100.0 Mcells/s, 21   100.0 Mcells/s, 21
=============================== ==================== ====================

D's power is taken over C's sustained workload (``b_workload``), on which C,
with A's layout, also gives 60.19 mW, so the 0.09 mW fall is the layout's.
A's spare reach is now 18.9 um, against 18.5 um in R-022, because the
target check samples the column centrelines and the core edges as well
(design review, CD5). A's layout is unchanged. Power, drop and the paths
through the SRAMs rest on the SRAMs' stated power and typical-only views,
and are estimates.

4 Hand-off and CI
=================

``make handoff`` then ran in the same clone in 24 min 3 s and built the
views of all six levels, D's in ``build/handoff/d`` with its own abstract.
All 166 of its check lines passed, 30 more than in R-022, for D's views,
chains, constraints, pins and spare map.

``make ci`` ran on a clean clone of commit f01a8a9 beside the first half of
the release run, with its sign-off runs held to 4 threads, and gave 32
passed, 0 failed in 27 min 14 s. An earlier clean clone of d805173 had
failed four D steps, because the placement checks refused D's SRAMs as off
the row grid. D's floorplan places them on sites in x and on the M4 track
grid in y, and the checks now hold D's macros to that grid (commit e36efc9).
A last clean clone of cdf616d, whose later commits change only documents
and run records, ran ``make ci`` alone on the machine, as CI runs it, with
its sign-off runs on 8 threads, and gave 32 passed, 0 failed in 21 min 29
s, against R-022's 25 passed in 20 min 49 s before D's seven steps joined.
