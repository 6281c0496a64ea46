.. ============================================================================
.. r010_a_closure.rst  --  checks on A before its release
.. ============================================================================

==================================
R-010 Closure of A for Release
==================================

1 Run
=====

A was rebuilt from commit 11dfc42 by ``make place final THREADS=8`` (16
minutes from an empty build folder). The final DEF and netlist are those of
R-008 and R-009, with the same flow figures (setup +137.3 ps, hold +8.0 ps at
FF). The checks below were then run on that database. A's RTL, constraints
and layout scripts did not change, so no figure of R-008 moved.

2 Outline Goal
==============

The outline joined the limits as a goal, ``die_area_um2`` at most 42,737. The
die is 189.108 x 225.99 um, 42,736.5 um2, and the goal check passed in the
whole runs of both steppings.

3 Trial of the Flag Change
==========================

Every net that the ``DEPTH`` flag needs exists in A's final netlist
(specification, Section 14.1), and the change takes 9 spare gates and 2
spare flops. The trial results are listed below.

=================================== ===================================== =========
Check                               Result                                Time
=================================== ===================================== =========
``make b-sticky-trial``             EQUIVALENT to the RTL with the flag   47 s
                                    patch, exit 0
``make b-sticky-trial-both``        EQUIVALENT to the RTL with both       58 s
                                    patches, stop gates also tied low
``make b-sticky-trial-selftest``    a copy with the read gate on the      113 s
                                    wrong decode polarity: NOT-EQUIVALENT
                                    at ``ring_out[2]``, exit 1
``make b-sticky-trial-unpatched``   INCONCLUSIVE against A's RTL, exit 2  171 s
``make b-sticky-read``              ``ERROR`` bit 18 reads 0, 0, 0 on A's a few s
                                    RTL and 0, 0, 1 on the trial copy at
                                    0, 48 and 49 cells of output 0
=================================== ===================================== =========

The proof against A's RTL stays undecided and is not counted as a pass. The
difference shows only after 48 links to one output and a ring read across
both clocks, and the checker's mode from reset also ended undecided on a
copy with a decisive fault. The read bench shows the difference at the ports
instead. A needed no provision for the flag.

4 Hand-off Constraints and Port Wires
=====================================

The hand-off now writes each mode's SDC from the constraints with every
helper call replaced by its result. A fresh OpenSTA session reads it with
the hand-off netlist and SPEF with no unmatched object, and gives the same
worst slack as OpenSTA on the final run's own SDC (func SS setup +139.09 ps,
FF hold +7.97 ps). The router's timer gives +137.29 and +8.00 ps on the same
files. The two timers differ by up to 5.6 ps on identical inputs, so each is
compared with itself (integration notes, Section 9.1).

The longest port-to-register wire on each edge is 187 to 255 um routed, and
keeps at least +259 ps of setup at SS and +87 ps of hold at FF. The worst
port slacks are +142.5 ps of setup (``frame_sync``, twelve cells deep) and
+8.8 ps of hold. The bunched placement is kept (specification, Section
12.3).

5 Hold Margin at FF
===================

Sign-off reads +7.1 ps of hold at FF on a scan hop, from
``spare_020_flop1/QN`` to the SI pin of ``u_egress_5.hold_word[237]``::

  hold/func/FF  0.007078 ns (at least 0), spare_020_flop1/QN to u_egress_5.hold_word[237]$_DFF_P_/SI

The hold ECO leaves 8 ps past the limit on every path it repairs, and the
flow reads +8.0 ps. The margin is kept at 8 ps for these reasons. The check
already holds the specification's 8 ps hold uncertainty and the 5% early
derate, so +7.1 ps is margin beyond both. The paths at the margin are hops
between neighbouring flops of one chain, with a short wire and no logic, so
their delay moves with the clock arrival of two close flops and not with a
long wire's extraction. At the chip, flat timing can read hold inside a block
a few ps worse than the block alone (up to 6 ps on this kit by the sign-off
command's notes), which the remaining 7.1 ps covers. A larger margin would
add buffers on every scan hop and reroute A, which ships unchanged.
