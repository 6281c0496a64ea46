.. ============================================================================
.. r009_signoff_pass.rst  --  make signoff after R9 to R11, PASS
.. ============================================================================

=====================================
R-009 Sign-off from a Clean Checkout
=====================================

1 Run
=====

``make signoff`` was run on a clean clone of commit dcbfbb7, with the run
record of R-008 committed in ``runs/signoff.csv``. It rebuilt the block from
the sources to GDS at 8 threads (4 minutes), ran the sign-off command whole
on ``signoff/almach_csw.toml`` (modes func and shift, SS, TT and FF, ``-j
8``, 27 minutes), and then every one of the project's own checks. It took 33
minutes of wall time. The final DEF and netlist are byte for byte those of
the build that R-008 signed off.

2 Verdict
=========

The command and the own checks ended as below::

  PASS  lock         2 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ==== floorplan passed
  ==== targets passed
  ==== scan_flush passed
  ==== xcheck passed
  ==== equivalence passed
  ==== stop_gates passed
  ==== b_trial passed
  ==== clock_report passed
  SIGNOFF PASS

The own-check keys are shown by the names that they carry since release
1.1.

The figures are those of R-008 (setup +142.3 ps, hold +7.1 ps at FF, 60.2 mW,
7,260 um2 of cells). Frozen, rebuilt, levels and faults have nothing to judge
in this configuration, and the kit has no antenna rules. Paths, power and
drop that touch the SRAMs remain estimates, as R-008 says.
