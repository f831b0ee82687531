slice_place_pipelined
=====================

First placement of the slice with the pipelined bank read path and a reset on
every flop, at ``OPEN_UNITS`` = 16. Before this change the slice missed
placement timing by 2.76 ns on the path from each bank's decoder through a
bypass into the drain registers, 600 to 800 um away.

Figures
-------

The before column is the last placement of the earlier RTL, with a single
fence over the bank stack.

===============================================  ==========  ==========
Figure                                           Before      After
===============================================  ==========  ==========
cells at synthesis, banks included               19,943      17,558
ABC buffers removed at the floorplan             1,238       964
tie cells at the floorplan                       2,947       535
scan flops                                       3,425       3,700
utilization at the floorplan, scan included      53.7%       53.1%
placed cells                                     24,076      20,220
placed utilization                               56.0%       54.8%
setup WNS, slow corner (ns)                      -2.758      +0.036
setup TNS, slow corner (ns)                      -215.6      0.0
hold WNS, slow corner, before repair (ns)        -0.722      -0.716
global-route overflow                            12,641      3,307
===============================================  ==========  ==========

Of the 535 tie cells, 516 hold the banks' ``A_BM``, ``A_BIST_BM`` and
``A_DLY`` pins high. Global placement added 2,954 buffers in 308 nets, 297 of
them over the Liberty fanout limit of 8 (reset, scan enable and the like), and
261 port buffers. Setup repair at placement found nothing to do::

   [INFO RSZ-0098] No setup violations found

Outline
-------

At the floorplan the standard cells, scan flops included, take 353,579 um2
and the four banks 372,722 um2, so 53% needs a core of 1,370,380 um2. The die
is a whole number of 3.28 um TopMetal1 columns, and the core starts 21 sites
and 3 rows in, taking as many whole sites and rows as leave at least 10 um on
the east and north sides.

=======  =========  ============  ==========  ===========
Columns  Die (um)   Sites x rows  Core (um2)  Utilization
=======  =========  ============  ==========  ===========
362      1,187.36   2431 x 308    1,358,528   53.5%
363      1,190.64   2438 x 309    1,366,864   53.1%
364      1,193.92   2445 x 310    1,375,224   52.8%
=======  =========  ============  ==========  ===========

The outline therefore stays at 363 columns, with the core from (10.08, 11.34)
to (1180.32, 1179.36).

Worst paths
-----------

The worst setup path now runs from the intake FIFO count through slot
assignment in the state table into the unit queue, 31 cells of logic with no
long wire. Next come the scan enables of the read-ahead buffers, through a
fanout tree of ``sg13g2_buf_1`` with slews near 1 ns. The flow times
``scan_en`` at the core period. Sign-off holds it at 0 in ``func`` and times it
at 40 ns in ``shift``::

   u_unit_queue/requests_owed[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)          7.70    7.67    0.04 (MET)
   g_bank[1].u_bank/buffer[215]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)       7.49    7.43    0.05 (MET)
   u_unit_queue/requests_owed[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)          7.72    7.64    0.08 (MET)
   g_bank[2].u_bank/capture_word[54]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)    7.49    7.37    0.13 (MET)
   u_unit_queue/queue_unit[44]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)          7.70    7.55    0.14 (MET)

Congestion over the banks
-------------------------

One global route of the placed slice leaves 3,307 of overflow::

   Metal2           96715         43191           44.66%             0 /  2 / 403
   Metal4          234467         56525           24.11%             0 /  2 / 2903
   Total           767589        231354           30.14%             0 /  5 / 3307

All of it is vertical, in global cells of zero capacity over the banks (1,808
over bank 3, 672 over bank 2, 630 over bank 1). The banks block Metal1 to
Metal4, and the slice's only vertical layers below TopMetal1 are Metal2 and
Metal4, so no wire can cross a bank upright. Of the 115 nets involved, 96 are
the decoded head entries that run from the bank channels to the drain in the
south band. Global routing takes them straight across the banks instead of
around the east end of the stack, which detailed routing cannot follow. This
must be solved before routing, either by placing the logic that reads the head
entries where the wires can reach it around the east end of the stack, or by
leaving an upright passage through the stack.

Open units
----------

``OPEN_UNITS`` = 20 was synthesized alone with the same flow
(``VERILOG_TOP_PARAMS="OPEN_UNITS 20"``). Its placed count is estimated from
the measured placement at 16, scaled by the synthesis counts.

==========  ===================  ===========================
OPEN_UNITS  Cells at synthesis   Placed cells
==========  ===================  ===========================
16          17,558               20,220 (measured)
20          18,496               about 21,300 (estimated)
==========  ===================  ===========================

Both lie above the planned 15,500, so 16, the lowest value that the sizing
allows, comes nearest. Neither count includes the clock tree or hold buffers.

Abstract
--------

The slice abstract for the top is written from this placement by
``make slice-abstract``. Its LEF blocks Metal1 to Metal5 over the whole
outline and carries the 16 TopMetal1 straps as the ``VDD`` and ``VSS`` pins,
with no other TopMetal1 obstruction. Its Liberty views (slow, typical, fast)
are written one corner a session, from the flow's constraints without the
driving cell.

Not checked
-----------

The clock tree was not built, so slack is at ideal clocks and hold is before
repair. The abstract has no clock tree either: its ``core_clk`` pin carries
9.14 pF, the unbuffered load of every clock pin, and its clock-to-output
arcs leave out the insertion delay. The congestion above was not rerouted
after any change.
