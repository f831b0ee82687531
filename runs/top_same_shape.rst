top_same_shape
==============

Release 1.1 folds the top's same-shape stage scripts, which ``duplicates``
listed as pairs, into one procedure each before the spares change any
stage's output (commit c1e187c):

======================================  ==================================================  =========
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
