.. ============================================================================
.. r006_signoff.rst  --  whole sign-off run of the routed block
.. ============================================================================

===================================
R-006 Whole Sign-off of the Block
===================================

1 Run
=====

``make signoff`` was run on a clean clone of commit 57c054c (RTL as frozen at
``rtl-freeze``). It rebuilt the block from the sources to GDS, ran the
sign-off command on ``signoff/almach_csw.toml`` in modes func and shift at
the SS, TT and FF corners (``-j 4``, 44 minutes), and then the project's own
checks. The final DEF and netlist of the clone are byte for byte those of a
plain ``make final``.

2 Verdict
=========

The command ended as below. Every check that judges the design passed. The
one open item is the run record, which a run with ``--record`` writes and
which CI cannot make.

::

  SIGNOFF OPEN almach_csw (not signed off): 28 passed; open: record;
    not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  slack        42 of 42 items passed
        note: paths that touch fakeram7_64x256, fakeregfile_64x64 are estimates: the timing views are typical only
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
  PASS  mutants      2 of 2 items passed
  OPEN  record       0 of 1 items passed

3 Figures
=========

The main figures of the run are listed below.

================================= ===========================================
Figure                            Value
================================= ===========================================
Setup slack, func, SS / TT / FF   +256.4 / +389.7 / +440.0 ps
Setup slack, shift, SS            +947.2 ps
Hold slack, SS / TT / FF (both    +19.3 / +12.1 / +4.3 ps
modes)
Clock latency (SS), skew, slew    261 ps, 37.3 ps, 46.1 ps (TT, limit 60)
Port skew                         20.7 ps
Router violations, DRC            0, 0 (57,439 stock markers not judged)
Power (workload, SS)              60.1 mW, of which macros 48.0 mW
Static drop, VDD / VSS            2.08% (13.1 mV) / 1.98% (12.5 mV), limit 3%
Placed cells, cell area           42,837, 7,176 um2
Utilization                       48.0%
Die                               189.108 x 225.99 um, 42,737 um2
Coverage, lines / branches        99.0% / 98.4%
Mutants caught, all / control     27 of 30 / 20 of 20
Throughput, latency               100.0 Mcells/s, 21 cycles
================================= ===========================================

The project's own checks passed on the same files: the scan flush through
all twelve chains, the four-state check on the RTL and the synthesized
netlist, the equivalence of the final netlist with the RTL, the clock
report, and the target check (SLVT 373 of 42,837 cells, 0.9%; 118 spare
clusters, 2.37% of the cell area, farthest core point 18.5 um).

4 Estimates and Gaps
====================

The SRAMs have typical-only timing views and no power model beyond the
figure that the specification states for each (3 mW a cell SRAM, 1 mW the
pointer SRAM), so the paths that touch them, the power and the drop are
estimates. The fast-corner hold margin of 4.3 ps is thin. The kit has no
antenna rules and no LVS deck, so antenna is not judged and LVS traces metal
to cell pins without extracting devices.
