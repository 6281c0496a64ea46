.. ============================================================================
.. r021_c_eco.rst  --  C stepping by metal ECO on B's database
.. ============================================================================

================================
R-021 C Stepping by Metal ECO
================================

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

Goals that hold power and the worse rail's drop to B's figures (60.19 mW and
2.0807%) were added to C's configuration after that run. A run with ``--only
power,ir,goals`` passed both on the same build (60.19 mW, 2.0806%), and the
other goals, whose figures come from checks that it left out, were not
judged there.

4 What Failed or Is Open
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
estimate from the kit's Liberty, not a measurement. The sign-off record row
of ``almach_csw_c`` is still to be written by a run with ``--record``.
