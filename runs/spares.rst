spares
======

Both levels get spare cells in their base layers for release 1.1, so that a
late functional fix can be made on metal alone. ``flow/common/spares.tcl``
adds the clusters right after global placement, once the scan chains are
stitched, and the detailed placer legalizes them with the rest. Each tile of
at most 140 um over a level's logic regions gets one cluster, at the tile's
centre moved onto the box of the logic cells in that tile, and out of any
keep-out box.

==========  ========  ====================================================  ======
Level       Clusters  Regions                                               Cells
==========  ========  ====================================================  ======
pua_slice   63        2 bank channels (3 by 6 tiles each), south band (9    1,071
                      by 3 tiles)
pua_top     102       strip (21 by 4 tiles, 84), channel rows (18 tiles)    1,734
==========  ========  ====================================================  ======

The plan estimated about 50 and 60 clusters. The slice's channels reach up
to the core's north edge, where only a few buffers on bank pins stand, but
a repair buffer placed there later must still lie within 110 um of a
cluster, so every tile gets one. The top's strip is 467 um tall, which takes
four rows of tiles at a pitch of at most 150 um, because three rows of
exactly 150 um leave a tile corner 104 um from its centre before
legalization moves anything.

At the top the channel clusters stand in four rows of at most 14.4 um,
placed on free sites between the fixed lane repeaters with 4 um kept on each
side for the lanes' jogs. The strip clusters keep out of the header SRAMs
(5 um around them), the clock port buffer, the trunk's feed up the strip's
middle (15 um each side) and the trunk cells' row (35 um each side).

Slice
-----

The slice run (slice_spares) placed the spares with the rest. The
floorplan stays at 53.1%, and placement goes up by 0.9 points.

========================================  =============  ===============
Placed slice (``make check-floorplan``)   release 1.0    with spares
========================================  =============  ===============
Cells placed                              21,159         22,230
Cell area                                 391,288 um2    403,290 um2
Utilization, floorplan / placed           53.1% / 55.9%  53.1% / 56.8%
Setup WNS at placement, slow corner       +0.024 ns      +0.021 ns
Hold before repair                        -0.687 ns      -0.687 ns
Global-route overflow at placement        0              6
Global-route overflow after the tree      270            373
========================================  =============  ===============

The flow's global route after the tree and repair overflows by 103 more,
most of it on Metal4 (126 to 158) and Metal5 (83 to 122), over the banks,
where it stood before. Detailed
routing clears it as before (see slice_spares).

The spare check on the slice's clock-tree database passed: 63 clusters of
17 cells, every input tied within its cluster, every output and diode pin
open, 1,008 cells ``dont_touch``, every flop traced 11 to 12 cells under
``core_clk``, and no logic cell farther than 101.6 um from a cluster (an
AOI21 of bank 1 at (134.6, 504.6) um). Legalization scatters a cluster in
the densest channel tiles: one cell of cluster 30 stands 117 um from the
cluster's centre, where most clusters keep their cells within 30 um.

.. image:: pictures/slice_place.png
   :width: 60%

Placed slice, spare cells in red.

Top trial
---------

A trial placement of the top on release 1.0's slice views, through its
clock tree and global route, showed two faults of the first keep-outs. The
tree builder puts clock buffers and dummy loads into the side margins and
the vertical channel (2,864 cells, up to 640 um from a cluster), so the
check now leaves the clock tree's cells out of its distance. And a keep-out
of 40 um each side of the trunk left 7 logic cells beside it 110.3 to
113.8 um from a cluster. The trunk's feed needs only 15 um each side, and
its cells' row 35 um, so the keep-outs were narrowed, which brings the
farthest logic cell to 101.8 um at global placement. The trial's global
route had no overflow, and legalization kept every top cluster within
30.9 um of its centre.

Final databases
---------------

``make check-spares`` on the final databases:

=========================  =====================  =====================
Figure                     Slice, slice_spares    Top, top_views
=========================  =====================  =====================
Clusters                   63 of 63               102 of 102
Spare flops on the tree    11 to 12 cells deep    13 to 15 cells deep
Farthest logic cell        101.3 um               103.2 um
Spare cell area            12,002 um2             19,432 um2
Check                      PASS                   PASS
=========================  =====================  =====================

The slice passes sign-off with its spares (run slice_spares). The top does
not: 10 spare flops, 9 of them in the channel clusters, are among the 22
clock pins over the slew limit (run top_views).
