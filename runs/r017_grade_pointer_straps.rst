.. ============================================================================
.. r017_grade_pointer_straps.rst  --  1 GHz grade, straps over the pointer SRAM
.. ============================================================================

===================================================
R-017 1 GHz Grade with Straps over the Pointer SRAM
===================================================

1 Cause
=======

R-015 measured a static drop of 2.60% on VDD and 2.47% on VSS at 75.04 mW,
inside the 3% limit but with less left to the chip grid than A leaves. The
worst node is a pin of the pointer SRAM, and the worst standard cell sees
only 1.31%. The pointer SRAM's 1.25 mW enters the grid at its M4 pins, which
run across the 8.36 um macro and reach M5 only where the two core straps of
5.4 um pitch cross it. A's 2.08% at the specification's 1.0 mW scales by
1.25 to the same 2.60%, so the drop follows the pointer SRAM's current and
not the block's total.

2 Fix
=====

``flow/pdn.tcl`` gives the pointer SRAM a macro grid of its own when
``CSW_POINTER_STRAP_PITCH`` is set: M5 straps of A's width and spacing at
that pitch over the macro, joined to its M4 pins and to the core M6 straps.
The data SRAMs keep A's macro grid, and A sets no pitch, so its grid is
unchanged. The trial ran with a pitch of 1.08 um and R-016's margins
(``make final GRADE=1g GRADE_DIR=build/1g_t3`` on 6 threads), and the
sign-off command was run on it for slack, power, drop and DRC.

3 Results
=========

The figures before and after are listed below. The sign-off command's drop
lines were::

  drop/VDD  1.8878 % (at most 3), 11.9 mV at u_queue.u_pointer.u_ram (97.114, 111.12)
  drop/VSS  1.9248 % (at most 3), 12.1 mV at u_queue.u_pointer.u_ram (97.114, 111.12)

=============================== =============== ===============
Figure                          R-015           R-017
=============================== =============== ===============
Static drop VDD / VSS           2.60% / 2.47%   1.89% / 1.92%
Power at SS                     75.04 mW        74.85 mW
Setup, func, SS (flow)          +17.9 ps        +74.8 ps
Hold, FF (flow)                 +7.7 ps         +7.7 ps
Cells, SLVT share               44,403, 0.46%   44,021, 1.82%
DRC                             passed          passed
=============================== =============== ===============

The straps were taken into ``flow/grade_1g.mk``. The worst node is still the
pointer SRAM's, now below A's own 2.08%, and the chip grid is left 1.11% on
VDD and 1.08% on VSS at the grade's power (integration notes). The power
and drop rest on the SRAMs' stated power and are estimates.
