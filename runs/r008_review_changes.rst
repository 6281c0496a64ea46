.. ============================================================================
.. r008_review_changes.rst  --  layout and sign-off after findings R9 to R11
.. ============================================================================

=========================================
R-008 Layout and Sign-off after R9 to R11
=========================================

1 Run
=====

The RTL changed after the freeze for the findings R9 to R11 of the second
review (*ALMACH-CSW Design Review*, Section 3): reset synchronizers of plain
flops, one kept ``NOR2x1`` class 0 stop gate in each arbiter, and the
``HEADER`` bits. The block was rebuilt from synthesis to GDS with ``make
final`` at 8 threads (3.5 minutes) and signed off whole with ``signoff run``
at ``-j 6`` (35 to 40 minutes) three times, each run on a build of the commit
named below. The run record (``runs/signoff.csv``) was left as R-006 wrote it
until the last run, so every run failed the record check by design.

2 Outline
=========

The flow derives the core from the synthesized area. The new netlist gave
186.570 x 224.100 um, one site and one row more than the frozen core. The
floorplan now holds the core at the frozen 186.516 x 223.83 um and reports
the derived figure beside it (commit 122bb05). Utilization at the floorplan
is 46.0%.

3 Findings and Fixes
====================

The first whole run (build of 122bb05) failed the electrical check on one
port::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

``ring_rst_n`` now reaches only the D pin of its synchronizer's first flop,
which lies beside the pin, and timed global placement removed the buffer
that port buffering had put there. Both direction flags on the buffering
step did not change that. A hook before repair (``flow/port_buffers.tcl``)
now puts a kept buffer behind any input that meets neither a buffer nor an
inverter, which is ``ring_rst_n`` alone (commit 20f6462).

The second run (build of 549b665) passed every check but the record, with
fast-corner hold at +1.7 ps. The worst ends were scan hops between
neighbouring flops, for example::

  Startpoint: spare_081_flop0
  Endpoint: u_ingress_4.g_beat[1].beat_data[31]$_DFF_P_ (SI)
    0.1756   data required time
   -0.1773   data arrival time
    0.0017   slack (MET)

The routed ECO repaired hold only 2 ps past the limit, and sign-off reads
about 0.6 ps below the ECO's own extraction. The margin is now 8 ps (commit
2ad1e05): 33 delay buffers in front of SI and D pins, routed with 0
violations, and setup unchanged.

4 Figures
=========

The figures of the three runs are compared below. The third run is on the
build of commit 2ad1e05.

============================== ============ ============ ============
Figure                         122bb05      549b665      2ad1e05
============================== ============ ============ ============
Setup, func, SS (ps)           +150.2       +142.0       +142.3
Hold, SS / TT / FF (ps)        +12.3 /      +22.9 /      +25.6 /
                               +9.5 / +2.7  +12.4 / +1.7 +15.5 / +7.1
Electrical                     fail         pass         pass
Placed cells                   43,225       43,100       43,133
Checks failed                  electrical,  record       record
                               goals,
                               record
============================== ============ ============ ============

The first run was made without the bench groups, so its goals failed for
want of the bench figures.

The third run's other figures are listed below.

================================= ===========================================
Figure                            Value
================================= ===========================================
Setup slack, func, TT / FF        +324.6 / +423.3 ps
Setup slack, shift, SS            +914.1 ps
Hold slack, shift, FF             +7.1 ps
Clock latency (SS), skew, slew    251 ps, 28.1 ps, 49.1 ps (TT, limit 60)
Port skew                         15.1 ps
Router violations, DRC            0, 0 (56,767 stock markers not judged)
Power (workload, SS)              60.2 mW, of which macros 48.0 mW
Static drop, VDD / VSS            2.08% (13.1 mV) / 1.98% (12.5 mV), limit 3%
Placed cells, cell area           43,133, 7,260 um2
Utilization                       48.2% routed
SLVT share                        134 of 43,133 cells, 0.3%
Synthesized cells                 35,778
Coverage, lines / branches        99.0% / 98.4%
Mutants caught, all / control     26 of 30 / 19 of 20
Throughput, latency               100.0 Mcells/s, 21 cycles
================================= ===========================================

Setup fell from +256 ps (R-006) to +142 ps. The worst path now ends in
``u_arbiter_0.left``, behind the class 0 stop gate, which repair may not
resize. The project's own checks passed on the same final files: floorplan,
targets, scan flush (twelve chains, clk chains of 1,051 to 1,052 flops and
the ring_clk chain of 69), four-state check, equivalence, clock report, the
stop gate check (8 of 8) and the B trial (the final netlist with the eight
stop inputs on a tie-low net equivalent to the RTL with class 0 unmasked,
and not equivalent to the RTL as it is).

5 Estimates and Gaps
====================

Paths, power and drop that touch the SRAMs rest on their typical-only views
and the specification's macro power figures, so they are estimates. The
default mutant draw is met with nothing to spare. The B trial ties all eight
stop inputs to one cluster's tie-low net, which proves the logic but not the
routes that the B stepping will choose.
