.. ============================================================================
.. r005_route_eco.rst  --  detailed route, hold ECO and final figures
.. ============================================================================

=================================
R-005 Detailed Route and Hold ECO
=================================

1 Run
=====

Detailed routing on M1 to M7 took 25 s at 8 threads and ended with 0 router
violations. Synthesis to GDS takes about 3.5 minutes (commit 9fdc48e).

2 Hold ECO
==========

Two endpoints stood under the 2 ps hold margin at the fast corner on extracted
wires. The general hold repair of the ECO stage inserted 1,448 buffers for
those two ends. It routed clean but spent buffers on paths that already met.
The ECO now puts one BUFx2 in front of each end under the margin, and routes
the touched nets incrementally: 2 buffers, hold at FF from +1.5 to +2.2 ps,
0 router violations.

3 Figures
=========

The stage figures in mode func are listed below (the flow's own timing, ps).

=========================== ========== =============== ======== =========
Stage                       Setup SS   Hold SS / FF    Cells    Run time
=========================== ========== =============== ======== =========
Placement, ideal clocks     +43.7      --              40,914   52 s
After the tree              +123.8     +21.7 / +2.4    42,441   58 s
Global route                +233.5     -- / +2.3       42,834   16 s
Detailed route, extracted   +246.6     +14.7 / +1.5    42,834   25 s
After the ECO               +246.6     +14.7 / +2.2    42,837   60 s
=========================== ========== =============== ======== =========

The sign-off command's timing groups on this layout (slack, clocks,
electrical, parasitics) and routing, placement, grid and macros passed::

  setup  func SS +256 ps   func FF +440 ps   shift SS +947 ps   shift FF +1,092 ps
  hold   func SS +19.3 ps  func FF +4.3 ps   shift SS +19.3 ps  shift FF +4.3 ps
  clock latency 261 ps (SS), skew 37 ps, clock slew 46 ps (TT), port skew 21 ps

The final block holds 7,176 um2 of cells (taps and fillers not counted), 1,706
hold buffers and 425 clock buffers, and 0.87% of its cells are SLVT.

Not run in this record: DRC, LVS, power, IR drop and the logic checks, which
the whole sign-off run covers (R-006). The fast-corner hold margin of 4.3 ps
is thin, and paths that touch the SRAMs rest on their typical-only timing
views, so they are estimates.
