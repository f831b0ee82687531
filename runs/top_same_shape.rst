top_same_shape
==============

Release 1.1 folds the top's same-shape stage scripts, which ``duplicates``
listed as pairs, into one procedure each before the spares change any
stage's output (commit c1e187c):

=============================================  ==========================================
Pair                                           Now
=============================================  ==========================================
``trunk_wires.tcl``, ``lane_wires.tcl``        ``shared::hold_wires``: the held wires of
                                               the trunk and the lanes, drawn as special
                                               wires, pin ends or the rest
``trunk_cells.tcl``, ``lanes.tcl``             ``shared::rows_between``: the full rows
                                               between two heights, from the top down
``clock.tcl``, ``clock_sinks.tcl``             ``shared::buffer_sinks``: a group of sinks
                                               moved behind a buffer at their centre
``pdn_channel.tcl``, its two via sizers        ``sized_via``: one via-sizing procedure
=============================================  ==========================================

The shared procedures live in ``flow/pua_top/shared.tcl``.

Check
-----

Each stage that sources a changed script was rerun on release 1.0's inputs
(run top_grid_feet, sources 01a11cd with only the folded scripts changed),
from that run's database of the stage before, at the stage's thread count
of the flow (4 up to placement, 8 for the tree and routing). Each output DEF
was compared with top_grid_feet's byte for byte (``cmp``):

========================  ==================================================  =========
Stage                     Changed scripts that it sources                     DEF
========================  ==================================================  =========
2_4_floorplan_pdn         ``pdn_channel.tcl``                                 identical
3_3_place_gp              ``lanes.tcl`` (from ``place.tcl``)                  identical
3_5_place_dp              ``lane_wires.tcl`` (from ``place_repair.tcl``)      identical
4_1_cts                   ``clock_sinks.tcl`` with ``trunk_cells.tcl``,       identical
                          ``clock.tcl`` with ``lane_wires.tcl``
5_1_grt                   ``lane_wires.tcl``, ``trunk_wires.tcl``             identical
5_2_route, to the router  ``lane_wires.tcl``, ``trunk_wires.tcl``             identical
                          (from ``detail_route.tcl``)
5_2_route, post-route     ``lane_wires.tcl`` (from ``post_route.tcl``), on    identical
                          top_grid_feet's routed database
========================  ==================================================  =========

The detailed router itself was not rerun (``SKIP_DETAILED_ROUTE=1``): it
sources no changed script, and its input, the DEF before it, and the
post-route hook's output were both identical. ``duplicates`` on the tree
afterwards listed none of the four pairs.

Result
------

The folded scripts give the same layout as before at every stage that reads
them, so the spares (commit 6f781f4) are the only change of the top's
layout between release 1.0 and the rebuild of run top_views.
