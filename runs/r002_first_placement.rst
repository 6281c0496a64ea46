.. ============================================================================
.. r002_first_placement.rst  --  first placement at CLASSES 8
.. ============================================================================

=====================================
R-002 First Placement at CLASSES 8
=====================================

1 Run
=====

Synthesis through detailed placement at commit 9a1277e (``make place``, 8
threads, 52 s from an empty build folder). The outline is derived from
6,517 um2 of cells counted with their scan twins and 12,683 um2 of macros at
46% starting utilization and 1.2:1.

The placed figures are listed below.

=============================== ===================================
Figure                          Value
=============================== ===================================
Synthesized cells               36,993 (11,370 registers)
Core                            186.52 x 223.83 um
Die                             189.11 x 225.99 um
Placed cells, no taps           40,914 (6,954 um2)
Taps and end caps               6,396
Utilization                     47.5% (cells, taps, macros over core)
SLVT share                      188 cells (0.5%)
Spare clusters                  118, 170 um2 (2.6% of cell area)
Farthest core point to a spare  18.4 um
Scan chains                     11 of 1,048 to 1,049 flops (clk),
                                1 of 69 (ring_clk)
Setup, func, SS, ideal clocks   +43.7 ps, TNS 0
Global route overflow (copy)    52 gcell edges, one track each
=============================== ===================================

2 Paths and Congestion
======================

The worst path runs from the top level's registered decision strobes into the
queue manager's head select, and 22 endpoints from the queue manager back into
the arbiters lie within 150 ps of it. These are the paths to watch once the
clock tree is real. A few lines of the report follow.

::

  Startpoint: phase_queue[1]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_queue.link_valid$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
               1120.4   data arrival time
               1164.1   data required time
                 43.7   slack (MET)

All 52 congested gcell edges lie on the SRAM pin edges (x = 75.2 and 117.4 um),
where about 530 M4 pins stand on each 46.8 um edge. A 3 um strip beside each
pin edge was tried: as a partial blockage it stopped detailed placement
(``DPL-0033`` on the end caps under it), and as a soft blockage it left 33
congested edges against 28. No strip is kept, and the pin edges are left to
the global router's layer settings.

3 Checks
========

The CI checks passed on this placement: no unconstrained endpoint, every SDC
object matched, macros fixed and legal, every supply pin connected, the
floorplan check (19 of 19), the early sign-off run (lock, taps, constrained,
exceptions, sdc) and the equivalence check of the placed, scan-stitched
netlist against the RTL. Each of the placement checks was seen to fail once on
a planted fault (a missing output delay, an unmatched port, a moved macro,
an unconnected spare, a flop without a scan twin).

Not run here: clock tree, hold, routing and the fast corner.
