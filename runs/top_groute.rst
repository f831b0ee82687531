Top global route
================

Every signal of a north slice (531 nets for slices 1 and 2) leaves on Metal4
at the slice's south edge and must reach the south strip. Over a south slice
Metal1 to Metal4 are closed by the slice abstract and Metal5 by the slice's
own wiring, so TopMetal1 on the 3.28 um column grid is the only layer on which
these lanes can cross it. The trial route reads the placed top and is run
with::

   make top-groute TOP_SLICE_VIEWS=$PWD/build/pua_top/slice_views

The slice is represented by the provisional views in
``build/pua_top/slice_views/`` (``pua_slice.lef`` and the three Liberty
corners), written from the slice's placed database.

Findings
--------

The overflow lies over the slices, not in the channels. Before the change,
475 of the 551 overflowing global-route cells were horizontal cells over a
slice with a capacity of 0 and a usage of 1::

   violation type: Horizontal congestion
        srcs: net:g_drain\[1\].u_lane.beat_data\[117\]
        comment: capacity:0 usage:1 overflow:1

They are the jogs of north-slice nets that leave their column to reach the
side columns west and east of the slice group and the vertical channel. In a
cut through the middle of the south slices, about 430 north-slice nets run
down the side columns on Metal2 and Metal4, about 66 down the vertical
channel, and none over a south slice on TopMetal1. This holds when the 531
north-slice nets are routed alone, so the other nets of the top do not cause
it.

A single north-slice net is routed straight down on TopMetal1 over the south
slice. Routed together, the nets are refused TopMetal1 as follows:

* The Metal5 obstruction that the floorplan placed over each slice takes
  TopMetal1 capacity over the slice as well. For the 128 beat nets of drain
  lane 1 routed alone, 64 crossed slice 0 on TopMetal1 with the obstruction,
  one per 7.2 um routing cell column, and 97 with Metal5 closed by a region
  adjustment instead, where 27 columns carried two.
* The core grid's TopMetal1 stripes (4 um every 20 um) run across the 40 um
  channel between the slice rows. They lie off the column plan and close
  about half of the TopMetal1 tracks where every north lane enters the
  channel.
* The column budget has no margin. Over a south slice, 283 of the 363
  TopMetal1 columns are free of supply (the slice's strap pair and the top's
  supply pair each close five columns in every 150.88 um repeat). The slice
  has 283 Metal4 pins, as many as there are free columns. Its pin plan skips
  only the four supply columns of a repeat, so 41 pins sit under a column
  that a 2.0 um strap closes and must move sideways in the channel.
* Even well below that budget the global router puts at most one lane in
  each 7.2 um cell column over the slice. With every other pin of slice 1
  (141 nets) routed alone, 54 crossed slice 0 on TopMetal1, never two in one
  column, and 87 took the side columns or the vertical channel, without any
  overflow. Some of these nets end far from their own column (crossbar,
  header queue), where a route down a channel is no longer than one over the
  slice.

The TopMetal1 track grid (3.28 um, 1.64 um offset) and the layer range of the
router (Metal2 to TopMetal1, no adjustment on TopMetal1) are as intended. Pin
access is not the cause either, because the nets that do cross climb to
TopMetal1 in the routing cell of their own pin.

Changes
-------

* The routing setup closes Metal5 over every slice by a region adjustment of
  1.0, and the floorplan no longer adds a Metal5 obstruction.
* The power grid gives the slices a halo over the channel between the slice
  rows, so the core grid's TopMetal1 stripes end at the channel. The
  vertical channel keeps its stripes, because its short rows have no other
  supply (pdngen fails with PDN-0179 without them).
* The trial route counts a net as crossing when one of its guides spans the
  middle row of a south slice, and writes the guides to
  ``build/pua_top/reports/groute.guide``. The earlier count took only guides
  lying wholly inside a south slice, so it missed straight crossings.

Results
-------

All runs but the first use the placement of this change. The first column is
the earlier run on the previous placement, and the second restores the
Metal5 obstruction and the previous routing setup on the new placement.
Clearing the core grid's TopMetal1 out of both channels by hand, with the
region adjustment, gave an overflow of 123 in a separate test.

================================  =========  =========  =========  =========
Figure                            Earlier    Before     Metal5     Both
                                                        region     changes
================================  =========  =========  =========  =========
Total overflow                    1,145      604        138        39
Metal5 overflow                   1,087      566        130        35
Metal3 overflow                   58         36         6          3
TopMetal1 usage                   0.78%      0.84%      1.08%      1.34%
Overflowing cells over slices     993        475        120        33
Overflowing cells in channels     107        76         16         5
North nets crossing on TopMetal1   not kept   0          0          0
================================  =========  =========  =========  =========

The final congestion report of the run with both changes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          294813        108995           36.97%             0 /  1 /  1
   Metal3          572145        148743           26.00%             1 /  0 /  3
   Metal4          503250        129129           25.66%             0 /  0 /  0
   Metal5          716156         84952           11.86%             1 /  0 / 35
   TopMetal1         278456          3742            1.34%             0 /  0 /  0
   Total          2364820        475561           20.11%             2 /  1 / 39

Open points
-----------

The overflow falls from 604 to 39 on the same placement, but the lanes still
do not cross the south slices on TopMetal1. About 420 north-slice nets run
down the side columns and 66 down the vertical channel, as before. The
overflow that remains is again zero-capacity jogs over the slice edges and
crowded cells at the outer ends of the channel between the slice rows.

Two causes are not settled here. The column budget needs margin, which only
the slice's pin plan or the column plan can give. The router's use of one
lane per cell column over the slice is not explained, because its capacity
table gives TopMetal1 between 277,064 and 278,456 in every run, with and
without the obstruction.

The following are unchecked:

* Detailed routing was not run. The provisional abstract carries no Metal5,
  and the top now adds none, so the detailed router would not see the
  slice's own Metal5. The abstract must carry it before any detailed route.
* Whether a Metal5 obstruction with the slice's real shapes, rather than one
  over the whole outline, also costs TopMetal1 in the global router.
* The 49 PDN-0110 warnings (no TopVia2 at a few column ends) were not
  compared with the grid before the halo.
* The drop and current density of the channel rows, whose rails now reach
  TopMetal1 only at the side columns.
