.. ============================================================================
.. r021_c_release_1_3.rst  --  C stepping and make signoff of release 1.3
.. ============================================================================

============================================
R-021 C Stepping and Sign-off of Release 1.3
============================================

1 Run
=====

The C stepping was made from B's routed database of R-020 (its final DEF
and netlist unchanged since) by ``make c-synth c-final THREADS=8``, with the
layout scripts of commit de90924. The two scripts run in order, each on the
database that the one before wrote: ``flow/eco_c_arm.tcl`` on B's
``6_final.odb`` and then ``flow/eco_c_id.tcl``. Each finds its taps by their
function over named registers, rewires spares only, destroys the wires of
the nets it touched and routes them again in the router's incremental mode.
The stock final report and GDS merge then run as flow variant ``c``. Each
change took about 15 s on 8 threads, and the final steps and reports 53 s.

2 Spares Used
=============

The arming change looks for the nearest cluster to ``u_ring.armed`` whose two
flops are free and whose first flop does not end a scan chain. Five clusters
were passed over for that reason (``spare_003``, ``063``, ``084``, ``088``
and ``091``), and ``spare_073`` was taken, 13.9 um from ``armed``. Its NOR2
and AO22 serve B's flag, and its flops were free. The first flop samples the
port buffer's output, which also feeds ``u_reset_ring``. The second flop takes
the first one's QN, so it holds the complement of the RTL's second stage and
its own QN is the synchronized ``ring_rst_n``. In armed's D gate (an AOI21)
the request input moves to a spare NAND2 of the request's complement and that
QN, so armed is set only while the request is low and ``ring_rst_n`` is
synchronized high.

The ID change ORs the address 0x00 decode, while an access is made, into the
D logic of ``answer_data[1]`` through one AO22. Both taps were found in true
polarity, so no inverter was needed. The spares used are listed below.

================= ======================================== ==========================================
Spare             Function                                 Taps in B
================= ======================================== ==========================================
spare_073_flop0   ``ring_rst_n`` synchronizer, first stage ``port_ring_rst_n4089`` (port buffer)
spare_073_flop1   second stage, D from the first's QN      none
spare_117_nand2   arming held while the request is high    request synchronizer's QN (``_11275_``)
                  or ``ring_rst_n`` low
spare_076_ao22    new D of ``answer_data[1]``              address 0x00 decode (``_16906_``),
                                                           ``access_made`` (``_16591_``), old D net
================= ======================================== ==========================================

Both flops stay clocked by clk and on their chains. The arming change
rerouted 8 nets and the ID change 5, and ``make c-spares`` counts 3 and 1
spare gates of 30.

3 Results
=========

The ECO records give the lines below, timed on each change's own extraction::

  arm: before   setup slow   137.3 (TNS 0.0), hold slow   24.4, hold fast    8.0 ps
  arm: after    setup slow   137.3 (TNS 0.0), hold slow   24.4, hold fast    8.0 ps
  spare_073_flop0_scan setup slow  1079.1, hold fast   14.6 ps
  arm_held             setup slow   939.0, hold fast   78.2 ps
  port_ring_rst_n4089  setup slow  1137.5 ps
  id_answer            setup slow   173.2, hold fast   75.7 ps

B's figures below come from R-020 and B's ``--only slack`` run, and C's from
the whole sign-off run on C's build (``build/c/signoff``).

=============================== ==================== ====================
Figure                          B                    C
=============================== ==================== ====================
Setup, func, SS / TT / FF       +142.0 / +324.5 /    +141.1 / +326.3 /
                                +424.0 ps            +423.3 ps
Hold, func, SS / TT / FF        +25.3 / +15.3 /      +24.4 / +16.4 /
                                +7.1 ps              +7.1 ps
Setup, shift, SS / TT / FF      +914.1 / +1,023.5 /  +914.2 / +1,023.5 /
                                +1,083.5 ps          +1,083.5 ps
Setup and hold, flow, slow      +137.3, +24.4 ps     +137.3, +24.4 ps
Power, b_workload, SS           60.19 mW             60.19 mW
Static drop, VDD / VSS          2.0806 / 1.9768%     2.0806 / 1.9768%
Router violations, DRC          0, 0                 0, 0
Wire on M8 and M9               0                    0
Cells added, removed, moved,    0, 0, 0, 0           0, 0, 0, 0
resized against A
Nets rerouted against A         47                   58
=============================== ==================== ====================

The netlist after the arming change is equivalent to the RTL with B's two
RTL patches and the arming patch (``make c-equivalence-arm``, 37 s), and C's
final netlist to C's RTL (``make c-equivalence``, 37 s). Sign-off's equiv and
rtl checks pass on C, so the second flop's complement is accepted there too.
The scan flush passes on all 12 chains and the four-state check finds no
control output unknown (``make c-scan-flush``, ``make c-xcheck``). The spare
map of C marks 23 of 1,062 spare cells used (8 by stop, 11 by sticky, 3 by
arm, 1 by id).

The whole sign-off run passed 29 checks, crossings among them with the new
synchronizer's one crossing, and failed only on ``record``::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for almach_csw_c: run once with --record, and commit it
  SIGNOFF FAIL almach_csw_c (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A second whole run with ``--record`` on the same build (commit fc62c6d,
18 min 35 s) wrote C's row of ``runs/signoff.csv`` and ended
``SIGNOFF PASS almach_csw_c: 29 passed``, with goals 9 of 9. Goals that hold
power and the worse rail's drop to B's figures (60.19 mW and 2.0807%) had
been added to C's configuration after the first run. A run with ``--only
power,ir,goals`` passed both on the same build (60.19 mW, 2.0806%), and the
other goals, whose figures come from checks that it left out, were not
judged there.

4 Release Run
=============

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` then ran on a clean
clone of commit eccd3ca with an empty build folder, in 80 min 34 s. It built A
from the sources to GDS, B by its two ECO scripts on A's routed database, C by
its two on B's, and the 1 GHz grade by the flow from B's sources, then ran the
sign-off command on each level and every own check on the final files.
``tb/pending`` lists no open item, so all four levels ran with the release
bars. ``make ci`` ran on another clean clone of the same commit at the same
time, as CI runs it, and gave 23 passed, 0 failed in 20 min 40 s.

The command ended as below::

  SIGNOFF PASS almach_csw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS almach_csw_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ==== c_selftests passed
  SIGNOFF PASS

Each level's report holds ``"release": true``. C's record check compared its
figures with the row that the development run above wrote, and its goals
held power and drop to B's. All 38 own checks passed: the 27 of R-020 and
C's c_build, c_scan_flush, c_xcheck, c_equivalence, c_equivalence_arm,
c_differs_b, c_spares, c_ring_id, c_powerup_gates, c_gates_four_state and
c_selftests.

The final DEFs and netlists are listed below. A's, B's and the grade's are
those of R-020 byte for byte, and C's are those of the development build.

====== ============================ =================================
Level  File                         MD5
====== ============================ =================================
A      final DEF                    eeb61a2d7dd4377c21472dd8bbcc4167
A      final netlist                11aa17e8dda9bc0d477c4d72e1d1c67c
B      final DEF                    d2d5e096be111b2f5451c2dd65c6e82c
B      final netlist                d69b5a6339b3db58af00bfcb209497fc
C      final DEF                    1c7475436e2322360b529411357e0031
C      final netlist                8b2d81d97d4eefff91f694184f42a047
1 GHz  final DEF                    301a23e0f4cd4f8f8de7b71f16a430c7
1 GHz  final netlist                3f9d961d4e2630c233ebde40c0b09899
====== ============================ =================================

The figures of the four levels are listed below. A's, B's and the grade's
equal R-020's, and C's equal those of the development run.

=============================== ================ ================ ================ ================
Figure                          A                B                C                1 GHz grade
=============================== ================ ================ ================ ================
Setup, func, SS / TT / FF (ps)  +142.3 / +324.6  +142.0 / +324.5  +141.1 / +326.3  +75.8 / +195.0
                                / +423.3         / +424.0         / +423.3         / +231.2
Setup, shift, SS (ps)           +914.1           +914.1           +914.1           +710.7
Hold, SS / TT / FF (ps)         +25.6 / +15.5 /  +25.3 / +15.3 /  +24.4 / +16.4 /  +15.9 / +11.8 /
                                +7.1             +7.1             +7.1             +5.4
Power at SS                     60.19 mW         60.19 mW         60.19 mW         74.85 mW
Static drop VDD / VSS           2.08% / 1.98%    2.08% / 1.98%    2.08% / 1.98%    1.89% / 1.92%
Placed cells, cell area         43,133, 7,260.5  43,133, 7,260.5  43,133, 7,260.5  44,021, 7,323.6
                                um2              um2              um2              um2
Coverage, lines and branches    99.0%, 98.4%     99.0%, 98.4%     99.0%, 98.4%     99.0%, 98.4%
Mutants caught                  26 of 30,        26 of 30,        27 of 30,        26 of 30,
                                19 of 20         19 of 20         19 of 20         19 of 20
Throughput, latency             100.0 Mcells/s,  100.0 Mcells/s,  100.0 Mcells/s,  125.0 Mcells/s,
                                21 cycles        21 cycles        21 cycles        21 cycles
=============================== ================ ================ ================ ================

C's mutants are the default draw. The command proved mutant 27 equivalent in
C's run, so C counts 27 of 30 with survivors 0, 15, 23 and 93.

5 Hand-off
==========

``make handoff THREADS=4`` then built the views of A, B, C and the grade in
the same clone in 14 min 44 s, and all 106 of its check lines passed, with
none failing. C's views stand in ``build/handoff/c``. C's own abstract holds
A's 621 PIN sections, outline and obstructions, its 12 chains of 11,634 flops
match the stitching's list, its hand-off constraints read with its netlist and
parasitics give its final run's slacks, and its spare map holds B's uses and
C's four::

  PASS pins: build/handoff/c/check/pins/almach_csw.lef holds the 621 PIN sections, outline (SIZE 189.108 BY 225.99) and obstructions of build/handoff/almach_csw.lef
  PASS sdc func slow setup: OpenSTA +138.47 ps, +138.47 on the final run's constraints (+0.00)
  PASS sdc func fast hold: OpenSTA +7.97 ps, +7.97 on the final run's constraints (+0.00)
  PASS spares: 19 used by B (11 by sticky, 8 by stop), marked as in B's map
  PASS spares: 4 used by C (3 by arm, 1 by id), free in B's map
  NOTE spares: 1039 of 1062 spare cells left free

6 What Failed or Is Open
========================

The equivalence checker did not decide that C's final netlist differs from
B's RTL. In its usual mode it ended undecided in 93 s, having found no
relation between the registers, and in reset mode with both resets named it
reached its 900 s budget. The first difference needs a whole ring access
after both resets. ``make c-equivalence-b`` therefore fails, and ``make
c-differs-b`` shows the difference instead: B's ``b_ring`` vectors on C's
final netlist fail at exactly the three ID reads (0x43530182 seen for
0x43530180) and nowhere else, while B's final netlist passes them.

Setup in mode func is 0.9 ps below B's at SS and 0.7 ps at FF, and hold at
SS 0.9 ps, which misses the aim of timing no worse than B's. Every one of
these is a port path, and every register-to-register path keeps B's slack
(the next setup path at SS, +142.0 ps, is B's worst). Sign-off counts port
budgets from the register nearest the mean clock arrival. That mean moved
from 250.968 to 250.977 ps at SS, most likely because the two synchronizer
flops, whose D was a constant in B, are now timed registers (this was not
traced in the command's own script). The nearest register changed from
``u_ingress_1.g_beat[1].beat_data[13]`` to ``u_egress_5.serial_word[68]``,
whose derated arrival is 0.9 ps later at SS for setup and 0.9 ps earlier for
hold. The worst setup path (``frame_sync`` into ``u_arbiter_0.after_cur[7]``)
and the worst hold path (``in_data[149]`` into
``u_ingress_4.g_beat[2].beat_data[21]``) have the same cells, wires and
delays in B and C, and differ only in the input delay's reference::

  B  setup  0.2735 ^ u_ingress_1.g_beat[1].beat_data[13]$_DFF_P_/CLK    0.1420 slack
  C  setup  0.2744 ^ u_egress_5.serial_word[68]$_DFF_P_/CLK             0.1411 slack
  B  hold   0.2284 ^ u_ingress_1.g_beat[1].beat_data[13]$_DFF_P_/CLK    0.0253 slack
  C  hold   0.2275 ^ u_egress_5.serial_word[68]$_DFF_P_/CLK             0.0244 slack

No clock net was rerouted, and the changed wires lie west of x = 45 um while
egress 5's clock tree lies east of x = 160 um. The loss is therefore in the
reference of the port budgets and not in the layout. It is listed as open.

The MTBF of the new synchronizer in the sign-off configuration is an
estimate from the kit's Liberty, not a measurement.
