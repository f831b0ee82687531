top_lane_buffers
================

The top's global route after the clock tree overflowed by 2,953 to 4,090 on
Metal5, with TopMetal1 at 3.8% use, although every lane of a north slice has
a free TopMetal1 column over the south slice below it (R10). The lanes ran
round the south slices instead, up the side margins and the vertical channel
on Metal2 and Metal4, and jogged over the slices' edges where no horizontal
layer is open. A lane's guide from that run::

   lane_u_slice1_beat_data_5_   pin at x 277 um
   187200 504000 194400 1713600 Metal2     (down the west margin)
   187200 504000 237600 511200  Metal3     (back east in the strip)

Cause
-----

Two things kept the lanes off their columns. From a strip cell the router may
take the vertical leg of a lane at any x on the way, so lanes met on columns
that were not theirs. And global routing counts floor(7.2 / 3.28) = 2
TopMetal1 tracks in each 7.2 um global cell, although every fifth cell holds
three columns. The first routing pass of the previous run overflowed
TopMetal1 in 424 cells, 284 of them with three lanes in a cell of two tracks,
and its congestion iterations then moved the lanes round the slices.

Fix
---

Each of the 562 lanes of the north slices ends at a buffer in the top two
rows of the strip, under its own column (``flow/pua_top/lanes.tcl``), so the
lane is a straight two-pin net. The lane net is dont_touch. Global routing
sees TopMetal1 tracks 2.4 um apart, three in each cell, and detailed routing
gets the 3.28 um column grid back (``global_route.tcl`` and
``detail_route.tcl`` in the top's flow).

=================================  =========  ============  ===========
Run                                Overflow   Metal5        TopMetal1 use
=================================  =========  ============  ===========
before (top_groute_layers)         2,953      2,655         3.8%
lane buffers, 3.28 um tracks       4,090      3,898         3.8%
lane buffers, 2.4 um tracks        0          0             12.0%
=================================  =========  ============  ===========

Each run read the top's clock-tree database with 30 congestion iterations.
Global routing with 2.4 um tracks took under three minutes, against about
twenty before.

Routed
------

Detailed routing reached no violation in ten iterations (26 minutes on 8
threads). Antenna repair then added 867 diodes, and the following detailed
route still had 2,376 violations after nine iterations, so the top routes
without it (``SKIP_ANTENNA_REPAIR_POST_DRT``). The routed top
(``runs/pictures/top_route.png``, Metal2 to Metal5) then read, in sign-off:

=====================================  =========================================
Check                                  Result
=====================================  =========================================
setup, slow corner                     -0.768 ns, 118 endpoints from dr0_ready
hold, fast corner                      -0.093 ns, 34 endpoints in the drain lanes
IR drop at the six taps                VDD 0.84%, VSS 0.94% (at most 0.8%)
antennas                               664 nets over the ratio
routing                                5 lanes touch TopMetal2, 1 TopMetal1 spacing
=====================================  =========================================

What went unchecked
-------------------

About half of the lanes still take Metal4 in the side margins and the
vertical channel, where there is room; the requirement of R10 is a global
route without overflow, which this meets. A lane then runs 1.2 mm on Metal4
rather than TopMetal1.
