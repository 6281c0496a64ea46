.. ============================================================================
.. r029_release_1_6_1.rst  --  Release 1.6.1, reset and realignment runs
.. ============================================================================

===================================================
R-029 Release 1.6.1, Reset and Realignment Runs
===================================================

1 Run
=====

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean
clone of commit 71fdf22 with an empty build folder, in 112 min 41 s, on a
machine that had replaced R-028's. It built the seven levels as R-028 did,
and the final DEFs and netlists of all seven are byte for byte those of
R-028, as listed below by the first eight characters of their MD5 sums.

=============== ========== ==========
Level           DEF        Netlist
=============== ========== ==========
A               eeb61a2d   11aa17e8
B               d2d5e096   d69b5a63
C               1c747543   8b2d81d9
1 GHz grade     301a23e0   3f9d961d
Grade's C       c41eb374   ff532e8f
D               c75b4ff6   97ec6927
E               8b1c5383   09d003c2
=============== ========== ==========

``tb/pending`` lists two own checks, ``realign_a`` and ``realign_e``, and no
item of the sign-off command, so every level ran with the release bars. The
command ended as below::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_e: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every report holds ``release`` true, and the lock group compared the locked
limits, testbench and vectors on every level. The builds took 132 s for A,
71 s for B, 142 s for the grade, 81 s for C, 79 s for the grade's C, 129 s
for D and 152 s for E. Every figure of the README's targets table (setup,
hold, power by part, drop, cells, area, coverage and mutants) equals R-028's
to the digits given there. E's setup at SS is +169.8 ps, its hold at FF
+6.8 ps and its power 47.26 mW.

Of the project's 93 own checks, the 79 of R-028 and the 14 new ones,
91 passed and the two realignment runs failed as listed, so the run
ended::

  SIGNOFF OPEN: realign_a realign_e

The new checks and their times, at 8 threads, are listed below.

========================== ======== ====== ===============================================
Key                        Result   Time   Run
========================== ======== ====== ===============================================
``c_reset_edges``          passed   2 s    reset runs on C's RTL
``grade_1g_c_reset_edges`` passed   3 s    reset runs on the grade's C RTL at 1.0 ns
``d_reset_edges``          passed   2 s    reset runs on D's RTL
``e_reset_edges``          passed   3 s    reset runs on E's RTL, gated clock checks
``levels_reset_selftest``  passed   12 s   C's arming rule taken out, on each level
``c_stack``                passed   2 s    four slices of C
``grade_1g_c_stack``       passed   2 s    four slices of the grade's C at 1.0 ns
``d_stack``                passed   2 s    four slices of D
``e_stack``                passed   2 s    four slices of E, gated clock checks
``e_reset_cases``          passed   5 s    E's reset cases on its RTL, with self-test
``e_reset_gates``          passed   24 s   E's reset cases on its final netlist, with
                                           self-test
``realign_a``              open     30 s   realignment on A's RTL, 55 of 56 runs pass
``realign_e``              open     40 s   realignment on E's RTL, 55 of 56 runs pass
``realign_selftest``       passed   5 s    bad frame timer and gate enables refused
========================== ======== ====== ===============================================

2 Reset, Stacking and Realignment
=================================

The reset runs (``reset_edge``, ``reset`` and ``ring_reset``, four states,
the reset synchronizer check bound in) passed on the RTL of C, the grade's C
at 1.0 ns, D and E with each level's own files where it differs from A
(testbench README, Section 6.12). A's files, run unchanged first, failed on
C, D and E only on the one ``ID`` read of ``ring_reset``, and on the grade's
C also on the deadline of an ``OCCUPANCY`` read at 1.0 ns. None of A's runs
tested C's arming rule, so each level's ``reset_edge`` from C on adds three
trials in which a ``THRESHOLD`` write is cut by ``ring_rst_n`` while ``rst_n``
is low, and the write must not be made. With the rule taken out of a copy
of each level's RTL the trials fail on their four reads alone.

The four-slice testbench passed on the RTL of C, D and E at 1.25 ns and of
the grade's C at 1.0 ns, the last through a copy of the bench in which the
``PERIOD`` line alone differs, because the bench fixes clk at 1.25 ns. Each
run sent 1,124 cells, 1,116 whole and the 8 of the header fault step mixed,
as on A and B.

E's reset cases passed on E's RTL and on its final netlist with the macro
clock check bound into every cell SRAM: ``e_reset_phases`` (``rst_n`` falling
in each of the eight phases under full load) and the scan bench that raises
``scan_en`` in the cycles after each reset ends (testbench README, Section
6.11.6). The access in the first cycle that the interface allows after each
reset is made by ``reset``, ``e_reset_edge`` and ``e_ring_reset``. With the
gate's enable flop left out of the reset, the wrapper's own checks stayed
quiet and only the macro clock check failed, on one macro edge in the first
reset cycle (design review, RS4).

The realignment statement (interface, Section 3.1.1) was written before the
runs, and two of its rows were corrected after runs showed them wrong
(design review, RS2 and RS3). Against the corrected statement, 55 of the 56
runs passed on A's RTL and on E's, and one failed on both::

  realign-a: phase 2 seed 7e57ab1e FAIL in 0.5 s at 8 threads
      REALIGN MISMATCH cycle 7569 cell 916 of input 2 for output 4 from cycle 1568 (-18 after the realignment) never sent whole

With ``frame_sync`` at phase 2 in cycle 1586, outputs 0 and 4 take in S and
S+2. Output 4 dequeues a cycle after its take, so its take in S+2 reads the
head of its list before the update of the take in S, and takes location
0x41 a second time. The queue manager's ``released_was_held`` check fails in
S+3, cell 916 is never sent and the location is freed twice. The same run,
made with the same bench on the RTL of B, C, the grade's C and D outside
``make signoff``, on the earlier machine, fails on the same cell, so the
fault is in every level. It is not fixed in this release. The fix it needs
is to make no decision in the cycle after an off-phase ``frame_sync``, or to
forward column 1's pending head update to its take (design review, RS1).
On E the gated clock checks never failed in the 56 runs.

3 CI
====

``make ci`` of ``v1.6`` ran its 41 steps one after another, each sign-off
run on 8 threads, and took 36 min 19 s alone on the machine of R-028. It
now runs 52 steps from ``scripts/ci_steps.txt`` side by side within 15
cores, each on the threads that the table gives: four for every step that
synthesizes (synthesis runs on four), three for the mutant benches and the
early sign-off of the placed designs, two for simulations and one for the
floorplan and target checks. A step starts when the steps that it follows
have ended and its threads are free, in the table's order, so the long
chains start first. A first step makes every level's sources and the cell
models, because the steps read the same content stamps at once. The stamps
now write through a file of their own make process, since two make
processes that wrote one stamp file at once broke a patched source copy in
a trial. The grade's C's and E's mutants, which ``v1.6`` ran in ``make
signoff`` alone, run in CI again, and so do the realignment bench's
self-test and the equivalence of D's and E's placed netlists, which
``v1.6`` proved only on their final netlists in ``make signoff``. No step
moved from CI to ``make signoff``.

Each ``make ci`` below ran alone on this run's machine, on a clean clone
with an empty home folder, through ``.ci/run`` as CI calls it, so each time
includes the package step. ``v1.6`` (353bfae) took 27 min 27 s, 71fdf22 with
49 steps took 9 min 39 s, and 1d80da1 with 52 steps took 11 min 49 s.
The steps of 1d80da1 are listed below with their threads, their start
and their time in seconds, beside the time of the same check in ``v1.6``
where it ran there.

====================== ======== ======== ======== ======== ==========
Step                   Threads  Start    Time     Result   v1.6 time
====================== ======== ======== ======== ======== ==========
prepare                2        0        10       passed   --
flow                   4        10       49       passed   41
d_flow                 4        10       47       passed   40
e_flow                 4        10       50       passed   43
early                  3        59       216      passed   123
d_early                3        57       208      passed   120
e_early                3        60       218      passed   118
bench                  3        10       268      passed   132
b_bench                3        71       278      passed   146
grade_1g_bench         3        265      290      passed   156
c_bench                3        275      293      passed   152
d_bench                3        278      292      passed   158
grade_1g_c_bench       3        278      290      passed   --
e_bench                3        349      289      passed   --
b_early                4        568      58       passed   84
grade_1g_early         4        571      56       passed   70
c_early                4        572      58       passed   64
grade_1g_c_early       4        626      56       passed   --
equivalence            4        627      9        passed   11
e_equivalence_d        4        630      8        passed   12
d_equivalence          4        636      10       passed   --
e_equivalence          4        638      11       passed   --
floorplan              1        59       8        passed   7
targets                1        60       6        passed   7
scan_flush             2        67       4        passed   11
stop_gates             2        555      10       passed   9
xcheck                 2        565      2        passed   1
d_floorplan            1        57       10       passed   9
d_targets              1        66       5        passed   5
d_scan_flush           2        567      4        passed   --
e_floorplan            1        555      10       passed   10
e_targets              1        565      6        passed   6
e_scan_flush           2        568      4        passed   3
reset_edges            2        570      2        passed   2
stack                  2        638      2        passed   1
b_reset_edges          2        640      2        passed   3
b_stack                2        642      2        passed   3
grade_1g_ring          2        644      3        passed   3
c_ring_id              2        646      2        passed   2
grade_1g_c_ring_id     2        646      2        passed   5
d_ring_id              2        647      3        passed   3
d_powerup              2        648      2        passed   3
e_gate_checks          2        648      8        passed   8
e_ring_id              2        649      3        passed   3
e_powerup              2        649      3        passed   3
powerup                2        650      5        passed   5
powerup_limit          2        650      2        passed   2
levels_reset_edges     2        652      15       passed   --
levels_stack           2        652      7        passed   --
e_reset_cases          2        652      5        passed   --
realign_selftest       2        655      3        passed   --
selftests              2        656      49       passed   58
====================== ======== ======== ======== ======== ==========

Times are in seconds from the start of ``make ci``, and a dash marks a step
that ``v1.6`` did not have; each ``v1.6`` step ran alone on 8 threads. The
longest chain of steps that must follow one another is ``prepare`` and
``c_bench``, 303 s. The steps' threads times their times came to 9,927
core-seconds, or 662 s on 15 cores, against 705 s for ``make ci``, so the
cores and not a chain set CI's time: the syntheses and early sign-off of B,
C, the grade and the grade's C waited for cores until the mutant benches
ended, from 568 s on. The run ended::

  longest chain: prepare > c_bench, 303 s
  CI took 705 s on 15 cores
  52 passed, 0 failed

4 E's Setup at FF
=================

R-027 gave E's setup in mode func at FF as +460.0 ps and R-028 as +432.8 ps
on the same final DEF (MD5 8b1c5383). The sign-off command's timing group
(``--only timing``) ran on that DEF, as this run rebuilt it, three times,
each into its own output folder: twice on 7 threads, as R-028 ran it, and
once on 8, as R-027 ran it. The runs were made one after another beside
this run's judging of the levels, on the machine of this run, with
sign-off command 1.6d. The figures in ps are listed below.

================== ========== ========== ========== ========== ==========
Run                Setup SS   Setup TT   Setup FF   Hold FF    Shift FF
================== ========== ========== ========== ========== ==========
7 threads, first   +169.8     +369.9     +432.8     +6.8       +1093.0
7 threads, second  +169.8     +369.9     +432.8     +6.8       +1093.0
8 threads          +169.8     +369.9     +432.8     +6.8       +1093.0
R-028, 7 threads   +169.8     +369.9     +432.8     +6.8       +1093.0
R-027, 8 threads   +169.8     +369.9     +460.0     +6.8       --
================== ========== ========== ========== ========== ==========

The setup and hold reports of both modes at the three corners are
identical files in the three runs, and the figures of the report equal
R-028's to the femtosecond (setup at FF +432.776 ps). The figure does not
change with the thread count, and +432.8 ps repeats. The same three runs,
made on the earlier machine on R-028's build before it was replaced, gave
the same figures. R-027's run was made on an earlier machine, and its
report was not kept. Between the commit that recorded R-027 and
this run, no configuration, constraint, limit or flow file changed, and the
DEF is the same, so the difference lies outside the repository, in the
sign-off command or the machine of that run, and R-027 did not note the
command's version. R-028's figure stands. The sign-off targets keep their
thread counts pinned, ``SIGNOFF_THREADS`` at 7 in ``make signoff`` and the
table's counts in CI.

5 Hand-off
==========

``make handoff`` then ran in the same clone after the release run, alone
on the machine, in 32 min 12 s. It built the views of all seven levels,
and all 197 of its check lines passed, as in R-028. No line reads
``FAIL``.

6 Not Run
=========

The realignment runs were made on one slice at the RTL, and not on
netlists or on four slices. The grade makes the reset runs and the
four-slice testbench only through B's RTL at 1.25 ns.
