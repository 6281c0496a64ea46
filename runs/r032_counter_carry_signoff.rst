.. ============================================================================
.. r032_counter_carry_signoff.rst  --  Release run with the counter carry runs
.. ============================================================================

===============================================
R-032 Release Run with the Counter Carry Runs
===============================================

1 Purpose
=========

A count-down of the upper half of ``IN_CELLS`` at its carry passed every run
in CI, because no run linked 65,536 cells from one input. The counter carry
bench (testbench README, Section 6.15) and its runs on all seven levels
were added to CI and, as eight own checks, to ``make signoff``. This run
shows those checks inside the release run. No RTL, constraint, flow or
layout changed.

2 Sign-off
==========

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean
clone of commit 2d143ce with an empty build folder, in 2 h 27 min on this
session's machine. CI ran beside it on another clean clone for its first 17
minutes. Each sign-off command took 24 to 31 min, two at a time, and the
cause of the longer total against R-031's 77 min was not examined.
Every final DEF and netlist is byte for byte that of R-031, listed below by
the first eight characters of its MD5 sum.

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

The run ended as follows::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_e: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN: realign_a mend_a

Of the 117 own checks, 115 passed, and A's realignment runs and its runs of
the three tests were open as ``tb/pending`` lists them. The setup and hold
figures of every level equal R-031's (A +142.3 ps setup at SS, E +0.1 ps
hold at FF).

3 Counter Carry Checks
======================

The eight new checks took 4 to 9 s each at eight threads::

  counters-a: PASS in 4.0 s at 8 threads, 1060632 cycles at 1.25 ns
  counters-1g: PASS in 3.3 s at 8 threads, 1063430 cycles at 1.0 ns
  counters-e: PASS in 3.5 s at 8 threads, 1060632 cycles at 1.25 ns
  counters-selftest: IN_CELLS fault refused with 16 mismatches, first: checkpoint b IN_CELLS[0] at 0x60: read ffff0001, expected 00010001
  counters-selftest: OUT_CELLS fault refused with 16 mismatches, first: checkpoint b OUT_CELLS[0] at 0x68: read ffff001a, expected 0001001a

The same lines came from CI on a clean clone of 2d143ce (55 passed, 0 failed,
16 min 41 s beside this run), and ``make counters`` on a clean clone of
2d143ce with the count-down written into ``rtl/csw_ring.sv`` failed on all
seven levels.

4 Not Run
=========

``make handoff`` was not run, since no layout or constraint changed. The
carries of ``DROPS`` and ``FAULTS`` remain unrun (testbench README, Section
6.15.4). A ships unchanged, and its two own checks stay open.
