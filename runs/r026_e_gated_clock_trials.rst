.. ============================================================================
.. r026_e_gated_clock_trials.rst  --  E stepping, gated SRAM clocks to final
.. ============================================================================

==================================================
R-026 E Stepping, Gated SRAM Clocks to the Final
==================================================

1 Trials
========

E was laid out with D's floorplan, pins, strips and straps (``flow/grade_e.mk``
includes D's settings) from E's patched sources (commit 4928cd5), and each
idea was judged after the clock tree. D's hooks, run unchanged, would have
disconnected the gated SRAM pins from their gates, so the first trial already
took the gates' clock pins off the tree instead (specification, Section
20.5). The trials that decided something are listed below, the failed ones
included. Hold buffers are those that the repair after the tree inserted,
against 1,630 in D's tree step.

=== ========================================= ============ =========================================
No. Gate placement and feed                   Hold buffers Result
=== ========================================= ============ =========================================
1   gates left to the placer, each gate's     2,514        rejected for its hold buffers; later
    clock pin hung on a tap straight                       trials keep the gate's 5.6 fF pin and
                                                           its wire off the tap
2   gates placed beside their pins after the  2,609        rejected for its hold buffers
    tree, feed buffers beside the taps
3   gates fixed beside their pins before      1,820-1,840  kept: the placer sees the gates where
    global placement, one feed buffer beside               they stay
    the tap
4   as 3, one feed buffer of D's sizes        --           three gates short of their windows,
                                                           the taps a level apart
5   as 3, more buffer sizes and a BUFx2       --           one gate short
    ahead of the feed buffer
6   as 5, feeds hung in up to three rounds,   --           in the windows at the tree, but column
    the register mean measured again after                 0 row 0 at 50.5 ps ahead at SS after
    each round                                             routing (BUFx8 on 98 um of feed)
7   as 6, strong buffers allowed behind the   1,823        kept: every SRAM pin in both windows
    BUFx2 and predicted feed wire counted in               at the tree, ten pins 60.0 to 73.7 ps
    the order of tries                                     ahead at SS in the final
=== ========================================= ============ =========================================

Trial 7 is the committed flow (commit b7b929d). Its change of ranking moved
only the feed of column 1 row 0. Column 0 row 0 kept trial 6's feed and came
to 60.0 ps in the final because it was routed differently, so this one SRAM
sits on the edge of the SS window. Hold into it is met in the final (hold at
FF +6.8 ps on the whole block). The hooks' guards ("found 7 SRAM clock
gates, expected 8") refused a scratch database with one SRAM clock pin
disconnected. That bad input is not kept as a test.

D's tree step, rerun into a scratch copy with the hooks' option off, gave
D's released database byte for byte (md5 2302f639), and so did A's
(dd7a4c92) and the 1 GHz grade's (dc6c246c).

2 Stages
========

The figures of each stage of trial 7 against D's are listed below. D's come
from its development build (R-023), which is byte for byte its release.

============================ ========================= =========================
Stage and figure             D                         E
============================ ========================= =========================
Place: setup SS, util, cells +64.0 ps, 59.6%, 40,480   +67.4 ps, 59.6%, 40,508
Tree: setup SS, hold SS, FF  +79.8, +7.2, +6.5 ps      +155.0, +18.8, +7.2 ps
Tree: cells, hold, clock buf 42,562, 1,659, 478        42,693, 1,866, 445
Global route: setup SS,      +134.8, +22.6, +4.4 ps    +160.2, +19.7, +7.2 ps
hold SS, hold FF
Global route: overflow       2 edges of 1 track, 118%  2 edges of 1 track, 119%
Route: setup, hold SS, FF    +138.4, +22.5, +6.9 ps    +166.9, +12.1, +3.8 ps
ECO: hold FF                 +6.9 to +8.0 ps           +3.8 to +8.0 ps
Final: cells, SLVT           43,175, 0.20%             43,377, 1.18%
Final: wire length           454,217 um                467,404 um
============================ ========================= =========================

Global route left two gcell edges one track over, both with free
neighbours, as D's did. The horizontal one lies at (92.91, 25.08) in the
central channel near row 3, and the vertical one at (113.43, 51.30), the
edge that D had too. By the rule of design review CD2 detailed routing was
started. The router ended with 0 violations, and the ECO stage raised hold
at FF from +3.8 to +8.0 ps at the flow's timer with setup unchanged.

Every clock gating check on the eight gates was clean in the final: enable
setup +719 to +844 ps at SS, enable hold at least +118 ps at FF, and the
enable flops' own inputs +262 to +394 ps at SS. The slew at the gated pins
is 39.4 to 40.2 ps at SS.

3 SRAM Clock Arrival
====================

The final clock report (``make e-clock-report``, extracted parasitics) gives
each SRAM clock pin's arrival ahead of the register mean, 261.4 ps at SS and
157.5 ps at FF, as listed below with D's final.

================================= ============= =============
SRAM clock pin                    E, SS / FF    D, SS / FF
================================= ============= =============
column 0, row 0                   60.0 / 37.7   63.0 / 35.2
column 0, row 1                   61.2 / 41.5   61.4 / 32.9
column 0, row 2                   66.7 / 44.1   65.9 / 37.5
column 0, row 3                   71.4 / 45.1   62.8 / 39.4
column 1, row 0                   70.3 / 42.1   69.3 / 38.2
column 1, row 1                   68.1 / 47.4   72.5 / 37.3
column 1, row 2                   61.8 / 38.3   62.6 / 34.1
column 1, row 3                   71.7 / 45.2   67.6 / 42.5
pointer SRAM, rclk / wclk         73.7, 73.1 /  67.0, 67.6 /
                                  46.5, 45.9    40.1, 40.7
================================= ============= =============

4 Builds
========

The trials ran at 4 threads. The committed flow was then run again from
synthesis as ``make e-synth e-place e-final THREADS=8``, the thread count of
``make signoff``, in 3 min 39 s, and gave the same final views byte for byte
(DEF md5 8b1c5383, netlist 09d003c2). The flow gives no workload power
before routing (E's early sign-off run on the placed DEF lists power among
the groups that it leaves out), so every idea was judged on timing, hold
buffers and the SRAM clock arrivals, and the power was taken from the whole
sign-off run of the final (R-027).

Not done: the feed of column 0 row 0 was not moved off the edge of the SS
window, and the share of the 13% more hold buffers than D's that the gates
cause was not separated from the tree's own variation.
