.. ============================================================================
.. r023_d_floorplan_trial.rst  --  D stepping, derived outline to final
.. ============================================================================

==============================================
R-023 D Stepping, Derived Outline to the Final
==============================================

1 Trial
=======

The first trial of the D stepping took the outline of specification 19.2 as
derived, with no setting changed from it: core 166.536 x 199.8 um, SRAM rows
on the M4 track grid with gaps of 4.224, 4.176 and 4.176 um, strips 32 : 47 :
21 of the free width, the pointer SRAM with M5 straps of its own at 1.08 um,
and A's pins, clock tree, repair margins and layer adjustments. It ran from
the patched sources of commit f752699 with ``make d-grt THREADS=8``, in 82 s
to global route.

The placement report gave 59.6% utilization (cells, taps and macros over
the core) and +64.0 ps of setup at SS, the worst paths from the queue manager
to the arbiters, as in A. Spare clusters came to 90 (48 on the grid, 32 for
reach, 10 near the control units), with the farthest core point 18.2 um from
a cluster by the spare script's own lattice.

2 Global Route
==============

Global route ended with two gcell edges one track over the adjusted
capacity, both with free tracks on their own layer beside them, and no edge
short of tracks. The router's lines were::

  [INFO GRT-9011] Tightest area (62.7, 143.6) (65.0, 145.9) um: 118% of what detailed routing can fill; 3.3% of the die is above 100%.
  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The two edges, from the congestion report after power recovery, are listed
below. Both lie at column 1's pin edge on the channel side, one beside row 3
and one in the gap between rows 2 and 3. The tightest area lies at column
0's pin edge beside row 1, A's tightest kind of place (R-004).

========================== =========== ======== ===== ===================
Edge (um)                  Direction   Capacity Usage Neighbours
========================== =========== ======== ===== ===================
(111.15, 22.23)            horizontal  18       17    free tracks
(113.43, 51.30)            vertical    18       19    free tracks
========================== =========== ======== ===== ===================

By the rule of design review CD2 these isolated single-track edges with free
neighbours allow detailed routing. Setup at global route was +134.8 ps at SS
and hold +4.4 ps at FF, so detailed routing was started.

3 Detailed Route and ECO
========================

``make d-final THREADS=8`` routed, repaired and wrote the final views in
67 s. The router ended with 0 violations. The ECO stage on the routed
database raised hold at FF from +6.9 to +8.0 ps, and setup stayed at
+138.4 ps. The sign-off command was then run on the layout groups (all but
the bench, coverage, mutant, gate-level and record groups, whose vectors
were not yet made) and passed each of them. Only its goals failed, on the
two bench figures that such a run does not measure.

The figures of the trial against A's released layout (R-022) are listed
below. Sign-off figures are from that partial run; the flow's from its
stage reports.

============================== ==================== ====================
Figure                         A (R-022)            D trial
============================== ==================== ====================
Die                            189.108 x 225.99 um  169.128 x 201.96 um
Die area                       42,736.5 um2         34,157.1 um2 (-20.07%)
Utilization, placed            47.6%                59.6%
Utilization, final             48.2%                60.4%
Global route, tightest area    119%                 118%
Global route, share over 100%  1.7%                 3.3%
Setup func SS (sign-off)       +142.3 ps            +149.3 ps
Setup shift SS (sign-off)      +914.1 ps            +982.9 ps
Hold SS / FF (sign-off)        +25.6 / +7.1 ps      +24.1 / +6.8 ps
Power (sign-off, estimate)     60.19 mW             60.10 mW
Drop VDD / VSS (estimate)      2.08% / 1.98%        1.31% / 1.08%
Wire length                    467,443 um           454,233 um
Placed cells, final            43,133               43,175
Router violations / DRC        0 / 0                0 / 0
============================== ==================== ====================

The outline of the specification routed and timed at its first trial, so no
second outline was tried. Power and drop rest on the SRAMs' stated power
and typical-only views, and are estimates. The layout picture of this build
is ``doc/images/almach_csw_d_routed.png``.
