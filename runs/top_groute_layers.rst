top_groute_layers
=================

The top's global route after the clock tree, on slice views written from the
slice's clock-tree database, overflowed by 16,877, mostly on Metal2 and Metal3
in the vertical channel and the strip, with horizontal cells of no capacity
over slice 0. The flow's run also never finished: each time global routing
could not clear the overflow it dropped the non-default rule of one more
clock net and ran all its congestion iterations again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_core_clk

Both the root and a trunk of the slice clock lost their double-width rule
this way, which the trunk requirement forbids.

Cause
-----

With TopMetal1 as its top layer, global routing counts far fewer TopMetal1
resources than the layer has. The same database, routed with TopMetal2 in
the layer range, gives TopMetal1 almost four times as many::

   TopMetal1    Vertical        78572         78572          0.00%     (top layer TopMetal1)
   TopMetal1    Vertical       294454        294454          0.00%     (TopMetal2 in the range)

The lanes of the north slices, which can cross the south slices only on
TopMetal1, were therefore sent down the side columns and the vertical
channel. The top must route signals no higher than TopMetal1, so TopMetal2
now joins the range with a layer adjustment of 1.0, which leaves it no
capacity at all.

================================================  =========  =========
Setting                                           Overflow   TopMetal1
================================================  =========  =========
signals up to TopMetal1                           16,877     78,572
signals up to TopMetal2 (not allowed, for cause)  407        294,454
TopMetal2 in the range at no capacity             3,134      294,454
================================================  =========  =========

With TopMetal2 at no capacity, 64 of the overflow is on TopMetal1 and 2,785
on Metal5, where jogs of the lanes meet the Metal5 closure over the slices.
Each run read ``4_cts.odb`` with the non-default rules removed and 30
congestion iterations.

Fix
---

The trunks are routed globally without their rule, which they get back ahead
of detailed routing (``global_route.tcl`` and ``detail_route.tcl`` in the top's
flow), and the other clock nets get no rule from the tree builder. The
leftover overflow goes to detailed routing.

Not checked: detailed routing of the top with these settings.
