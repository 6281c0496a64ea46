.. ============================================================================
.. r001_trial_synthesis.rst  --  trial synthesis over CLASSES
.. ============================================================================

================================
R-001 Trial Synthesis by CLASSES
================================

1 Purpose
=========

The plan counts 23,000 to 30,000 placed cells from its own registers and muxes,
against the 47,000 of the requirements (review finding R7). ``CLASSES`` was to
be set within 2 to 8 after the first synthesis, at whatever value comes
nearest 47,000 placed cells, and the planned size corrected if it still falls
short.

2 Run
=====

The full RTL was synthesized at the slow corner with RVT and LVT cells, the
func constraints, registers kept as written and only flops that have a scan
twin (``make synth-sizes`` at commit 2d0d7bc). Cells count every instance,
the nine macros included. Area is the standard-cell area alone.

The results are listed below.

========= ======== ========= =============== ===============================
CLASSES   Cells    Registers Cell area (um2) Worst slack, estimate (ps)
========= ======== ========= =============== ===============================
2         26,054   9,234     4,193           -169
4         29,296   9,866     4,632           -101
8         36,203   11,130    5,573           -105
========= ======== ========= =============== ===============================

Each class adds about 1,730 cells and 235 um2, mostly the per-list tables and
the wider round robin.

3 Decision
==========

``CLASSES`` is 8. Port buffers, repair buffers, the scan enable tree and the
spare clusters come on top at placement, and even at 8 the placed count stays
below 47,000 (R-002). The planned size is corrected to the figure of R-002
rather than padded, and no function was cut.

The worst synthesis paths ran from the arbiters' round-robin state through the
class pick into the queue manager's head select (``u_arbiter_6.cur`` to
``u_queue.read_loc``, -105 ps). The arbiter now decides a cycle ahead from
registered next-cycle visible flags and hands the queue manager a one-hot
class, which leaves every event of the cycle table in its cycle.
