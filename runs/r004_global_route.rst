.. ============================================================================
.. r004_global_route.rst  --  congestion at the SRAM pin edges
.. ============================================================================

=====================================
R-004 Global Route at the Pin Edges
=====================================

1 Failure
=========

The first global route (commit ed63462, before the fix) ended 60 tracks over
the adjusted capacity on 59 gcell edges, 51 of them on M6, all at the SRAM pin
edges (tightest at 78.7, 60.4 um). The nets there are the SRAM read outputs
into the column read muxes and the mux outputs running east over column 1.

2 Cause
=======

The SRAMs block M1 to M4. Over a column and at its pin edge M6 is the only
horizontal layer, and the platform's flat 25% routing reserve takes a quarter
of it. Reserves over the columns alone made it worse, because they only cut
capacity further. A 3 um strip beside each pin edge (R-002) and M5 straps
moved off the pin edges changed nothing.

3 Fix
=====

The reserve was moved to M2 and M3, where the channel logic needs it, and
eased on M4 to M7, in the global-route hook.

The overflow before and after is listed below.

============================= ================ ===========================
Setting                       Edges over       Tracks over
============================= ================ ===========================
Flat 25% reserve              59               60
M2 0.30, M3 0.20, M4 0.20,    1 (3 after       1 (3 after repair), each
M5 to M7 0.10                 repair)          with free tracks beside it
============================= ================ ===========================

A hundred congestion iterations changed nothing and were not kept. Detailed
routing was started with the 3 tracks left, against the rule of a clean global
route, because each had free tracks on the neighbouring edges. It ended with
no violation (R-005).
