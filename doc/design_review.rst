.. ============================================================================
.. design_review.rst  --  architecture review findings and their cover
.. ============================================================================

=========================
ALMACH-CSW Design Review
=========================

1 Scope
=======

The architecture plan was reviewed once, before any design work, against the
requirements alone. Each finding below was shown with a concrete failing case
worked through the plan. The plan was then fixed, and the specification
carries the fix. Each finding is covered by a testbench run, an assertion, a
protocol model or a flow run, named in the last column.

2 Findings
==========

The findings are listed in order of severity.

==== ====================================== ======== ======================================== ==========================================
ID   Failing case                           Severity Fix                                      Covered by
==== ====================================== ======== ======================================== ==========================================
R1   An empty list and an idle output: a    high     A frame's links become visible to the    Testbench run ``latency`` (every input
     cell linked at phase 2 is picked at             arbiters at phase 2 of the next frame,   and output pair, fresh payloads, data
     phase 4 and read at phase 5, before             after both writes. Latency stays 21      and latency) and ``model_check``;
     its word is written at phase 0 of the           cycles.                                  read-before-write assertion in
     next frame.                                                                              ``csw_sram_cell``; both protocol models
R2   Four even lanes write one column in    high     Each cell SRAM muxes its own address:    Testbench run ``column`` (four even and
     one even cycle at different slots,              its row's write address in even cycles,  four odd lanes to one column at
     but one address bus serves the                  the column read address in odd cycles.   different slots, set up by a held cell);
     column.                                                                                  the full-load workload's scoreboard
R3   Slices leave reset one cycle apart, or high     ``frame_sync`` loads the phase in every  Testbench run ``reset`` (release at each
     take a ring-written weight in different         slice; the block starts at the first     phase, mid-traffic clk reset); run
     frames, and their lists diverge.                ``frame_sync`` after reset; weights and  ``weights`` (ring writes in traffic,
                                                     thresholds apply at a common             then ``cfg_apply``); constrained
                                                     ``cfg_apply``.                           ``frame_sync`` and ``cfg_apply`` inputs
R4   The first dequeue after reset reads a  medium   Parity is checked only when a pointer    Testbench run ``latency`` (``ERROR``
     pointer entry never written; its parity         read becomes a list's head.              reads 0 after single cells with the
     flags an error at random.                                                                pointer SRAM started unknown)
R5   ``in_valid`` falls at beat 5 after the medium   A cell is accepted on its header alone;  Testbench run ``framing`` (each beat
     cell was linked at phase 2; a linked            later faults are flagged and counted.    dropped, early and late ``in_soc``, on
     cell cannot be removed.                                                                  every lane)
R6   A link and a dequeue of one output in  medium   Each count is written once a cycle as    Testbench run ``stream`` (one input to
     one cycle lose an update, and the grant         count + link - dequeue.                  one output for 64 frames, then every
     stays low for good.                                                                      ``OCCUPANCY`` reads 0); count assertion
                                                                                              in ``csw_queue``; pipeline protocol model
R7   The plan's registers reach about       medium   ``CLASSES`` is set after the first       Trial synthesis at ``CLASSES`` 2, 4 and
     23,000 to 30,000 placed cells, not              synthesis; the planned size is           8, recorded in the runs table
     47,000, at any ``CLASSES``.                     corrected rather than padded.
R8   The spare cluster names a MUX2, which  low      The cluster holds an AO22, used as a     Floorplan check of the spare masters;
     the kit lacks.                                  mux with the cluster's inverter.         dry run of both B changes
==== ====================================== ======== ======================================== ==========================================

3 Changes after the Review
==========================

The plan changed in the places listed below after the review. None of them
moves an event of the frame schedule or changes a port, so the findings and
their cover above still hold. Each change was checked by the whole testbench,
and the list protocol models were run against the rules as they now stand.

======================================= =============================================================
Change                                  Reason and check
======================================= =============================================================
``CLASSES`` is 8, not 4                 finding R7: nearest 47,000 placed cells (trial synthesis
                                        R-001); testbench vectors regenerated for 8 classes
Arbiters decide a cycle ahead and       the class pick into the head select was the longest path at
register a one-hot take                 synthesis (-105 ps); the cycle table is unchanged and every
                                        run passes
Each input's free count is written      the pipeline model found two writers of the free count in
once a cycle as count + free -          phase 1 and 3; the model passes with one
allocation
118 spare clusters (2.6% of cell        a point over an SRAM column is 16.6 um from the nearest cells,
area), not 60 to 80                     so clusters stand on both column edges (R-002)
Column crossings on M6                  M5 and M7 run north to south, so M6 is the only free
                                        horizontal layer over an SRAM (R-004)
======================================= =============================================================
