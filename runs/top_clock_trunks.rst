top_clock_trunks
================

In run top_layer_rc the top's clock was a stock tree, and the trunks to the
slice clock pins were branches of it. The trunk check failed 109 times on
8 nets, the port registers spread 0.764 ns around their mean at the slow
corner (0.786 ns in top_lane_stage, limit 0.5 ns), six drain-lane registers
saw 422 ps of clock slew (limit 150 ps), one clock buffer drove 16 (limit
8), and flat timing missed hold by 0.511 ns at the top's output ports. This
run gives the top a trunk of its own, drawn before global routing, and
builds the top's tree below it for the top's registers only.

Cause
-----

The global router takes a net that reaches a slice clock pin as a leaf,
because the slice's timing view gives ``core_clk`` register arcs, so such a
net is routed on the signal layers whatever its rule (run
top_trunk_layers). Detailed routing then added short Metal2 and Metal3 jogs
at the buffer pins. The stock tree also balanced the top's registers
against nothing but themselves, while the slices' own trees are about
1.6 ns deep at the slow corner.

Fix
---

* ``flow/pua_top/trunk_cells.tcl`` (sourced by ``clock_sinks.tcl``, the
  ``PRE_CTS_TCL``) places, all fixed and dont_touch: a ``sg13g2_buf_8`` over
  the clock port, the root ``sg13g2_buf_16`` in the strip's third row under
  the vertical channel, a ``sg13g2_buf_16`` right under each slice clock pin
  (the pin is 166 fF), and the tap ``sg13g2_buf_8`` beside the root. Each
  position is searched so that the drawn wires keep 0.5 um from the supply
  wires, the lanes as they will be drawn, the macros and the other ports.
  The slices stand half a Metal4 track off the top's grid, so each slice
  buffer's output via sits on one of its output fingers at the pin's x.
* ``flow/pua_top/trunk_wires.tcl`` draws the seven trunk nets on Metal4 and
  Metal5 at 0.4 um, with a Metal1 to Metal4 or Metal5 via stack on every
  cell pin: port to port buffer, port buffer along the bottom margin and up
  to the root, root up the channel to a Metal5 bar between the slice rows
  and along a Metal5 bar in its own row, and a straight Metal4 stub from
  each slice buffer into its pin. ``global_route.tcl`` holds them as
  special nets, 0.22 um wider on each side than drawn, so that the routers
  keep every other wire more than 0.42 um away. ``post_route.tcl`` releases
  the lanes and the trunk as ordinary nets after detailed routing, the
  trunk's wide segments on the ``clock_trunk`` rule.
* ``clock_sinks.tcl`` moves the top's sinks to the tap, puts the ungated
  ones in 12 groups of at most 128 behind a ``sg13g2_buf_4`` each, and names
  the tap's net, those groups, the 71 gated nets and ``ring_clk`` to the tree
  builder (``-clk_nets``), which then never touches the trunk.
* ``clock.tcl`` (``POST_CTS_TCL``) splits the loads of any clock buffer that
  drives more than 8, reads the slices' latency from their views, and puts
  delay buffers behind the tap while the larger of the two corners' gaps
  shrinks.

Three things stopped the flow on the way, each fixed at its cause:

* The tree builder split the names given to ``-clk_nets`` at spaces, so
  Tcl's braces around the escaped bus names reached it::

     [ERROR CTS-0056] Error when finding -clk_nets in DB.

  The names now go as one plain string.
* The placement checks of global routing failed on every lane and trunk
  cell, once their wires were held::

     [WARNING DPL-0010] Blocked layers check failed (1131).
     [ERROR DPL-0033] detailed placement checks failed.

  A special wire on Metal1 or Metal2 over a cell counts as a blocked layer.
  The Via1, Metal2 patch and Via2 at each pin end are now held only from
  ``detail_route.tcl`` on, for lanes and trunk alike.
* Repair after global routing crashed in buffer removal on a path through a
  held net::

     Signal 11 received
      2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
      5# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)

  ``SKIP_BUFFER_REMOVAL = 1``.

Repair also sized two firm strip buffers over their neighbours, and
legalization stopped at placement and at the clock tree (DPL-0033).
``place_repair.tcl`` and ``clock.tcl`` now put them back before legalizing,
as ``detail_route.tcl`` already did.

Balance
-------

The slice views give 1.474 to 1.682 ns from ``core_clk`` to the slice
registers at the slow corner and 0.792 to 0.902 ns at the fast one. The
top's tree is made of more cells and less wire than a slice's, so one
balance cannot hold at both corners::

   clock: after the tree, slow corner: top registers 2.158 ns, slice registers 2.293 ns, gap 0.135 ns
   clock: after the tree, fast corner: top registers 0.886 ns, slice registers 1.146 ns, gap 0.260 ns
   clock: with 2 delay buffers behind the tap, slow corner: top registers 2.453 ns, slice registers 2.293 ns, gap -0.159 ns
   clock: with 2 delay buffers behind the tap, fast corner: top registers 1.005 ns, slice registers 1.146 ns, gap 0.141 ns

With the ungated registers right on the tap's net, they arrived at 1.5 to
1.7 ns and the gated ones at 2.1 to 2.6 ns. All of them behind one buffer
arrived 0.5 ns after the gated ones. In groups the size of a gated group
they all arrive within 2.2 to 2.6 ns, on estimated wires at the clock tree.

Figures
-------

The first routed run (commit 8f59c94) still had the tree builder's first
buffers of compact trees driving 16 or 32, and the groups' buffers had the
same names as their nets, which the extraction confused. The second run
adds the fanout split and new names.

==========================================  ==============  ================  ================
Figure                                      top_lane_stage  routed, 8f59c94   routed, f09983d
==========================================  ==============  ================  ================
Trunk check (``make check-trunks``)         109 failures    pass, 7 nets      pass, 7 nets
Global-route overflow                       0               0                 0
Setup, slow corner (sign-off)               +0.089 ns       +0.122 ns         +0.227 ns
Hold, fast corner (sign-off)                -0.017 ns       -0.056 ns (7)     +0.003 ns
Port skew, ``core_clk``, slow corner        0.786 ns        0.185 ns          0.162 ns
Port skew, ``ring_clk``, slow corner        --              0.401 ns          0.407 ns
Clock pin slew, typical                     422 ps          93.7 ps           79.7 ps
Clock buffers over a fanout of 8            1               30                0
Nets without parasitics                     0               13                0
==========================================  ==============  ================  ================

The top_lane_stage column holds the clock figures of top_layer_rc, where
that run has none of its own. In the second run the slack, clocks and
electrical checks pass, with only their ``signoff/pending`` rows left to
remove, and the parasitics check passes. At the typical corner the slice
clock pins see 65 ps of slew, and ``core_clk`` reaches the south slices'
pins at 0.393 ns and the north ones at 0.460 ns (first routed run).

The trunk check on the second routed run::

   check_trunks: PASS (7 nets, 2186.8 um)
   net clock_trunk: rule clock_trunk, Metal4 1239.8 um, Metal5 82.1 um, narrowest segment 0.400 um, ...
      smallest spacing 0.540 um to net hard_limit\[7\] on Metal5 at (1445.76, 463.26)

In both runs detailed routing ended with no violation, and antenna repair
after it left no net (47, then 1, then 0 in the second). The 7 hold misses
of the first routed run lay under one group's tree, whose first buffer drove
32 loads over 714 fF.

What was run
------------

Both runs took the top flow through ``make top-finish`` at the Makefile's thread counts,
with slice views written from the slice's clock-tree database of the base
flow (``SLICE_ABSTRACT_STAGE=cts``) and the base slice's GDS, then ``make
check-trunks test-check-trunks-fails`` and ``signoff run
signoff/pua_top.toml --only timing,clocks,electrical`` with ``-D top=`` and
``-D slice=`` naming that build. The figures rest on those views and are
estimates for the final slice.

Not run
-------

``make flat-timing`` was not run, since it needs the slice's own sign-off
netlist and parasitics. The kit's DRC of the drawn stacks, antenna, routing,
IR drop and the rest of sign-off were not run on this build. The setup
misses at global route (-0.77 ns) are the flow mode's ``scan_en`` and
``test_mode`` into the slices, which sign-off's modes do not time at 8.333 ns.
