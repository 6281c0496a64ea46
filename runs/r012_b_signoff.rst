.. ============================================================================
.. r012_b_signoff.rst  --  whole sign-off of the B stepping
.. ============================================================================

=================================
R-012 Whole Sign-off of B
=================================

1 Run
=====

The sign-off command was run whole on ``signoff/almach_csw_b.toml`` (level
``almach_csw_b``) with ``--record``, on the B build of R-011, in modes func
and shift at SS, TT and FF, at 8 threads. It took 17 minutes.

2 Result and Fix
================

Twenty-seven checks passed, with frozen among them. Power and IR drop could
not run::

  ERROR power        0 of 1 items passed
          error run: power.workload is plusargs, or one of the bench's runs: test=b_workload, ...
  PASS  frozen       5 of 5 items passed
  PASS  goals        7 of 7 items passed
  SIGNOFF FAIL almach_csw_b (not signed off): 27 passed; failed: power, ir

B's configuration had kept A's workload name, while B's bench names its runs
``b_*``. The workload was set to ``test=b_workload``, and power and IR drop
were run again with ``--record``::

  power total 60.19 mW on the run test=b_workload, mode func, corner SS
  ir drop/VDD 2.0806 % (at most 3), 13.1 mV at u_queue.u_pointer.u_ram
  ir drop/VSS 1.9768 % (at most 3), 12.5 mV at u_queue.u_pointer.u_ram
  SIGNOFF PARTIAL almach_csw_b (not signed off): 2 passed

The run record of ``almach_csw_b`` in ``runs/signoff.csv`` was written by
these two runs.

3 Figures
=========

The frozen check found no cell added, removed, moved or resized, the same
base layers, pins, pin order and outline as A's final DEF, and 47 nets
rerouted. The bench on the patched RTL gave 100.0 Mcells/s and 21 cycles.
Coverage was 99.0% of lines and 98.4% of branches, and the default mutant
draw caught 26 of 30 over all modules and 19 of 20 in control logic. Its
survivors are the five of A (testbench README, Section 4). Setup was +142.0 ps
and hold +7.1 ps. Paths, power and drop that touch the SRAMs remain
estimates, since the SRAMs have typical-only views.
