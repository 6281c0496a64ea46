.. ============================================================================
.. r016_grade_margins.rst  --  1 GHz grade with setup margins
.. ============================================================================

==========================================
R-016 1 GHz Grade with Setup Margins
==========================================

1 Run
=====

The first trial (R-015) met 1.0 ns by +20.7 ps at sign-off, with its worst
paths from ``frame_sync`` into the arbiters in RVT and LVT cells that repair
had left alone. The repair after the tree and on the global routes was
therefore aimed 40 ps past the limit (``CTS_SETUP_MARGIN`` and
``SETUP_SLACK_MARGIN`` of 40, against A's 5 and 0), so that the paths that
meet narrowly are sped up too. Nothing else changed. The trial ran in its own
folder (``make grt`` and ``make final`` with ``GRADE=1g
GRADE_DIR=build/1g_t2`` on 6 threads, 65 s from global route to GDS).

2 Results
=========

The trial is compared with R-015 below, with the flow's own figures.

=============================== =============== ===============
Figure                          R-015           R-016
=============================== =============== ===============
Setup, func, SS, global route   +5.1 ps         +64.8 ps
Setup, func, SS, final          +17.9 ps        +80.6 ps
Hold, SS / FF, final            +22.0 / +7.7 ps +12.3 / +7.7 ps
Setup, shift, SS, final         +706.8 ps       +705.2 ps
Cells                           44,403          44,304
SLVT share                      0.46%           1.20%
Hold buffers                    3,117           2,100
Clock buffers                   438             533
=============================== =============== ===============

The 40 ps cost 0.74 points of SLVT and no area. Hold needed a third fewer
buffers and the tree 95 more; why the hold count fell was not traced. The
margins were taken into ``flow/grade_1g.mk``. The global route's overflow
stayed at one track on one gcell edge, which detailed routing cleared.
