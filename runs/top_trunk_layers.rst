top_trunk_layers
================

The trunk check (``make check-trunks``) fails on the routed top of
top_layer_rc with 109 failures. ``clknet_6_29_0_core_clk`` alone runs about
1,274 um of Metal2 up the central channel, although the routing set-up gives
clock nets Metal4 and Metal5. This run looked for the cause with global
routes only, on a copy of the top's clock-tree database of top_layer_rc
with the flow's settings. Detailed routing was not run.

Cause
-----

Every trunk net is of signal type CLOCK (``[INFO GRT-0019] Found 2581 clock
nets``), but the global router applies the clock layer range only to nets
that it takes as non-leaf clock nets, 918 of the 2,581. A net that reaches
a register clock pin in a Liberty view counts as a leaf, and the slice's
timing view gives ``core_clk`` 164 rising-edge arcs. So the three nets that
touch a slice pin route on the signal range, Metal2 to TopMetal2:
``clknet_6_29_0_core_clk``, ``clknet_leaf_41_core_clk`` and
``clknet_leaf_236_core_clk``. With no Liberty read, all 2,581 nets pass the
test. ``-critical_nets_percentage 30`` left the Metal2 in place, and
``set_routing_layers`` has no per-net form.

The range is not a hard limit either. Metal4 in the central channel is full
near the south strip, where the router moved clock-range nets onto TopMetal1
or Metal2.

Trials
------

The edit tried in ``global_route.tcl`` takes the slices' clock pins off the
trunks for the full route, then narrows the signal layers to Metal4 and
Metal5 and puts the pins back in one incremental round, and restores the
layers after it. Incremental routing reroutes only nets whose pins moved,
which is why a pin has to come off.

======================================  ======  ======  =========  ===============  ========
Trunk guides beyond one global cell     Metal2  Metal3  TopMetal1  Nets off M4/M5   Overflow
======================================  ======  ======  =========  ===============  ========
flow as committed                       1,289   331     0          3                0
edit                                    0       0       0          0                8
edit, Metal4 adjustment 0.10            0       22      151        3                0
reroute after the full route only       295     22      0          1                0
======================================  ======  ======  =========  ===============  ========

Lengths are in um. With the edit, the 8 overflows sit at the corner of
``u_slice0`` (1,425.6 to 1,432.8, 482.4 to 489.6 um), on a north lane.

The other failing trunk nets of the routed top (``clknet_3_3_2``,
``clknet_2_1_1``, ``clknet_1_0_4``, ``clknet_1_0_1``) have guides on the
right layers; their Metal2 and Metal3 jogs of 1.4 to 5.6 um beside buffer
pins come from detailed routing. ``clknet_5_14_0`` runs 0.28 um from a lane.

Open
----

No edit gave clean trunk guides without overflow, so none is in the flow.
The channel needs Metal4 room, most likely by a tree in which only one
clock net runs up the channel rather than both ``core_clk`` and
``clknet_6_29_0``. Detailed routing with the trunk rule, timing after the
edit, and the jogs at buffer pins were not checked.
