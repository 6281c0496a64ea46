.. ============================================================================
.. r024_d_signoff.rst  --  D stepping, whole sign-off and record
.. ============================================================================

=====================================
R-024 D Stepping, Whole Sign-off
=====================================

1 Run
=====

The sign-off command ran whole on the D build of R-023, with D's own
vectors (``d_ring`` and ``d_ring_reset``) now in its design description, as
``signoff run signoff/almach_csw_d.toml -j 8 --record`` in 13 min 56 s. It
ended with::

  SIGNOFF PASS almach_csw_d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote D's 18 recorded figures to ``runs/signoff.csv``. The lines of its
checks were::

  PASS  placement    4 of 4 items passed, 24 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    6 of 6 items passed, 36 s
  PASS  grid         7 of 7 items passed, 42 s
  PASS  design       14 of 14 items passed, 54 s
  PASS  crossings    7 of 7 items passed, 96 s
  PASS  equiv        6 of 6 items passed, 174 s
  PASS  lvs          7 of 7 items passed, 194 s
  PASS  electrical   13 of 13 items passed, 202 s
  PASS  slack        36 of 36 items passed, 205 s
  PASS  rtl          6 of 6 items passed, 255 s
  PASS  macros       11 of 11 items passed, 408 s
  PASS  routing      5 of 5 items passed, 502 s
  PASS  bench        16 of 16 items passed, 503 s
  PASS  clocks       16 of 16 items passed, 522 s
  PASS  coverage     3 of 3 items passed, 571 s
  PASS  power        4 of 4 items passed, 642 s
  PASS  gatesim      24 of 24 items passed, 702 s
  PASS  ir           2 of 2 items passed, 740 s
  PASS  drc          3 of 3 items passed, 751 s
  PASS  mutants      2 of 2 items passed, 829 s
  N/A   antenna      the kit has no antenna rules

with lock, parasitics, corners, exceptions, constrained, sdc and goals
passing as well. The drop and goal lines were::

  drop/VDD  1.3073 % (at most 3), 8.24 mV at u_queue.u_pointer.u_ram (89.986, 100.896)
  drop/VSS  1.0824 % (at most 3), 6.82 mV at u_queue.u_pointer.u_ram (89.986, 100.896)

  goals bench_port_mcells_per_s 100 (at least 100)
  goals bench_latency_cycles 21 (at most 24)
  goals die_area_um2 34157 (at most 34189)
  goals power_mw 60.1 (at most 60.19)
  goals ir_drop_pct 1.3073 (at most 1.72)

2 Results
=========

The figures of the run against A's released ones are listed below.

============================== ==================== ====================
Figure                         A (R-022)            D (R-024)
============================== ==================== ====================
Die area                       42,736.5 um2         34,157.1 um2
Utilization, final             48.2%                60.4%
Setup func SS / TT / FF        +142.3 / +324.6 /    +149.3 / +325.1 /
                               +423.3 ps            +421.8 ps
Setup shift SS                 +914.1 ps            +982.9 ps
Hold SS / TT / FF              +25.6 / +15.5 /      +24.1 / +16.6 /
                               +7.1 ps              +6.8 ps
Clock skew, port skew          28.1 ps, 15.1 ps     37.9 ps, 20.9 ps
Power (estimate)               60.19 mW             60.10 mW
Drop VDD / VSS (estimate)      2.08% / 1.98%        1.31% / 1.08%
Coverage, lines and branches   99.0%, 98.4%         99.0%, 98.4%
Mutants                        26 of 30, 19 of 20   27 of 30, 19 of 20
Throughput, latency            100.0 Mcells/s, 21   100.0 Mcells/s, 21
Synthesized, placed cells      35,778, 43,133       35,838, 43,175
Router violations, DRC         0, 0                 0, 0
============================== ==================== ====================

Both drops are worst at the pointer SRAM, whose own straps D takes from the
1 GHz grade. They stay under the 1.85% (VDD) and 1.725% (VSS) that leave a
chip grid sized to A's share room at D's current density (specification,
Section 19.4). Power, drop and the paths through the SRAMs rest on the
SRAMs' stated power and typical-only views, and are estimates. D's own
checks of ``make signoff`` were run one by one on this build while they
were written, and all passed; their run as part of ``make signoff`` is
R-025.
