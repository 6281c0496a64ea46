.. ============================================================================
.. r027_e_signoff.rst  --  E stepping, whole sign-off and record
.. ============================================================================

=====================================
R-027 E Stepping, Whole Sign-off
=====================================

1 Run
=====

The sign-off command ran whole on the final build of R-026 (DEF md5
8b1c5383), as ``signoff run signoff/almach_csw_e.toml -j 7 --record`` in
10 min 38 s. An earlier whole run without ``--record`` on the same build
(11 min 43 s, at 8 threads) had passed every check and failed only the
record check, since ``runs/signoff.csv`` had no row for E yet. The recorded
run ended with::

  SIGNOFF PASS almach_csw_e: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote E's 18 recorded figures to ``runs/signoff.csv``. The lines of the
checks that take longest were::

  PASS  bench        16 of 16 items passed, 329 s
  PASS  coverage     3 of 3 items passed, 357 s
  PASS  power        4 of 4 items passed, 425 s
  PASS  ir           2 of 2 items passed, 498 s
  PASS  gatesim      24 of 24 items passed, 549 s
  PASS  drc          3 of 3 items passed, 568 s
  PASS  mutants      2 of 2 items passed, 634 s

The power, drop and goal lines were::

  power total  47.26 mW on the run test=b_workload, mode func, corner SS
  drop/VDD     1.3005 % (at most 3), 8.19 mV at u_queue.u_pointer.u_ram (89.986, 100.896)
  drop/VSS     1.0767 % (at most 3), 6.78 mV at u_queue.u_pointer.u_ram (89.986, 100.896)

  goals bench_port_mcells_per_s 100 (at least 100)
  goals bench_latency_cycles 21 (at most 24)
  goals die_area_um2 34157 (at most 34158)
  goals power_mw 47.257 (at most 50)
  goals ir_drop_pct 1.3005 (at most 1.72)

2 Power
=======

The power of the run against D's release run (R-025) is listed below by the
sign-off command's groups and by the instance list, in mW. The macros' group
holds the limits' stated power of 25.0 mW in both.

=============================== ======== ======== ========
Part                            D        E        Change
=============================== ======== ======== ========
Macros                          47.99    35.08    -12.91
of it, the eight cell SRAMs'    18.55    5.63     -12.92
views
of it, the pointer SRAM's view  4.44     4.45     +0.00
Clock network                   2.28     2.22     -0.06
Sequential                      5.97     5.97     0.00
Combinational                   3.86     3.99     +0.14
Total                           60.10    47.26    -12.84
Internal, switching, leakage    28.80,   15.89,
                                5.02,    5.05,
                                1.27     1.31
=============================== ======== ======== ========

The eight gated SRAMs saved what the specification estimated (Section 20.2,
12.92 mW), and the standard cells moved by +0.07 mW with the new tree and
repair. E's 90 clock gates (82 of D's and the 8 new ones) draw 0.07 mW. The
saving rests on the macro views' charge of 1.345 pJ on each clock edge and
is an estimate, as are the drop figures.

3 Results
=========

The figures of the run against D's release run are listed below.

============================== ==================== ====================
Figure                         D (R-025)            E (R-027)
============================== ==================== ====================
Die area                       34,157.1 um2         34,157.1 um2
Utilization, final             60.4%                60.5%
Setup func SS / TT / FF        +149.3 / +325.1 /    +169.8 / +369.9 /
                               +421.8 ps            +460.0 ps
Setup shift SS                 +982.9 ps            +960.7 ps
Hold SS / TT / FF              +24.1 / +16.6 /      +17.9 / +13.4 /
                               +6.8 ps              +6.8 ps
Power (estimate)               60.10 mW             47.26 mW
Drop VDD / VSS (estimate)      1.31% / 1.08%        1.30% / 1.08%
Coverage, lines and branches   99.0%, 98.4%         99.0%, 98.5%
Mutants                        27 of 30, 19 of 20   26 of 30, 19 of 20
Throughput, latency            100.0 Mcells/s, 21   100.0 Mcells/s, 21
Synthesized, placed cells      35,838, 43,175       35,880, 43,377
Router violations, DRC         0, 0                 0, 0
============================== ==================== ====================

The release run of R-028 measured E's setup at FF as +432.8 ps on the same
final DEF, where the table above gives +460.0 ps; the cause is not known,
and R-028's figure stands.

E's mutant draw leaves D's five survivors under new numbers, and the
sign-off command left mutant 28 (D's 27, which it proved equivalent on D)
undecided, so E counts 26 of 30, the bar with no margin (testbench README,
Section 6.11). The drop is still worst at the pointer SRAM, whose power E
does not change. E's own checks of ``make signoff`` were run one by one on
this build while they were written; their run as part of ``make signoff``
is R-028.
