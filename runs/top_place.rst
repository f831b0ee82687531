Top placement
=============

The top ``pua_top`` is placed on a die 2913 um square. The four slices
(1190.64 um square) form the 2x2 group with 40 um channels, the east column
mirrored, and the two header SRAMs sit in the south strip under the slice
columns. All 903 block ports are on the south edge on Metal4, 3.20 um apart.
The standard cells are held in the strip by a soft blockage over the slices.

.. image:: pictures/top_place.png
   :width: 600

The slices are represented by provisional views, written from the slice's
placed database (not routed) into ``build/pua_top/slice_views/``:
``pua_slice.lef`` (abstract with occupied layers bloated, TopMetal1 supply
straps 2.0 um wide) and ``pua_slice_slow.lib``, ``pua_slice_fast.lib`` and
``pua_slice_typ.lib``. You reproduce the run with::

   make top-place TOP_SLICE_VIEWS=$PWD/build/pua_top/slice_views
   make top-timing TOP_SLICE_VIEWS=$PWD/build/pua_top/slice_views

Change
------

The floorplan no longer puts a Metal5 obstruction over each slice, because
it took TopMetal1 capacity over the slices from the global router (see the
global route record). The routing setup closes Metal5 over the slices by a
region adjustment instead. The global placer reads the same setup for its
routability passes, so the cells moved somewhat, although the macros did
not.

The power grid also gives the slices a halo over the channel between the
slice rows, which keeps the core grid's TopMetal1 stripes out of it. A
second placement with that grid gave the same cell count, area and slack.

Results
-------

Timing is read by ``scripts/top_timing.tcl`` at the slow corner in the
functional mode, with placement parasitics and ideal clocks::

   worst slack max -0.25
   tns max -0.41
   worst slack min -0.57
   top_timing: 5 setup and 60 hold violations

=============================  ====================  ====================
Figure                         Metal5 obstruction    Region adjustment
=============================  ====================  ====================
Setup WNS                      -0.10 ns              -0.25 ns
Setup TNS                      -0.94 ns              -0.41 ns
Setup violations               12                    5
Hold WNS                       -0.58 ns              -0.57 ns
Hold violations                66                    60
Standard cells                 22,819                22,152
Standard-cell area             590,224 um2           574,327 um2
Trial global route overflow    1,145                 39
=============================  ====================  ====================

The worst setup path ends at ``u_bist.mismatch``, the header BIST compare,
at -0.25 ns. The next four are the parity bit ``entry0[61]`` of the lane 0
intake queues, at -0.03 to -0.05 ns. Hold is repaired only after the clock
tree, so the hold misses here are expected.

Open points
-----------

* The slice views are taken from a placed, unrouted slice, so the slice's
  boundary timing will change with its routed views.
* Detailed routing was not run, so there is no DRC count.
* The clock tree was not rebuilt on this placement.
