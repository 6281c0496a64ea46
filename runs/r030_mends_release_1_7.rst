.. ============================================================================
.. r030_mends_release_1_7.rst  --  Release 1.7, three RTL faults mended
.. ============================================================================

=====================================================
R-030 Release 1.7, Realignment and Ring Answer Mends
=====================================================

1 Faults and Tests
==================

Three faults of the RTL against the interface were shown by tests of their
own before any mend (commit d9fc817), each failing on A's RTL and, with the
same code, on every other level (design review, Section 13).

- A ``frame_sync`` at phase 2 has output 4 take in S and S+2. Column 1
  dequeues a cycle after its take and moves its list head a cycle after
  that, so the second take reads the old head. On A the take bench loses a
  later cell of output 4 in both phase 2 cases and ``released_was_held``
  fires; the realignment run of phase 2 with seed 7e57ab1e fails as in
  R-029.
- A ``frame_sync`` at phase 3 to 6, with an odd input that keeps the rule of
  ``grant`` and ``mem_full`` and two free locations left at the end of frame
  F-1, drops its frame N+1 cell: ``DROPS`` 1 on each of inputs 1, 3, 5 and
  7 in all 16 cases, and no drop at phases 1, 2 and 7.
- A clk reset that enters after the ring side's synchronizer has taken the
  acknowledge sets the not-done flag, and a second acknowledge after the
  reset rewrites it, inside the window in which the ring side loads the
  answer with no synchronizer. The ring bench's assertion fails 560,000
  times on A's node::

    ANSWER MISMATCH ... write, reset entering 5 clk edges after the acknowledge for 4 cycles,
    ring_clk shifted 0 ps: answer loaded as not done 1 ... taken from not done 0

The benches, cases and results are in the testbench README, Section 6.14.

2 Mends
=======

The mends are RTL patches in B's stack (commit 96414d9, ring answer revised
in 4958fbd). An output of column 1 makes no decision in the cycle after its
take, ``grant`` and ``mem_full`` are also registered in the cycle after an
off-phase ``frame_sync``, and the ring node's acknowledge and not-done flag
leave the clk reset. The cycle model takes the two queue rules for B and
later, and every vector file regenerates byte for byte.

The ring answer's first form left only the flag out of the reset and started
no access after a clk reset until the request had been seen low. It passed
the three tests on every level and B's bench, but an access raised during a
reset then waited for the ring side's 63-cycle time-out, and at 1.0 ns the
next access of the locked ``b_reset`` vectors came four cycles late::

  MISMATCH 6460.30 ns cycle 6460 ring: no answer to address b1 by cycle 6456

The grade's bench failed on it (15 of 16). The revised form also takes the
acknowledge out of the reset and leaves ``accessing`` as in A, so an
acknowledge that the ring side may be taking holds through the reset and no
second answer follows it, while an access not yet answered is answered not
done soon after the reset as before. With it the grade's bench passes all 16
runs and the three tests pass on every level from B on. A copy of B's node
with the flag out of the reset alone fails the ring bench (185,000
mismatches), as the issue expected.

3 Layout
========

B takes the mends as three metal-only changes after the stop and flag
changes on A's routed database, each found by logic function, routed in the
router's incremental mode with 0 violations and proved against A's RTL with
the patches up to it. The spares are 12 for the column change (7 AO22, 3
NAND2, 2 INV), 1 for the grant change (an AO22) and 2 for the answer change
(an AO22 and an AOI22). A first column script that chose cut pins on random
vectors alone gave a netlist that the proof refused (a difference at a cell
SRAM's address in frame 138), and was replaced by one that gates the cut
nets themselves. C takes its two changes on B's new database with the same
spares but for its ``ID`` gate. On the new grade the arming script first
took a cluster whose two flops hang on two clock leaves, which left 3.8 ps
of hold at FF on the synchronizer's second stage, so such clusters are now
passed over.

The grade, D and E were laid out again by the flow from their mended RTL.
E's first run with the mends stopped in the clock tree step, because no feed
from a buffer output brought column 0 row 0 into its windows (the nearest
of 80 tries 16.7 ps outside, at 44.9 ps ahead at SS and 27.4 ps at FF). A
gate can now also be fed from a net where it reaches a buffer of the next
level (commit 3c1678e), and every gate then landed at the first or second
try. A's final DEF is byte for byte that of R-029 with the new script.

The figures of each changed level before and after are listed below, from
the sign-off command (R-029 and this run).

=================== ============== ============== ============== ============
Level               Setup SS func  Hold SS, FF    Power (mW)     Drop VDD,
                    (ps)           (ps)                          VSS (%)
=================== ============== ============== ============== ============
B                   +142.0, +57.4  +25.3, +7.1;   60.19, 60.19   2.08, 1.98
                                   +24.6, +7.1                   as before
C                   +141.1, +43.9  +24.4, +7.1;   60.19, 60.19   as B
                                   +25.6, +7.1
1 GHz grade         +75.8, +70.4   +15.9, +5.4;   74.85, 75.07   1.89, 1.92;
                                   +22.0, +6.8                   1.89, 1.93
Grade's C           +75.8, +70.4   +15.9, +5.8;   74.85, 75.07   as the grade
                                   +22.0, +6.8
D                   +149.3, +234.4 +24.1, +6.8;   60.10, 60.05   1.31, 1.08;
                                   +16.3, +6.6                   1.31, 1.09
E                   +169.8, +196.6 +17.9, +6.8;   47.26, 47.20   1.30, 1.08;
                                   +4.5, +0.1                    1.31, 1.08
=================== ============== ============== ============== ============

B's setup falls on A's worst path class, from ``frame_sync`` through output
7's decision strobe into its rotation enable, which now passes the column
change's AO22 (66.5 ps in B, 88.3 ps in C, whose arming change reroutes nets
of the same region)::

  frame_sync -> input42 -> _48222_ (OA21) -> _52816_ (OR3) -> spare_036_ao22
    -> _52817_ ... -> u_arbiter_7.after_cur[7]/D     slack +60.4 ps (stage report)

E's hold at FF falls to +0.1 ps at sign-off on ``stop[2]`` into
``u_egress_2.stop_q`` and to +4.5 ps at SS on ``in_data[20]``, against the
flow's +8.0 and +18.3 ps at its last step. Both are input port paths, whose
budgets count from the mean register arrival, and E's gate feeds moved that
mean by about 10 ps over their three rounds. The cause of the difference
between the two timers was not examined further.

4 Release Run
=============

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean
clone of commit d3e39ec with an empty build folder, in 98 min 6 s, on this
session's machine, with a CI run and a hand-off build in a work tree
beside it for part of the time. The final DEFs and netlists are listed
below by the first eight characters of their MD5 sums. Each equals the
development build from which the targets table was first taken, and A's
equals R-029's.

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

``tb/pending`` lists two own checks, ``realign_a`` and ``mend_a``, and no
item of the sign-off command, so every level ran with the release bars::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_e: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record group compared every level's figures with the recorded ones of
the development runs and passed. Of the project's 109 own checks, the 93 of
R-029 and 16 new ones (the realignment runs of B, the grade, C, the grade's
C and D, the three tests on each of the seven levels and their self-test,
and the proofs of B's sticky, column and grant steps), 106 passed,
``realign_a`` and ``mend_a`` were open as listed, and one failed::

  ==== e_verify_selftests FAILED
  e-equivalence-d: tests/cases/e_gate/grant_early.sed changed nothing
  SIGNOFF FAIL: e_verify_selftests

The self-test of E's proof against D loads grant and mem_full a phase early
by a pattern of the registration line, which the grant mend had changed, so
the bad copy was never made. CI does not run this self-test. The pattern
was mended in commit d10f4bc, and ``make e-verify-selftest MUTANT_THREADS=8``,
the check's own command, run again in the same clone at that commit, passed
in 66 s (the early-grant copy unequal to D's RTL at ``grant[0]``, exit 1).
The whole run was not repeated, so no ``make signoff`` of this release ended
in ``SIGNOFF OPEN``.

5 CI
====

``.ci/run`` ran on a clean clone of d3e39ec with an empty home folder, as
CI calls it, while the release run shared the machine, and took 10 min 43 s
(``make ci`` 638 s) for 54 steps, all passed. It was not timed alone. The
two new steps, the realignment runs of the six levels from B on and the three
tests with their self-test and the ring answer at reset lengths 4 and 600,
took 146 s and 138 s on two threads each. The longest chain was
``prepare`` and ``e_bench``, 277 s. Alone on the machine, on a clean clone
of 5696546 (this release's documents and E's self-test pattern on top of
d3e39ec), ``.ci/run`` took 11 min 9 s (``make ci`` 665 s), 54 passed, with
the same longest chain at 251 s. The later commits change documents,
the tools README and E's self-test pattern, which CI does not run.

6 Not Run
=========

The take, grant and ring answer benches run one slice, or the ring node
alone, on the RTL, and no netlist runs them. ``make handoff`` ran in a
development work tree on the build inputs of d3e39ec (197 check lines
passed, none failed), not in the release clone, and the integration notes'
figures read from the views of B, C, the grade, the grade's C, D and E were
not brought up to the new layouts. E's hold at FF (+0.1 ps) and the
difference between the flow's timer and the sign-off command on E's input
ports were not examined further. A ships unchanged, and its two own checks
stay open.
