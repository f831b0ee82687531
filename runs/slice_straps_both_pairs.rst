slice_straps_both_pairs
=======================

Two slice builds with TopMetal1 straps on both supply pairs of every repeat
(columns 11 and 13, and 34 and 36 under the top's own columns), to halve the
cell rail that feeds each strap (run grid_fast_corner). Both were stopped
before their views were written, and neither was signed off.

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

Outcome
-------

The trouble lies where the second pair crosses banks 1 and 2 and the band
below them, not in the stacks' width. The second pair now stands only in
the four repeats clear of the banks (``flow/pua_slice/pdn.tcl``), with
full-width stacks. Under the banks the rails keep the 150.88 um span, whose
worst segment in release 1.2's layout at the fast corner is 0.936 of the
limit.
