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

and wrote D's 18 recorded figures to ``runs/signoff.csv``. The five goals of
D's configuration passed::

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
