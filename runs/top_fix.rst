top_fix
=======

Release 1.2's metal-only fix of the top, on the release 1.1 top and its
spares, built by ``make top-eco`` (``flow/pua_top/eco_fix.py`` at commit
ab203ea, 4 threads) from the final database of run top_antenna_macros, which
release 1.1 repeated byte for byte, and signed off by ``make
signoff-top-eco`` (``signoff/pua_top_eco.toml``, 8 threads). The slice is
release 1.1's (run slice_antenna_macros).

Logic
-----

The patched RTL (``eco/rtl.patch``) was synthesized with the base top's
settings (``make top-eco-yosys``, 18,462 cells) as the fix's
``files.synth``. In the release 1.1 netlist each drain lane forms (not
``in_unit``) AND (the header queue's valid) in one NOR2 whose input A reads
``in_unit``, and the header take and every load of the header beat go
through its output. The fix gives that input ``in_unit`` OR (``dr_valid``
AND ``dr_last``) by a spare A21OI and a spare inverter; lane 3 takes
``dr_last`` after its port buffer (net ``dr3_last``). For ``ID``, the
address-0 decode survives as one net (``_04417_``): bit 0's A21O takes a
tie-low in place of it, and bit 1's answer term takes OR(its AND2 term,
decode) by a NOR2 and an inverter. Sign-off's equivalence check proves the
patched layout's netlist against the patched synthesis (equiv PASS, 6 of 6).

================  ==============================  ============================
Change            Gate input                      Spares
================  ==============================  ============================
lane 0            ``_11395_/A``                   ``spare_22_aoi``, ``spare_23_inv0``
lane 1            ``_12642_/A``                   ``spare_24_aoi``, ``spare_24_inv0``
lane 2            ``_17569_/A``                   ``spare_36_aoi``, ``spare_36_inv1``
lane 3            ``_16626_/A``                   ``spare_59_aoi``, ``spare_59_inv1``
``ID`` bit 0      ``_15945_/B1``                  ``spare_54_tie0`` (its tie net)
``ID`` bit 1      ``_15934_/C1``                  ``spare_54_nor0``, ``spare_54_inv0``
================  ==============================  ============================

Diodes joined in the edit, beside the receiving gate of each new connection
over 100 um: ``spare_23_dio0`` (lane 0's A21OI to its inverter, 117.1 um),
``spare_59_dio1`` (``dr3_last`` to lane 3's A21OI, 261.5 um) and
``spare_54_dio1`` (the decode to the NOR2, 111.6 um).

Routing
-------

33 nets changed pins: the 4 ``in_unit`` nets, 7 of the 8 ``dr_valid`` and
``dr_last`` register nets and ``dr3_last``, the 10 new nets, ``_04417_``,
``_04561_`` and 9 tie nets of the taken spares. Their wires were destroyed
and they were routed, globally on Metal2 to Metal5 and in detail, with the
other 27,862 routed nets held as special nets. Detailed routing reported no
violation, every held wire equalled the start, every changed net reached
each of its pins, and ``check_antennas`` found no violation. Routed lengths
run from 6.8 um to 308.4 um (``dr3_last``).

Sign-off's routing check and the kit's deck found three Metal2 spacing
markers (M2.b, 0.21 um) between changed and held nets: ``_04417_`` and
``spare_54_lo1`` at (1740.96, 299.67) um, ``_04561_`` and ``_04749_`` at
(1721.76, 303.87) um, ``net747`` (lane 0's ``dr_last``) and a clock leaf
at (223.14, 69.48) um. The router's own rule check on the written database
finds the same three; with the neighbours held as special nets the router
judged them clean. Routing the three nets again with an obstruction at each
marker, in a run of the stage outside make with the same first route, raised
the count to 10, 34 and 118 in three rounds, so that repair was not taken:
the stage now runs the rule check in a session of its own and records its
markers (``eco_fix_rules.txt``). The stage as committed (db60153 and after),
run again outside make at 4 threads, wrote a ``6_1_fill.odb`` identical to
the one signed off here and recorded the same three markers.

The cause was found later (run top_fix_patches): each marker lay against a
held net's patch, a rectangle that the router adds beside a via, which the
held copy lacked, so the obstruction rounds above worked on the wrong cause.

Sign-off
--------

``SIGNOFF FAIL pua_top_eco (not signed off): 29 passed; failed: routing,
drc``. Frozen (``base_layers``, ``placement``, ``clock_tree``, ``ports``,
``pins``, ``pin_order``, ``outline``) PASS; goals PASS:

==================  ======  ====
Figure              Value   Goal
==================  ======  ====
cells_added         0       0
cells_removed       0       0
cells_resized       0       0
cells_moved         0       0
nets_rerouted       33      33
==================  ======  ====

==================================  ===========  ===========
Figure                              release_1_1  top_fix
==================================  ===========  ===========
setup slack (slow, func)            +0.207 ns    +0.212 ns
hold slack (fast)                   +0.050 ns    +0.050 ns
VDD drop (limit 0.8%)               0.7925%      0.7926%
power                               285.99 mW    286.00 mW
port skew (ring_clk)                0.411 ns     0.411 ns
clock slew                          100.3 ps     100.3 ps
throughput, bench ``workload``      4,000        4,000
mutants caught                      --           30 of 30
==================================  ===========  ===========

Own scripts on the patched top (``make signoff-scripts-eco-layout`` and
``signoff-scripts-eco-runs``), each with its bad case: four-state reset on
the patched RTL, the patched bench's bad cases, scan shift through all 25
chains, ``check_trunks``, ``check_lanes``, ``check_spares`` (the 14 taken
spares named), the floorplan check, gate-level BIST at both levels (``ID``
0x5A02), the strict antenna deck, flat timing, the hand-off views against
flat timing and the summed IR drop (1.237% on VDD) passed. Current density
first failed to run (the fix's report names two databases and the target
gave the top's none); with the top's database named it ran again:
worst ratio 0.941 (slice), 0.931 (top VDD), 0.660 (top VSS), merged drop
1.06% (VDD) and 1.069% (VSS), PASS. The scripts reading the configuration's
supply sources now follow its includes (the sources moved to
``signoff/pua_top.common.toml``).

Changed paths
-------------

``make eco-paths``, functional mode, from each sign-off run's extraction:
setup at the slow corner, hold at the fast one, the worst path through each
changed gate input and to each drain port whose register net gained a load.

=====================  ==================  ==================
Through or to          release_1_1 setup   top_fix setup
                       / hold (ns)         / hold (ns)
=====================  ==================  ==================
``_11395_/A`` lane 0   +4.381 / +0.375     +3.374 / +0.531
``_12642_/A`` lane 1   +4.140 / +0.308     +3.651 / +0.415
``_17569_/A`` lane 2   +4.279 / +0.282     +3.811 / +0.375
``_16626_/A`` lane 3   +4.523 / +0.283     +3.583 / +0.364
``_15934_/C1`` ID      +20.402 / +0.849    +20.163 / +0.854
ID decode              +21.405 / +0.803    +20.593 / +0.854
``dr0_valid`` port     +3.244 / +0.291     +3.227 / +0.297
``dr0_last`` port      +3.333 / +0.264     +3.282 / +0.279
``dr1_valid`` port     +3.577 / +0.195     +3.434 / +0.234
``dr1_last`` port      +3.668 / +0.177     +3.515 / +0.218
``dr2_valid`` port     +3.715 / +0.145     +3.629 / +0.168
``dr2_last`` port      +3.714 / +0.164     +3.608 / +0.194
``dr3_valid`` port     +3.539 / +0.211     +3.464 / +0.229
``dr3_last`` port      +3.577 / +0.204     +3.291 / +0.276
=====================  ==================  ==================

The ID decode is timed at ``_15945_/B1`` in release 1.1 and at
``spare_54_nor0/B`` in the fix, where bit 0's input is tied. The new lane
paths start at ``dr_valid`` or ``dr_last`` and end at the output register,
over 3.3 ns inside the period, and the fast-corner hold at the drain port
registers is no worse than in release 1.1 anywhere.

Pictures
--------

``runs/pictures/top_spares.png`` (``scripts/layout_picture.py``) marks every
one of the 102 spare clusters; ``make pictures`` now draws it from the top of
the latest run (top_sram_diodes), not from the patched top;
``runs/pictures/top_eco_strip.png`` (``scripts/eco_picture.py``) draws the
south strip with the 14 taken spares and diodes and the 33 rerouted nets.
Both come from ``make pictures``.

.. image:: pictures/top_eco_strip.png
   :width: 90%
