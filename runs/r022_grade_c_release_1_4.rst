.. ============================================================================
.. r022_grade_c_release_1_4.rst  --  The grade's C stepping and release 1.4
.. ============================================================================

===========================================================
R-022 The Grade's C Stepping and Sign-off of Release 1.4
===========================================================

1 Run
=====

The grade's C was made from the grade's routed database of R-021 (its final
DEF and netlist unchanged since R-018) by ``make c-synth c-final GRADE=1g
THREADS=8``. C's two scripts ran in order as flow variant ``c`` under
``build/1g/orfs``: ``flow/eco_c_arm.tcl`` on the grade's ``6_final.odb`` and
``flow/eco_c_id.tcl`` on its result, with the grade's constraints at 1.0 ns
and ``ECO_ID_BITS`` set to 1 and 2. Each change took about 15 s on 8
threads, and the final report and GDS merge about a minute.

The first trial of the ID change set bits 1 and 3 of the stepping field with
an AO22 in series at each answer bit's D pin, as C does. Its own timing run
gave the lines below, against 74.8 ps of worst setup before the change::

  id_answer        setup slow    74.2, hold fast   50.0 ps
  id_answer_3      setup slow    71.4, hold fast   74.0 ps
  after    setup slow    71.4 (TNS      0.0), hold slow   16.1, hold fast    7.7 ps

The read path into ``answer_data`` has 136 to 146 ps at 1.0 ns, and the
AO22 and its wires cost 62 and 71 ps, so the trial cut the grade's worst
setup by 3.4 ps. Bits 0 to 2 end in an OAI22 that selects the read data or
the held value by the made term, and bit 3 in an AO32 with no such input.
The ID script therefore keeps C's way where the D pin has 80 ps to spare and
otherwise replaces the OAI22's hold factor by the AO22, off the read path,
after checking on its vectors that D then reads its old value or the ID term.
The stepping field became 6 (bits 1 and 2), and C's own run of the changed
script rebuilt C's final DEF and netlist byte for byte (MD5 1c747543 and
8b2d81d9).

2 Spares Used
=============

The arming change took the free cluster nearest to ``u_ring.armed`` whose
first flop does not end a scan chain. ``spare_063`` was passed over for that
reason, and ``spare_036`` was taken, 9.2 um from ``armed``, with its NAND2
for the arming term. The ID change found the address 0x00 decode in
complement alone, which the hold factor takes as it stands, so no inverter
was needed. The spares used are listed below.

================= ======================================== ==========================================
Spare             Function                                 Taps in the grade
================= ======================================== ==========================================
spare_036_flop0   ``ring_rst_n`` synchronizer, first stage ``port_ring_rst_n4288`` (port buffer)
spare_036_flop1   second stage, D from the first's QN      none
spare_036_nand2   arming held while the request is high    request synchronizer's QN (``_11277_``)
                  or ``ring_rst_n`` low
spare_116_ao22    hold factor of ``answer_data[1]``'s      made (``_17058_``), address 0x00 decode
                  OAI22                                    in complement (``net1829``), made in
                                                           complement (``net1370``), held value
                                                           (``_00068_``)
spare_117_ao22    hold factor of ``answer_data[2]``'s      the same, held value (``_00069_``)
                  OAI22
================= ======================================== ==========================================

The arming change rerouted 7 nets and the ID change 9, and ``make c-spares
GRADE=1g`` counts 3 and 2 spare gates of 30.

3 Results
=========

The ECO records give the lines below, timed on each change's own extraction::

  arm: before   setup slow    74.8 (TNS 0.0), hold slow   16.1, hold fast    7.7 ps
  arm: after    setup slow    74.8 (TNS 0.0), hold slow   16.1, hold fast    7.7 ps
  spare_036_flop0_scan setup slow   820.0, hold fast   21.8 ps
  arm_held             setup slow   762.8, hold fast   49.1 ps
  port_ring_rst_n4288  setup slow   891.0 ps
  id: after     setup slow    74.8 (TNS 0.0), hold slow   16.1, hold fast    7.7 ps
  id_answer            setup slow   446.9, hold fast   57.8 ps
  id_answer_2          setup slow   436.7, hold fast   65.5 ps

The 820.0 ps through the first flop's output is its path to the scan input
of the next flop on its chain. ``make mtbf`` gives 823.0 ps to the second
stage, which the configuration and the specification, Section 18.3, use.

The grade's figures below come from R-021 and the grade's C's from the whole
sign-off run of the level on the development build with ``--record``
(``build/1g_c/signoff_record``), which the release run repeated.

=============================== ==================== ====================
Figure                          Grade                Grade's C
=============================== ==================== ====================
Setup, func, SS / TT / FF       +75.8 / +195.0 /     +75.8 / +195.0 /
                                +231.2 ps            +230.9 ps
Hold, func, SS / TT / FF        +15.9 / +11.8 /      +15.9 / +11.8 /
                                +5.4 ps              +5.8 ps
Setup, shift, SS                +710.7 ps            +710.0 ps
Power, b_workload, SS           74.8507 mW           74.8509 mW
Static drop, worse rail         1.9248% (12.126 mV)  1.9248% (12.126 mV)
Router violations, DRC          0, 0                 0, 0
Wire on M8 and M9               0                    0
Cells added, removed, moved,    --                   0, 0, 0, 0
resized against the grade
Nets rerouted against the grade --                   18
Coverage, lines and branches    99.0%, 98.4%         99.0%, 98.4%
Mutants caught                  26 of 30, 19 of 20   27 of 30, 19 of 20
=============================== ==================== ====================

The goals of the configuration hold setup at SS in func to 0.0758 ns, hold at
SS and FF to 0.0158 and 0.0054 ns, power to 74.86 mW and the drop to
1.9248%, the grade's figures cut at the digit that sign-off prints, and all
twelve goals passed. The netlist after the arming change is equivalent to A's
RTL with B's two RTL patches and the arming patch (``make c-equivalence-arm
GRADE=1g``), and the final netlist to the grade's C RTL (``make
c-equivalence GRADE=1g``). The scan flush passes on all 12 chains, and the
four-state check finds no control output unknown.

Setup at FF is 0.38 ps below the grade's, on the port path from
``u_queue.grant[7]`` to the output ``grant[7]``. Sign-off counts port budgets
from the register nearest the mean clock arrival, which at FF changed from
``u_queue.length[524]`` to ``u_column_1.rd_word[88]``. The path's cells and
delays are the grade's, and only the reference moved::

  grade      1.1686 ^ u_queue.length[524]$_SDFFE_PP0P_/CLK    0.2312 slack
  grade's C  1.1683 ^ u_column_1.rd_word[88]$_DFF_P_/CLK      0.2308 slack

The same move gives the worst hold at FF, from ``in_data[3]``, 0.4 ps more
(+5.8 against +5.4 ps). In mode shift the worst setup path, from
``u_ring.packet[12]`` to ``u_ring.access_addr[4]``, is 0.6 ps slower, because
the inverter ``_41288_`` on it drives 3.3009 fF against 3.2793 fF, the
coupling of a neighbouring net that the change routed again. Setup at SS in
func, hold at SS and FF, power and drop are the grade's or better.

4 Release Run
=============

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` then ran on a clean
clone of commit 029ae9f with an empty build folder, in 114 min 24 s. It built
A from the sources to GDS, B by its two ECO scripts on A's routed database, C
by its two on B's, the 1 GHz grade by the flow from B's sources and the
grade's C by C's two scripts on the grade's routed database, then ran the
sign-off command on each level and every own check on the final files.
``tb/pending`` lists no open item, so all five levels ran with the release
bars. ``make ci`` ran on a clean clone of commit 91c8a41 beside the first
half of that run, as CI runs it, and gave 25 passed, 0 failed in 21 min 1 s.

The command ended as below::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ==== release_selftests passed
  SIGNOFF PASS

Each level's report holds ``"release": true``. The grade's C record check
compared its figures with the row that the development run above wrote. All
50 own checks passed: the 38 of R-021 and grade_1g_c_build,
grade_1g_c_scan_flush, grade_1g_c_xcheck, grade_1g_c_equivalence,
grade_1g_c_equivalence_arm, grade_1g_c_spares, grade_1g_c_ring_id,
grade_1g_c_proofs, powerup_limit, mtbf, grade_1g_c_selftests and
release_selftests. The rows powerup, c_powerup_gates and c_gates_four_state
ran the grade's C as well as C. The survivors' proofs on the grade's C RTL
all ended proved, in 522 s on 8 threads, as listed below.

=========================== ===================== ======== =============
Mutant                      Prover                Time (s) Verdict
=========================== ===================== ======== =============
arbiter_left_reset          equivalence checker   1        proved
queue_last_visible          equivalence checker   79       proved
queue_visible_list0         equivalence checker   28       proved
queue_late_list_reset       SymbiYosys            225      proved
queue_uncommitted           SymbiYosys            189      proved
=========================== ===================== ======== =============

The final DEFs and netlists are listed below. A's, B's, C's and the grade's
are those of R-021 byte for byte, and the grade's C's are those of the
development build.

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
========== ============================ =================================

The figures of the five levels are listed below. A's, B's, C's and the
grade's equal R-021's, and the grade's C's equal those of the development
run.

=============================== ============ ============ ============ ============ ============
Figure                          A            B            C            1 GHz grade  Grade's C
=============================== ============ ============ ============ ============ ============
Setup, func, SS / TT / FF (ps)  +142.3 /     +142.0 /     +141.1 /     +75.8 /      +75.8 /
                                +324.6 /     +324.5 /     +326.3 /     +195.0 /     +195.0 /
                                +423.3       +424.0       +423.3       +231.2       +230.9
Setup, shift, SS (ps)           +914.1       +914.1       +914.1       +710.7       +710.0
Hold, SS / TT / FF (ps)         +25.6 /      +25.3 /      +24.4 /      +15.9 /      +15.9 /
                                +15.5 / +7.1 +15.3 / +7.1 +16.4 / +7.1 +11.8 / +5.4 +11.8 / +5.8
Power at SS                     60.19 mW     60.19 mW     60.19 mW     74.85 mW     74.85 mW
Static drop, worse rail         2.08%        2.08%        2.08%        1.92%        1.92%
Placed cells                    43,133       43,133       43,133       44,021       44,021
Coverage, lines and branches    99.0%,       99.0%,       99.0%,       99.0%,       99.0%,
                                98.4%        98.4%        98.4%        98.4%        98.4%
Mutants caught                  26 of 30,    26 of 30,    27 of 30,    26 of 30,    27 of 30,
                                19 of 20     19 of 20     19 of 20     19 of 20     19 of 20
Throughput, latency             100.0        100.0        100.0        125.0        125.0
                                Mcells/s, 21 Mcells/s, 21 Mcells/s, 21 Mcells/s, 21 Mcells/s, 21
                                cycles       cycles       cycles       cycles       cycles
=============================== ============ ============ ============ ============ ============

The grade's C mutants are the default draw. As in C, the command proved
mutant 27 equivalent, so it counts 27 of 30 with survivors 0, 15, 23 and 93.
``make mtbf`` in the same run gave the synchronizer figures of the
specification, Section 18.3, unchanged.

5 Hand-off
==========

``make handoff THREADS=4`` then built the views of A, B, C, the grade and the
grade's C in the same clone in 23 min 43 s, and all 136 of its check lines
passed, with none failing. The grade's C views stand in
``build/handoff/1g_c``. Its own abstract is identical to the grade's, its 12
chains of 11,636 flops are the grade's flop for flop, its hand-off
constraints read with its netlist and parasitics give its final run's
slacks, and its spare map holds the grade's clusters with its five uses::

  PASS lib almach_csw_slow.lib: 619 ports, 1239 arcs
  PASS sdc func slow setup: OpenSTA +74.86 ps, +74.86 on the final run's constraints (+0.00)
  PASS sdc func fast hold: OpenSTA +7.71 ps, +7.71 on the final run's constraints (+0.00)
  PASS pins: build/handoff/1g_c/check/pins/almach_csw.lef holds the 621 PIN sections, outline (SIZE 189.108 BY 225.99) and obstructions of build/handoff/1g/almach_csw.lef
  PASS spares: the grade's map marks no spare as used
  PASS spares: 5 used by 1g C (3 by arm, 2 by id), free in the grade's map
  PASS chains: build/handoff/1g_c/almach_csw.v holds the 12 chains of 11636 flops of build/1g/final/almach_csw.v, flop for flop in the same order

``make ci`` ran again on a clean clone of commit 7f08495, beside the hand-off,
and gave 25 passed, 0 failed in 22 min 47 s. The steps added for the grade's
C (its ID reads and the power-up limit) take seconds. Its bench, coverage and
mutants (about 4 minutes on 4 threads) were kept out of CI and run in ``make
signoff`` with the sign-off of its level, so that CI stays near the 20 to 21
minutes of R-021. Both runs shared the machine with other work. A last run
on a clean clone of commit 5ca36ae, alone on the machine, gave 25 passed, 0
failed in 20 min 49 s.

6 What Failed or Is Open
========================

The first trial of the ID change, with the AO22 in series at the D pins of
bits 1 and 3, cut the grade's worst setup from 74.8 to 71.4 ps in its own
timing run and was replaced before sign-off (Section 1). No sign-off run was
made of it.

Setup at FF and in mode shift is below the grade's by 0.38 and 0.6 ps, as
Section 3 explains. Neither is among the figures that the grade's C must
hold, and the port budgets' reference and a neighbour's coupling are their
causes, not the changed paths. Hold at FF is 0.4 ps better for the same
first reason.

The MTBF figures are estimates. tau and T0 are taken as constants of the
kit's SS Liberty, no characterization of the flops' resolution was made, and
the edge rates are assumptions. The grade's clk reset synchronizer comes to
about four months at 25 MHz of ``rst_n`` edges, against about 25 years for
the ring node's two clk synchronizers, because its first stage is clocked 68
ps late and drives the second through an inverter. It is the grade's own,
unchanged in its C, and is listed as a weakness.

The equivalence checker was not run on the grade's C final netlist against
the grade's RTL. The difference is shown on the RTL by ``make c-ring-id
GRADE=1g``, whose ring runs fail on the grade's RTL at the four ID reads
alone, and the grade's C netlist runs ``g1c_ring`` in four states. The
grade's C bench, coverage and mutants run in ``make signoff`` with the
sign-off of its level, and not in CI.

No layout picture was made of the grade's C. Nothing below M1 changed, so
the grade's (``doc/images/almach_csw_1g_routed.png``) shows its cells, and
the five rewired spares and 18 rerouted nets are too small to see at that
scale.
