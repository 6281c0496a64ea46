.. ============================================================================
.. r011_b_eco.rst  --  B stepping by metal ECO on A's database
.. ============================================================================

================================
R-011 B Stepping by Metal ECO
================================

1 Run
=====

The B stepping was made from A's routed database of commit 11dfc42 (the
same DEF and netlist as R-008 and R-009) by ``make b-synth b-final
THREADS=8``, at commit c627228. The two layout scripts run in order, each
on the database that the one before wrote: ``flow/eco_b_stop.tcl`` and then
``flow/eco_b_sticky.tcl``. Each finds its gates and nets by query, rewires
spares only, destroys the wires of the nets it touched and routes them again
in the router's incremental mode. The stock final report and GDS merge then
run as flow variant ``b``. The build took about 2 minutes, and a second run
gave the same netlist.

2 Spares Used
=============

The stop change moved the A pin of each of the eight kept class 0 stop gates
to the tie-low net of the nearest free spare tie cell, 0.3 to 11.7 um away.
It used 8 tie cells and no gate, and rerouted 16 nets.

The flag change used the spares below, 9 gates and 2 flops, and rerouted 29
nets. The only connection of A that it breaks is the D pin of
``u_ring.answer_data[18]``.

================= ==================================== ====================================
Spare             Function                             Taps in A
================= ==================================== ====================================
spare_116_nand2   count bit 8 or bit 6                 ``link_count`` bits 8 and 6,
                                                       inverted
spare_116_ao22    count bit 7, or bits 5 and 4         ``link_count`` bits 7, 5, 4
spare_116_aoi22   link onto 48 or more, inverted       ``link_valid`` copy
spare_029_aoi22   write data bit 18, load or hold      load enable, both polarities,
                                                       ``packet[26]`` QN
spare_029_flop0   write data bit 18                    none (D from spare_029_aoi22)
spare_029_nor2    write of 1 to bit 18                 ``ERROR`` write decode, inverted
spare_117_ao22    flag held, inverted                  none
spare_116_nor2    flag's next value with reset         released ``rst_n``
spare_116_flop0   ``DEPTH`` flag                       none
spare_073_nor2    flag read at address 0x01            address 0x01 decode, inverted
spare_073_ao22    new D of ``answer_data[18]``         ``access_made``, old D net
================= ==================================== ====================================

3 Results
=========

The figures of A and B are compared below. Flow figures come from the stage
reports of each final database, and sign-off figures from ``--only slack``
runs on each.

================================== ============== ==============
Figure                             A              B
================================== ============== ==============
Setup, SS, func (flow)             +137.3 ps      +137.3 ps
Hold, SS and FF (flow)             +24.4, +8.0 ps +24.4, +8.0 ps
Setup, SS, shift (flow)            +905.5 ps      +905.5 ps
Setup, sign-off                    +142.3 ps      +142.0 ps
Hold, sign-off, FF                 +7.1 ps        +7.1 ps
Router violations                  0              0
Cells added, removed, moved,       --             0, 0, 0, 0
resized
Spare cells used (stop, flag)      --             8, 11
================================== ============== ==============

The new paths of the flag keep +441.6 ps of setup at SS and +77.7 ps of hold
at FF into the flag, +1,054.7 and +40.7 ps into the captured data bit, and
+289.7 and +68.3 ps into ``answer_data[18]``.

The netlist after the stop change alone is equivalent to the RTL with the
stop patch (``make b-equivalence-stop``, 54 s), B's final netlist to the RTL with
both patches (``make b-equivalence``, 57 s), and B's final netlist differs from
A's RTL at ``u_queue.u_pointer.u_ram.ren_in`` (``make b-equivalence-a``, exit 1,
46 s). The spare count gives 8 and 11 of 30 (``make b-spares``).

4 What Failed
=============

The first version of the flag script took a reset look-alike as its reset
tap: a net that equals the released reset on random register values but also
takes a seldom-true decode. Its equivalence proof ended undecided. The script
now takes only nets that read no register other than the tap's own, and the
proof passes.
