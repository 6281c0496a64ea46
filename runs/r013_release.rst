.. ============================================================================
.. r013_release.rst  --  make signoff of both steppings for release
.. ============================================================================

======================================
R-013 Release Sign-off of A and B
======================================

1 Run
=====

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` was run on a clean
clone of commit f918aba, with an empty build folder. It rebuilt A from the
sources to GDS (146 s), made B by the two ECO scripts on A's routed database
(87 s), ran the sign-off command whole with the release bars on both levels
(15 and 16 minutes), and then every own check of both. It took 39 minutes.
The final DEF and netlist of A and B are byte for byte those of R-010 and
R-011.

2 Verdict
=========

Both levels passed with nothing open, and every own check passed::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       5 of 5 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ==== floorplan, targets, scan_flush, xcheck, equivalence, stop_gates passed
  ==== b_trial, b_sticky_trial, b_sticky_read, clock_report passed
  ==== b_scan_flush, b_xcheck, b_equivalence, b_equivalence_stop, b_equivalence_a, b_spares passed
  SIGNOFF PASS

The own-check keys are shown by the names that they carry since release
1.1.

3 Figures
=========

The main figures of both levels are listed below, from the command's
reports of this run.

=================================== ======================= =======================
Figure                              A                       B
=================================== ======================= =======================
Setup, func, SS / TT / FF           +142.3 / +324.6 /       +142.0 / +324.5 /
                                    +423.3 ps               +424.0 ps
Setup, shift, SS                    +914.1 ps               +914.1 ps
Hold, SS / TT / FF, both modes      +25.6 / +15.5 / +7.1 ps +25.3 / +15.3 / +7.1 ps
Clock latency, skew, slew           251 ps, 28.1 ps,        251 ps, 28.1 ps,
                                    49.1 ps                 49.1 ps
Port skew                           15.1 ps                 15.1 ps
Power, workload at SS               60.19 mW                60.19 mW
IR drop, VDD / VSS                  2.08% / 1.98%           2.08% / 1.98%
Placed cells, cell area             43,133, 7,260.5 um2     43,133, 7,260.5 um2
Utilization, routed                 48.2%                   48.2%
Die area                            42,736.5 um2            42,736.5 um2
Router violations, DRC              0, 0                    0, 0
Coverage, lines / branches          99.0% / 98.4%           99.0% / 98.4%
Mutants, all / control              26 of 30, 19 of 20      26 of 30, 19 of 20
Cells added, removed, moved,        --                      0, 0, 0, 0
resized
Nets rerouted                       --                      47
=================================== ======================= =======================

Paths, power and drop that touch the SRAMs rest on their typical-only views
and the specification's macro power figures, so they are estimates.

4 Hand-off
==========

``make handoff THREADS=8`` was then run in the same clone. It built the views
of both steppings in 8 minutes, and all 51 of its read-back checks passed:
the abstract and the three Liberty views of each stepping with every port,
the scan chains traced on each database, the standalone SDC of both modes on
each stepping, and B's pins and outline equal to A's, so one abstract serves
both.
