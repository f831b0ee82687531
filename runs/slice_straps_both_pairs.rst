slice_straps_both_pairs
=======================

Three slice builds with a second pair of TopMetal1 straps (columns 34 and 36,
under the top's own columns) beside the slice's own (columns 11 and 13), to
halve the cell rail that feeds each strap (run grid_fast_corner). All three
were stopped before their views were written, and none was signed off.

First build: full-width rail stacks
-----------------------------------

Global routing left 502 overflows after repair against 373 in release 1.2,
on 1.5% less capacity. Detailed routing ended on 14 violations, all Metal5
shorts between signal nets and the banks' VSS stripes over the foot of the
back-to-back banks 1 and 2 (x 526 to 655 um, y 403 to 495 um)::

  violation type: Short
        srcs: net:VSS net:net532
        bbox = (611.6200, 445.5500) - (611.8200, 448.3600) on Layer Metal5

Release 1.2's slice had 7 shorts of the same kind there, which its ECO
cleared. Here the ECO's rerouting rounds found the same 11 nets each time::

  slice eco: violation round 3, wires of 11 nets removed: {bank_head_entry\[146\]} net291 net294 net510 net532 ...

and the build was stopped in its third round, at 9 to 13 violations.

Second build: two-cut rail stacks
---------------------------------

With the rail stacks held to two cuts (``add_pdn_connect -max_columns 2``),
the two pairs took fewer tracks than one pair had: overflow fell to 241. Yet
detailed routing fared worse, in the same place:

=========  ===========  ===============  =============
Iteration  Release 1.2  Full stacks      Two-cut stacks
=========  ===========  ===============  =============
1          11,453       14,041           13,784
4          225          448              952
12         34           221              486
=========  ===========  ===============  =============

At iteration 10 the report held 316 shorts, 116 metal spacing and 68 cut
spacing violations, 90% of them on Metal4, Metal5 and Via4 between x 500 and
700 um and y 400 and 500 um. The build was stopped at iteration 15 (430).

Third build: the second pair clear of the banks
-----------------------------------------------

With the second pair only in the four repeats over the bank channels
(``flow/pua_slice/pdn.tcl`` at commit 5f1d989) and full-width stacks, global
routing left 756 overflows, and detailed routing stood at 77 violations
after 47 iterations, again mostly Metal4 and Metal5 shorts over the foot of
banks 1 and 2 and of bank 3::

  Short Metal4 (500, 400) 123   Short Metal5 (600, 400) 111   Short Metal4 (600, 400) 110

The build was stopped there.

Outcome
-------

The shorts stand where nets climb over the foot of the banks, a place that
release 1.2's slice also left with 7 shorts for its ECO to clear. The third
grid has no strap there, yet its route failed there too, so the place has
little routing margin, and stacks in the channels are likely enough to tip
it. The slice keeps release 1.2's grid, and its
rail current at the fast corner stays open with its best figure, 1.068 of
the limit (run grid_fast_corner), in ``signoff/pending``.

The worst segment is 0.2 um of rail between the via stack of the strap at
x = 943 um and the node where the solver joins the currents of the cells
around it (0.188 mA of 0.208 mA down the stack); the rail on both sides
carries under 0.06 mA. A fix therefore needs more or closer stacks on that
rail, not wider rails.
