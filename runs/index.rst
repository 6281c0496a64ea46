.. ============================================================================
.. index.rst  --  table of implementation runs
.. ============================================================================

==================
ALMACH-CSW Runs
==================

1 Runs Table
============

Each row is one run that decided something. Slack is setup at the slow corner
in mode func with 5% derates, hold the worst of the corners timed, overflow
the global route's gcell edges over capacity, and DRC the router's violations.
A dash marks a figure that the stage does not give.

========== ============================= ======== ========== ========== ======== ======== ===== ============ ===========
Run        Stage reached                 Commit   WNS (ps)   TNS (ps)   Hold     Overflow DRC   Cells        Area (um2)
========== ============================= ======== ========== ========== ======== ======== ===== ============ ===========
R-001      synthesis, CLASSES 2, 4, 8    2d0d7bc  -169/-101/ --         --       --       --    26,054 /     4,193 /
                                                  -105                                          29,296 /     4,632 /
                                                                                                36,203       5,573
R-002      detailed placement            9a1277e  +43.7      0          --       52       --    40,914       6,954
R-003      clock tree, 5 ps hold margin  ed63462  +135.9     0          +2.4     --       --    42,441       --
R-004      global route, reserve moved   ed63462  +233.5     0          +2.3     3        --    42,834       --
R-005      detailed route and ECO        9fdc48e  +256       0          +4.3     3        0     42,837       7,176
R-006      whole sign-off, GDS           57c054c  +256.4     0          +4.3     --       0     42,837       7,176
R-007      make signoff, SIGNOFF PASS    69faea9  +256.4     0          +4.3     --       0     42,837       7,176
R-008      whole sign-off after R9-R11   2ad1e05  +142.3     0          +7.1     --       0     43,133       7,260
R-009      make signoff, SIGNOFF PASS    dcbfbb7  +142.3     0          +7.1     --       0     43,133       7,260
R-010      A closure checks, rebuilt     11dfc42  +142.3     0          +7.1     --       0     43,133       7,260
R-011      B by metal ECO on A           c627228  +142.0     0          +7.1     --       0     43,133       7,260
R-012      whole sign-off of B           c627228  +142.0     0          +7.1     --       0     43,133       7,260
R-013      make signoff --release, A, B  f918aba  +142.3,    0          +7.1     --       0     43,133       7,260
                                                  +142.0
R-014      flag trial, signoff again     20af5da  +142.3,    0          +7.1     --       0     43,133       7,260
                                                  +142.0
R-015      1 GHz grade, A's settings,    1837766  +20.7      0          +6.8     1        0     44,403       7,391
           whole sign-off
R-016      1 GHz grade, setup margins,   1837766  +80.6      0          +7.7     1        0     44,304       7,378
           final
R-017      1 GHz grade, pointer SRAM     1837766  +74.8      0          +7.7     1        0     44,021       7,324
           straps, final
R-018      1 GHz grade, whole sign-off,  02464d1  +75.8      0          +5.4     1        0     44,021       7,324
           record
R-019      make signoff --release, A, B, 8bb21c3  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           1 GHz grade                            +142.0,               +7.1,                   43,133,      7,260,
                                                  +75.8                 +5.4                    44,021       7,324
R-020      make signoff --release, A, B, b887359  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           1 GHz grade, grade's own               +142.0,               +7.1,                   43,133,      7,260,
           vectors                                +75.8                 +5.4                    44,021       7,324
R-021      make signoff --release, A, B, eccd3ca  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           C, 1 GHz grade                         +142.0,               +7.1,                   43,133,      7,260,
                                                  +141.1,               +7.1,                   43,133,      7,260,
                                                  +75.8                 +5.4                    44,021       7,324
R-022      make signoff --release, A, B, 029ae9f  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           C, 1 GHz grade, grade's C              +142.0,               +7.1,                   43,133,      7,260,
                                                  +141.1,               +7.1,                   43,133,      7,260,
                                                  +75.8,                +5.4,                   44,021,      7,324,
                                                  +75.8                 +5.8                    44,021       7,324
R-023      D stepping, derived outline,  f752699  +134.8 GR, 0          +4.4 GR, 1        0     43,175       7,254
           global route to final                  +149.3                +6.8
R-024      D stepping, whole sign-off,   f752699  +149.3     0          +6.8     --       0     43,175       7,254
           record
R-025      make signoff --release, A, B, f01a8a9  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           C, 1 GHz grade, grade's C, D           +142.0,               +7.1,                   43,133,      7,260,
                                                  +141.1,               +7.1,                   43,133,      7,260,
                                                  +75.8,                +5.4,                   44,021,      7,324,
                                                  +75.8,                +5.8,                   44,021,      7,324,
                                                  +149.3                +6.8                    43,175       7,254
R-026      E stepping, gated SRAM        b7b929d  +160.2 GR, 0          +7.2 GR, 1        0     43,377       7,282
           clocks, tree trials to final           +169.8                +6.8
R-027      E stepping, whole sign-off,   b7b929d  +169.8     0          +6.8     --       0     43,377       7,282
           record
R-028      make signoff --release, A, B, aa9d211  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           C, 1 GHz grade, grade's C, D,          +142.0,               +7.1,                   43,133,      7,260,
           E                                      +141.1,               +7.1,                   43,133,      7,260,
                                                  +75.8,                +5.4,                   44,021,      7,324,
                                                  +75.8,                +5.8,                   44,021,      7,324,
                                                  +149.3,               +6.8,                   43,175,      7,254,
                                                  +169.8                +6.8                    43,377       7,282
R-029      make signoff --release, A, B, 71fdf22  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           C, 1 GHz grade, grade's C, D,          +142.0,               +7.1,                   43,133,      7,260,
           E, release 1.6.1                       +141.1,               +7.1,                   43,133,      7,260,
                                                  +75.8,                +5.4,                   44,021,      7,324,
                                                  +75.8,                +5.8,                   44,021,      7,324,
                                                  +149.3,               +6.8,                   43,175,      7,254,
                                                  +169.8                +6.8                    43,377       7,282
R-030      make signoff --release, A, B, d3e39ec  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           C, 1 GHz grade, grade's C, D,          +57.4,                +7.1,                   43,133,      7,260,
           E, release 1.7 with the three          +43.9,                +7.1,                   43,133,      7,260,
           mends                                  +70.4,                +6.8,                   43,859,      7,330,
                                                  +70.4,                +6.8,                   43,859,      7,330,
                                                  +234.4,               +6.6,                   43,029,      7,233,
                                                  +196.6                +0.1                    43,067       7,246
R-031      make signoff --release and    33a88c7  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           make handoff, all seven                +57.4,                +7.1,                   43,133,      7,260,
           levels, layouts of R-030               +43.9,                +7.1,                   43,133,      7,260,
                                                  +70.4,                +6.8,                   43,859,      7,330,
                                                  +70.4,                +6.8,                   43,859,      7,330,
                                                  +234.4,               +6.6,                   43,029,      7,233,
                                                  +196.6                +0.1                    43,067       7,246
R-032      make signoff --release, the   2d143ce  +142.3,    0          +7.1,    --       0     43,133,      7,260,
           counter carry runs as own              +57.4,                +7.1,                   43,133,      7,260,
           checks, layouts of R-030               +43.9,                +7.1,                   43,133,      7,260,
                                                  +70.4,                +6.8,                   43,859,      7,330,
                                                  +70.4,                +6.8,                   43,859,      7,330,
                                                  +234.4,               +6.6,                   43,029,      7,233,
                                                  +196.6                +0.1                    43,067       7,246
========== ============================= ======== ========== ========== ======== ======== ===== ============ ===========

2 Records
=========

Each record is a file beside this table, named after its run.

=========== ==========================================
Run         Record
=========== ==========================================
R-001       ``r001_trial_synthesis.rst``
R-002       ``r002_first_placement.rst``
R-003       ``r003_clock_tree.rst``
R-004       ``r004_global_route.rst``
R-005       ``r005_route_eco.rst``
R-006       ``r006_signoff.rst``
R-007       ``r007_signoff_pass.rst``
R-008       ``r008_review_changes.rst``
R-009       ``r009_signoff_pass.rst``
R-010       ``r010_a_closure.rst``
R-011       ``r011_b_eco.rst``
R-012       ``r012_b_signoff.rst``
R-013       ``r013_release.rst``
R-014       ``r014_flag_negative.rst``
R-015       ``r015_grade_first_trial.rst``
R-016       ``r016_grade_margins.rst``
R-017       ``r017_grade_pointer_straps.rst``
R-018       ``r018_grade_signoff.rst``
R-019       ``r019_release_1_1.rst``
R-020       ``r020_release_1_2.rst``
R-021       ``r021_c_release_1_3.rst``
R-022       ``r022_grade_c_release_1_4.rst``
R-023       ``r023_d_floorplan_trial.rst``
R-024       ``r024_d_signoff.rst``
R-025       ``r025_d_release_1_5.rst``
R-026       ``r026_e_gated_clock_trials.rst``
R-027       ``r027_e_signoff.rst``
R-028       ``r028_e_release_1_6.rst``
R-029       ``r029_release_1_6_1.rst``
R-030       ``r030_mends_release_1_7.rst``
R-031       ``r031_release_1_7_signoff.rst``
R-032       ``r032_counter_carry_signoff.rst``
=========== ==========================================
