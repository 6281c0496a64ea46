.. ============================================================================
.. r028_e_release_1_6.rst  --  Release 1.6 with the E stepping
.. ============================================================================

==========================================
R-028 Sign-off of Release 1.6 with E
==========================================

1 Run
=====

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean
clone of commit aa9d211 with an empty build folder, in 151 min 25 s. It
built A from the sources to GDS, B by its two ECO scripts on A's routed
database, C by its two on B's, the 1 GHz grade by the flow from B's
sources, the grade's C by C's two scripts on the grade's routed database,
and D and E by the flow from their patched sources with their own settings.
It then ran the sign-off command on the seven levels, two at a time on 7
threads each, while every own check ran on the final files. ``tb/pending``
lists no open item, so all seven levels ran with the release bars.

The command ended as below::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_e: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS

Each level's report holds ``"release": true``. E's record check passed its
20 items against the row that R-027 wrote, and its last lines read::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... die_area_um2=34157 ... power_mw=47.257 period_ns=1.25 setup_slack_ns=0.16981 hold_slack_ns=0.00682 ...

The sign-off runs took 1,717 s (E) to 2,232 s (C) each. All 79 own checks
passed: the 63 of R-025 and E's 16, e_build, e_floorplan, e_targets,
e_gate_checks, e_ring_id, e_vectors, e_equivalence_d, e_powerup,
e_powerup_gates, e_gates_four_state, e_scan_flush, e_xcheck, e_equivalence,
e_proofs, e_selftests and e_verify_selftests. The longest were d_proofs (903
s), grade_1g_c_proofs (680 s) and e_proofs (615 s). The survivors' proofs on
E's RTL all ended proved, as listed below.

=========================== ===================== ======== =============
Mutant                      Prover                Time (s) Verdict
=========================== ===================== ======== =============
arbiter_left_reset          equivalence checker   2        proved
queue_last_visible          equivalence checker   70       proved
queue_visible_list0         equivalence checker   40       proved
queue_late_list_reset       SymbiYosys            320      proved
queue_uncommitted           SymbiYosys            183      proved
=========================== ===================== ======== =============

2 Layouts
=========

The final DEFs and netlists are listed below. A's, B's, C's, the grade's,
the grade's C's and D's are those of R-025 byte for byte, and E's are those
of the development build of R-026 and R-027, which was made on another
machine of the same kind.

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
E          final DEF                    8b1c538369d384cb9d61d8a934f7573d
E          final netlist                09d003c2c9364e926961dda67c0809c4
========== ============================ =================================

3 Results
=========

The figures of E against D are listed below, both from this run. A's, B's,
C's, the grade's, the grade's C's and D's equal R-025's.

=============================== ==================== ====================
Figure                          D                    E
=============================== ==================== ====================
Die area                        34,157.1 um2         34,157.1 um2, D's
                                                     outline and pins
Utilization, floorplan / routed 57.7% / 60.4%        57.7% / 60.5%
Setup, func, SS / TT / FF (ps)  +149.3 / +325.1 /    +169.8 / +369.9 /
                                +421.8               +432.8
Setup, shift, SS (ps)           +982.9               +960.7
Hold, func, SS / TT / FF (ps)   +24.1 / +16.6 / +6.8 +17.9 / +13.4 / +6.8
Power at SS, b_workload         60.10 mW             47.26 mW (goal 50.0)
Static drop, VDD / VSS          1.31% / 1.08%        1.30% / 1.08%
SLVT share                      0.2%                 1.2%
Synthesized, placed cells       35,838, 43,175       35,880, 43,377
Spare clusters, share, reach    90, 1.79%, 18.9 um   91, 1.80%, 18.9 um
Scan chains                     12                   12
Router violations, DRC          0, 0                 0, 0
Coverage, lines and branches    99.0%, 98.4%         99.0%, 98.5%
Mutants caught                  27 of 30, 19 of 20   26 of 30, 19 of 20
Throughput, latency             100.0 Mcells/s, 21   100.0 Mcells/s, 21
=============================== ==================== ====================

The power by the sign-off command's groups is listed below, in mW. The
macros' group holds the SRAMs' views and the power that the limits state for
them. The eight cell SRAMs' views are summed from each level's instance
list (``power/instances.tsv``).

=============================== ======== ======== ========
Part                            D        E        Change
=============================== ======== ======== ========
Macros                          47.99    35.08    -12.92
of it, the eight cell SRAMs'    18.55    5.63     -12.92
views
of it, the pointer SRAM's view  4.44     4.45     +0.00
Clock network                   2.28     2.22     -0.06
Sequential                      5.97     5.97     0.00
Combinational                   3.86     3.99     +0.14
Total                           60.10    47.26    -12.84
Internal, switching, leakage    28.80,   15.89,
                                5.02,    5.05,
                                1.27     1.31
=============================== ======== ======== ========

Power, drop and the paths through the SRAMs rest on the SRAMs' stated power
and typical-only views, and are estimates.

R-027's table gave E's setup at FF as +460.0 ps. This run measured +432.8
ps on the same final DEF, and R-027's report was not kept on this machine,
so the cause of the difference is not known. The figures that the record
check compares, setup at SS, hold and power among them, are equal in both
runs. The figure of this run stands.

4 Hand-off and CI
=================

``make handoff`` then ran in the same clone, after commit ff2d381 had moved
E's views to ``build/handoff/e`` (a change of ``tools/handoff.mk`` alone),
in 49 min 18 s beside a CI run. It built the views of all seven levels, E's
with its own abstract, and all 197 of its check lines passed, 31 more than
in R-025: E's 25 view, chain and constraint lines, its four pin lines (D's
PIN sections, outline and obstructions held exactly, D's outline, E's DEF,
A's layers, edges and order) and its two spare lines. ``make
handoff-e-selftest handoff-e-pins-selftest handoff-e-spares-selftest`` then
passed in 18 s: the view checks refused E's truncated abstract and Liberty,
the abstract without ``scan_out[11]`` and chain 4 one flop short; the pin
check refused ``ring_out[0]`` moved by one M5 track, on that pin alone, an
outline one site wider and A's abstract; and the spare check refused a map
with a spare marked as used and one with a spare one site east. E's hand-off
figures are in the integration notes, Section 14.

``make ci`` ran on a clean clone of commit aa9d211 beside the first hour of
the release run and gave 41 passed, 0 failed in 36 min 19 s, and on a clean
clone of ff2d381 beside ``make handoff`` with 41 passed, 0 failed in 40 min
30 s. Both ran E's nine CI steps (``e_flow``, ``e_early``,
``e_floorplan``, ``e_targets``, ``e_scan_flush``, ``e_gate_checks``,
``e_ring_id``, ``e_powerup``, ``e_equivalence_d``).

A last clean clone of commit 126d049, whose changes after aa9d211 are the
hand-off folder and documents, ran ``make ci`` alone on the machine, as CI
runs it, and gave 41 passed, 0 failed in 36 min 19 s, against R-025's 32
passed in 21 min 29 s on the machine of that run. By the times of the build
folders, C's early sign-off ended 22.3 minutes after the start, D's at 28.6,
E's placement at 30.3 and E's early sign-off at 33.2, and the run ended at
36.3 after E's remaining steps, the power-up runs and the self-tests. E's
placement, early sign-off and placement checks stay in CI because design
review EP3 asks for them, and E's bench, coverage and mutants already run in
``make signoff`` alone. CI is therefore well above the 20 minutes aimed at,
and this is listed as an open item in the README.
