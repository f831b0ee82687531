slice_banks_upright
===================

The slice's banks now stand upright in two facing pairs along the north edge,
and the channels open onto the south band. Lying banks stacked on the west
side cut the south band off from the channels. The banks block Metal1 to
Metal4, and the slice routes upright only on Metal2 and Metal4, so every wire
between the band and a channel, and between the two channels, had to cross a
bank or go round the stack. Global routing does not leave a net's bounding box
to go round, and leaves the overflow over the banks::

   Metal2           96715         43191           44.66%             0 /  2 / 403
   Metal4          234467         56525           24.11%             0 /  2 / 2903
   Total           767589        231354           30.14%             0 /  5 / 3307

Four changes to the lying stack were tried before the banks were turned. Each
was placed and routed globally with the same settings (100 congestion
iterations, Metal2 at 0.65, Metal3 at 0.5, the rest at 0.15).

=====================================================  ==========  ==========
Floorplan                                              Overflow    Setup WNS
=====================================================  ==========  ==========
lying stack, drain in the south band                   3,307       +0.036
lying stack, drain fenced east of the stack            1,337       +0.217
same, after the clock tree and hold repair             5,743       -0.123
lying stack, no cells below it (all logic east)        8,030       -0.575
drain fenced 60 um east of the stack                   3,720       -1.035
upright banks, channels open to the south band         1,181       -0.267
=====================================================  ==========  ==========

With the drain fenced east, one run with 150 iterations reached 69, and
another with 100 stopped at 57 iterations on 1,337 (GRT-0230), so the lying
stack depends on how far the router happens to search. What is left with the
banks upright is mostly at the banks' pin edges and over the backs of the
pairs, where global routing counts Metal5 over the banks as blocked (Metal5
has 358,105 of about 468,000 possible resources). The setup miss comes from
placement without the timing-driven mode, which stopped in its rebuffering
of the reset net with the banks upright (RSZ-2008), and is left to repair.

Each bank lies under one pair of the slice's TopMetal1 straps (column
repeats 0, 2, 3 and 5), which join its Metal4 supply pins through Via4 and
TopVia1, so the Metal5 stripes over the banks are gone. Rows are cut 3.84 um
from each bank's sides so that the legalizer's rows and the halos agree; with
the platform's row cutting, 275 cells were legalized into halos (DPL-0004).

.. image:: pictures/slice_place.png

Not checked: the clock tree and routing of the upright floorplan, which
follow in the next runs.
