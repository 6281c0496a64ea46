.. ============================================================================
.. r018_grade_signoff.rst  --  whole sign-off of the 1 GHz grade
.. ============================================================================

=========================================
R-018 Whole Sign-off of the 1 GHz Grade
=========================================

1 Run
=====

The grade was built in its own folder at the settings of R-016 and R-017
(commit 02464d1, ``make grade-1g-place grade-1g-final THREADS=8``, 2 min 8
s). Its flow figures equal R-017's. The sign-off command then ran whole on it
with ``--record`` (``signoff run signoff/almach_csw_1g.toml -j 8``, 14
minutes), and wrote the level's row of ``runs/signoff.csv``. A and B were
rebuilt on the same commit, with final DEFs and netlists byte for byte those
of release 1.0 (R-015, Section 4).

2 Results
=========

The command ended as below, with only the items that ``tb/pending`` lists
open::

  OPEN  mutants      0 of 1 items passed, 568 s
  OPEN  gatesim      20 of 24 items passed, 577 s
  PASS  power        4 of 4 items passed, 662 s
  PASS  ir           2 of 2 items passed, 763 s
  PASS  drc          3 of 3 items passed, 816 s
  SIGNOFF OPEN almach_csw_1g (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Every check of the layout and its timing passed: slack in both modes at
every corner, electrical, clocks, sdc, constrained, exceptions, crossings,
frozen (A's pins, pin order and outline), placement, grid, routing, power,
drop, DRC and LVS. The open items all come from the two ring runs whose
locked vectors are timed for a 1.25 ns clk (R-015). The figures are listed
below.

=============================== ====================================
Figure                          Value
=============================== ====================================
Setup, func, SS / TT / FF       +75.8 / +195.0 / +231.2 ps
Setup, shift, SS                +710.7 ps
Hold, SS / TT / FF              +15.9 / +11.8 / +5.4 ps
Clock skew, latency             43.7 ps, 250.9 ps
Power at SS                     74.85 mW
Static drop VDD / VSS           1.89% / 1.92%
Placed cells, cell area         44,021, 7,323.6 um2
Utilization (routed)            48.4%
Die                             42,736.5 um2
Throughput, latency             125.0 Mcells/s, 21 cycles
=============================== ====================================

3 Not Covered
=============

Coverage and mutants were not measured on the grade, because the command
starts neither while a run fails. The grade's RTL and vectors are B's, whose
figures stand at 1.25 ns (R-013). The two ring runs are replaced for the
grade's clocks by ``make grade-1g-ring-bench`` and ``make
grade-1g-ring-gates`` (testbench README, Section 6.5), which pass on this
build. Hold at FF is +5.4 ps here against +7.7 ps in the flow's report, and
both count the 8 ps hold uncertainty.
