.. ============================================================================
.. r007_signoff_pass.rst  --  make signoff from a clean clone, PASS
.. ============================================================================

=====================================
R-007 Sign-off from a Clean Checkout
=====================================

1 Run
=====

``make signoff`` was run on a clean clone of commit 69faea9, with the run
record of R-006 committed in ``runs/signoff.csv``. It rebuilt the block from
the sources through placement and the final routed database, ran the
sign-off command whole on ``signoff/almach_csw.toml`` (modes func and shift,
SS, TT and FF, ``-j 4``), and then every one of the project's own checks. It
took 57 minutes of wall time at 4 threads. The final DEF and netlist are byte
for byte those of R-006 and of a plain ``make final``.

2 Verdict
=========

The command and the own checks ended as below::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ==== floorplan passed
  ==== targets passed
  ==== scan_flush passed
  ==== xcheck passed
  ==== equivalence passed
  ==== clock_report passed
  SIGNOFF PASS

The own-check keys are shown by the names that they carry since release
1.1.

The figures are those of R-006, within the record's 2%. Frozen, rebuilt,
levels and faults have nothing to judge in this configuration, and the kit
has no antenna rules. Paths, power and drop that touch the SRAMs remain
estimates, as R-006 says.
