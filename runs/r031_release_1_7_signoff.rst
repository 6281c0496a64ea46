.. ============================================================================
.. r031_release_1_7_signoff.rst  --  Release 1.7 signed off in one run
.. ============================================================================

==========================================
R-031 Release 1.7 Signed Off in One Run
==========================================

1 Purpose
=========

The release run of release 1.7 (R-030) ended ``SIGNOFF FAIL`` on E's
equivalence self-test, whose pattern was mended afterwards and passed alone,
and the whole run was not repeated. ``make handoff`` had run only in a work
tree, and the integration notes still gave the views, power and drop of the
layouts that release 1.7 replaced. This run repeats ``make signoff`` once on a
clean clone and builds the views in the same clone, and the README and the
integration notes take their layout figures from it. No RTL, constraint,
flow or layout changed.

2 Sign-off
==========

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone
of commit 33a88c7 with an empty build folder, alone on this session's
machine, in 77 min 9 s. Every final DEF and netlist is byte for byte that of
R-030, listed below by the first eight characters of its MD5 sum.

=============== ========== ==========
Level           DEF        Netlist
=============== ========== ==========
A               eeb61a2d   11aa17e8
B               bcb86ecf   1a66692c
C               6ca10e7b   7eaadeb2
1 GHz grade     ac32868c   a062654d
Grade's C       d5817014   1efe9755
D               5dc2d62f   ddf980bb
E               8b805873   2421af4e
=============== ========== ==========

Every level ran with the release bars, and the run ended as follows::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_e: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN: realign_a mend_a

Of the 109 own checks, 107 passed, ``e_verify_selftests`` among them (60 s),
and A's realignment runs and its runs of the three tests were open as
``tb/pending`` lists them. The record group passed on every level, so every
sign-off figure equals R-030's.

3 Hand-off Views
================

``make handoff`` then ran in the same clone in 20 min 19 s and ended with
exit 0: 197 check lines passed and none failed over the seven levels' view,
chain, constraint, pin and spare checks. ``make handoff-1g-ports``, which
``make handoff`` does not call, wrote the grade's port wire report in the
same clone. The views of A equal the figures that the integration notes gave
from A's earlier views. The figures that moved are those of the layouts that
release 1.7 changed, for example:

======================================== ================== ==================
Figure                                   Before             R-031
======================================== ================== ==================
B ``frame_sync`` setup arc, SS (ps)      within 0.1 of A's  375.0 (A 293.0)
C ``frame_sync`` setup arc, SS (ps)      within 0.2 of A's  389.4
B, C ``clk`` minimum period, SS (ps)     A's 1,112.7        1,175.9, 1,196.5
Grade ``clk`` insertion, SS (ps)         157.5, 270.4       123.3, 250.0
Grade ``clk`` minimum period, SS (ps)    923.5              932.6
Grade worst port setup, SS (ps)          +74.8 ingress      +73.7 ingress
Grade drop VDD, VSS (%)                  1.89, 1.92         1.89, 1.93
D drop VSS (%)                           1.08               1.09
E power (mW)                             47.26              47.20
E gated SRAM pins ahead at SS (ps)       60.0 to 73.7       61.1 to 73.8
======================================== ================== ==================

Two queries were made by hand on the hand-off files to word the notes. An
OpenSTA run on B's and C's hand-off netlists and parasitics with their
constraints gave the worst path between registers at each corner: it ends
in an output arbiter and passes no SRAM, and at SS it runs from
``u_queue.uncommitted[252]`` through the column change's ``spare_036_ao22``
into ``u_arbiter_7.after_cur[7]`` (+81.7 ps in B, +63.2 ps in C). The
sign-off command's setup report of B and C shows the same ``frame_sync``
path in both, with the OR3 ``_52816_`` ahead of that AO22 driving 5.56 fF in
C against 3.84 fF in B::

  B:  2   3.8376  0.0512  0.0702  0.9672 v _52816_/Y (OR3x1_ASAP7_75t_R)   slack 0.0574
  C:  2   5.5814  0.0696  0.0794  0.9755 v _52816_/Y (OR3x1_ASAP7_75t_R)   slack 0.0439

4 Repeat on the Documents Commit
================================

The integration notes, the README and this record were then committed, and
the same three commands ran again on a clean clone of 4c0dccb, which differs
from 33a88c7 only in ``doc/integration.rst``, ``README.rst`` and ``runs/``.
``make signoff`` took 80 min 47 s and ended with the same eight verdict
lines and the same 107 own checks passed. Every final DEF and netlist had
the sums above, and every check report and timing view of ``make handoff``
(1206 s, 197 check lines passed) and the grade's port wire report were byte
for byte those of the first clone.

5 Not Run
=========

The example of an AO32 delay that differs between OpenSTA and the layout
tool was not reproduced, so the integration notes no longer give its two
numbers. The view's minimum period of B (1,175.9 ps at SS) lies 7.6 ps above
what the OpenSTA query's worst register path implies, and the difference was
not examined. E's hold at FF (+0.1 ps) and the difference between the
flow's timer and the sign-off command on E's input ports stay as R-030 left
them. A ships unchanged, and its two own checks stay open.
