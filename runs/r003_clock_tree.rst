.. ============================================================================
.. r003_clock_tree.rst  --  clock tree, SRAM clock feeds and hold margin
.. ============================================================================

============================================
R-003 Clock Tree, SRAM Feeds and Hold Margin
============================================

1 First Feed of the SRAM Clocks
===============================

The nine SRAM clock pins are taken off the tree builder's macro tree and hung
on the register tree after it is built, 60 to 80 ps ahead of the registers,
so that the macros' 50 ps hold needs no buffers (commit ed63462). The first
version fed each pin through a BUFx4 from the nearest tree net and found no
tap in the window::

  no tap puts u_column_0.g_row[0] ... 60.0 to 80.0 ps ahead (best lead 27.6 ps)

The fakeram clock pin takes 25 fF, so a BUFx4 alone took 66 ps with an 84 ps
slew, and no tree net near the north of column 0 arrives before 190 ps. Each
pin now has a BUFx12f or BUFx16f beside it, fed straight from a tap or through
a second buffer at a far, earlier tap, with sizes chosen by timing each try.

A later version let one buffer drive 113 to 172 um of wire straight from a
level-1 tree net. That slowed the rest of that half of the tree, and hold
repair rose from 1,253 to 2,504 buffers. Taps over 50 um away now always feed
through a buffer beside the tap, and the search corrects its predicted
arrivals by what each try misses (commit 6a744db).

2 Hold Margin after the Tree
============================

The tree has 11,535 sinks, 403 LVT buffers, depth 5 to 7 and 27 ps of skew by
the builder, with clock wires priced on M5. Repair runs on the func
constraints with ``scan_en`` free, so the shift paths along the chains are
repaired with the functional ones.

The hold margin was chosen from the buffers it cost, as listed below.

=========== ============== ============ ============ =============
Hold margin Hold buffers   Ends missed  Setup (ps)   Hold FF (ps)
=========== ============== ============ ============ =============
15 ps       4,455          518          --           --
5 ps        1,310          --           +135.9       +2.4
=========== ============== ============ ============ =============

With 15 ps most misses were on scan inputs (164) and on the odd-lane delay
lines (354), and the worst was -37.5 ps (``scan_in[10]`` to a spare flop's
``SI``). The margin is 5 ps.

3 Result
========

After routing the SRAMs are clocked 56 to 68 ps ahead of the register mean at
the slow corner and 33 to 47 ps at the fast corner. Register insertion is 240
to 277 ps at SS (spread 37 ps) and 150 to 172 ps at FF (spread 22 ps), and
gated and free registers are balanced (264 against 255 ps mean at SS). None of
the 1,706 hold buffers drives an SRAM pin. ``scripts/clock_report.tcl``
measures these figures and was seen to refuse a database with one SRAM clock
pin left open (``found 9 SRAM clock pins, expected 10``).
