top_lane_stage
==============

In run top_layer_rc about half of the north slices' lanes left their
TopMetal1 columns, and detailed routing put three lanes on TopMetal2. This
run replaces the strip buffers of top_lane_buffers with a lane stage and ends
both routers' signal range at TopMetal1. It was judged at global route only.

Cause
-----

``scripts/check_lanes.tcl`` on the global route of top_layer_rc fails 393 of
the 562 lanes. 283 have no TopMetal1 across the south slice, 106 have a
TopMetal1 guide off their column, and 303 cross the south slice on Metal2 to
Metal5::

   FAIL lane_u_slice1_beat_credit: no TopMetal1 over the south slice
   check_lanes: FAIL (1924 failures in 562 lanes, first: lane_u_slice1_beat_credit: ...)

Two more causes were found while building the stage.

* The strip's TopMetal1 stripes (4 um every 20 um) run up to within 1.64 um
  of the south slices' edge. A lane within 2.46 um of a stripe's edge can
  neither reach the strip on its column nor turn above the stripe, and that
  holds for about 45% of the columns.
* With TopMetal1 as its top layer, global routing counts 115,702 TopMetal1
  resources, against 419,694 with TopMetal2 in the range. This is why
  TopMetal2 had joined the range with no capacity.

Fix
---

* ``flow/pua_top/lanes.tcl`` gives each north-slice pin a ``sg13g2_buf_4``
  in the channel (rows taken in turn over all nine) and one in the strip's top
  two rows. The slice pin then drives only a stub to its channel buffer. Each
  buffer's via stack stands about 1.64 um beside the column, so that the slice
  pins keep a straight way out on Metal4.
* ``flow/pua_top/lane_wires.tcl`` draws each lane before global routing: a
  Metal1 to Metal5 stack on each buffer pin, a Metal5 jog to the column and
  the TopMetal1 column between the two. The lanes are held as special nets
  while the rest routes, and ``release_lanes.tcl`` (``POST_DETAIL_ROUTE_TCL``)
  turns them back into ordinary nets with ordinary wires.
* ``pdn.tcl`` extends the south slices' halos 14 um into the strip, so the
  strip's stripes stop under its top two rows.
* ``setup.tcl`` ends the signal layers at TopMetal1 for both routers.

A lane carries about 1.2 mm of TopMetal1 (about 2,000 um2) into one buffer
input of 0.3146 um2 of gate, a ratio of about 6,400. That breaks the kit's
limit of 200 without a diode, but the driving buffer's 1.41 um2 of drain
joins the lane on TopMetal1 itself, so the limit with a diode (20,000 in the
kit's deck, about 28,000 by the LEF) applies and no antenna cell is placed.

Figures
-------

Both global routes used 30 congestion iterations. The loads are at the slow
corner, from ``make lane-loads``: held lanes from their drawn segments with
the fitted layer capacitance, the stubs from the global routes.

=====================================  ==================  ==================
Figure, global route                   top_layer_rc        this run
=====================================  ==================  ==================
Lanes off their column (check_lanes)   393 of 562          0 of 562
Overflow                               0                   0
TopMetal1 resources counted            419,694             116,275
Lanes on TopMetal2 after routing       3                   not routed
Setup after repair, slow corner         not recorded        -0.273 ns (5)
=====================================  ==================  ==================

The five setup misses end at drain-lane beat registers
(``g_drain[3].u_lane.dr_data[108]``). Hold repair reached +0.030 ns.

==================  ====  =========  ===========  =========
Load (fF)           nets  minimum    median       maximum
==================  ====  =========  ===========  =========
stub, slice output  352   5.9        10.8         14.3
stub, slice input   210   3.4        7.7          13.0
lane, slice output  352   191.0      194.0        196.6
lane, slice input   210   191.3      193.9        196.6
==================  ====  =========  ===========  =========

A slice output now drives at most 14.3 fF, against lane loads of 121 to
788 fF in top_lane_buffers. Every lane is driven by a ``sg13g2_buf_4``.

What was run
------------

* ``make top-cts`` and ORFS ``grt`` on this checkout at 4 threads, with the
  slice views of slice_layer_rc, then ``make check-lanes lane-loads`` with
  ``LANES_DB`` naming the global-routed database::

     [INFO GRT-0096] Final congestion report:
     Total          2158713        301789           13.98%             0 /  0 /  0
     check_lanes: PASS (562 lanes on their columns)
* The range change alone, on the clock-tree database of top_layer_rc, was
  still in its 13th extra iteration for overflow after about 50 minutes and
  was stopped. It read no Liberty, so its clock nets routed as signals.
* ``make test-check-lanes-fails`` on a database whose lane
  ``lane_u_slice1_beat_data_5_`` was drawn one column east::

     FAIL lane_u_slice1_beat_data_5_: TopMetal1 at x 277.16, column at 273.88

Routed
------

The stage was then routed whole at commit d5d6fa6 (``make top-route`` and
``make top-finish`` at 8 threads, slice views of slice_layer_rc) and judged
by ``signoff run --only timing,routing,antenna`` with ``-D top=`` naming that
build. Detailed routing ended with no violation after 41 minutes, and the
release put back every lane::

   [INFO DRT-0199]   Number of violations = 0.
   lane wires: 562 lanes released as ordinary nets
   check_lanes: PASS (562 lanes on their columns)

==========================================  ==================  ==================
Figure, sign-off of the routed top          top_layer_rc        this run
==========================================  ==================  ==================
Setup, slow corner                          -0.093 ns (2)       +0.089 ns
Hold, fast corner                           -0.014 ns (2 ports) -0.017 ns (3)
Pins over the slew limit                    65                  0
Clock buffer fanout over 8                  1                   0
Nets over an antenna rule                   695                 343
Wires above TopMetal1                       3 lanes             none
Port skew, slow corner                      0.764 ns            0.786 ns
==========================================  ==================  ==================

The three hold misses are shift paths inside a drain lane
(``g_drain[1].u_lane.dr_data[120]`` to the ``SCD`` pin of a beat entry). The
antenna misses are on the top's own nets, such as the Metal5 inputs of the
drain lanes' beat registers, since antenna repair is still skipped at the
top. The slice's pins are not judged, because its abstract has no antenna
area. In the routed extraction (``6_final.spef``, typical) the lanes carry
186.6 to 241.3 fF (median 237.7 fF) and the stubs 0.4 to 3.3 fF of wire.

``scripts/lane_loads.tcl`` reads 3.6 fF for every routed lane, which is not
what the routed extraction gives, so its routed figures are not used.

Not run
-------

The kit's DRC of the drawn stacks and the rest of sign-off were not run on
this build. The strip's top two rows now have
no TopMetal1 stripe under the south slices, so their Metal1 rails are fed
only from the side margin and the vertical channel until the top's supply
columns reach them by via stacks, as they do in the channel. The drop there
was not analysed.
