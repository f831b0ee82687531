top_spare_feed
==============

The top rebuilt on the same slice views as run top_views (the slice of run
slice_spares, rebuilt from an empty ``build/`` and signed off again with
the same 16 figures, ``runs/signoff.csv`` unchanged) with two changes, one
for each of that run's misses: ``make top-finish`` (8 threads), then
``signoff run signoff/pua_top.toml -j 14 --record``.

* Clock (``top_spare_clock``): ``flow/pua_top/clock_sinks.tcl`` takes the
  18 spare flops of the channel clusters out of the strip's sink groups and
  feeds them through a chain of buffers of their own, up the west side
  margin from the strip to the channel between the slice rows and along
  that channel to the flops' centre, a buffer every 250 um at most. Its
  last buffer drives the net on which the tree builder builds the
  channel's own tree. No cell can stand on a slice, so a leaf net of the
  strip's tree had run over a south slice into the channel.
* Hold (``top_hold``): the flow's hold margin goes from 0.03 to 0.08 ns
  (``HOLD_SLACK_MARGIN`` in ``flow/pua_top/config.mk``), since sign-off's
  extraction had left one path 0.042 ns under the flow's figure.

Flow
----

::

  clock sinks: 1674 sinks moved from core_clk to clock_top
  clock sinks: 18 channel sinks fed through 11 buffers over 2476 um
  clock sinks: 1587 ungated sinks behind 13 buffers
  clock: slow corner: top registers 2.177 ns, slice registers 2.250 ns, 0.073 ns after the top's
  clock: fast corner: top registers 0.892 ns, slice registers 1.021 ns, 0.129 ns after the top's

The feed's buffers stood legalized where they were put, at x = 205.9 um in
the west margin from y = 457.4 um to 1,447.7 um, then along the channel at
y = 1,689.7 um to the channel tree's root at (1,455.8, 1,678.3) um. Hold
repair after the tree inserted 664 buffers (worst 0.080 ns after it), and
119 more after global routing. Global route: no overflow. Detailed
routing ended with no violation. ``check_spares`` passes (102 clusters,
flops 13 to 24 cells under ``core_clk``: the channel flops are the deep
ones, farthest logic cell 102.7 um from a cluster); ``check_trunks``,
``check_lanes``, scan shift, four-state reset and gate-level BIST pass on
this build too.

Sign-off
--------

::

  SIGNOFF FAIL pua_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

========================  =====================================================
Check                     Result
========================  =====================================================
clocks                    pass: clock slew 83.9 ps (at most 150 ps), port
                          skew 0.411 ns
slack                     pass: setup +0.031 ns (slow corner, input port
                          ``dr2_ready`` to ``g_drain[2].u_lane.dr_data[88]``),
                          hold +0.025 ns (fast corner, a header SRAM's
                          write data pin)
IR drop                   0.791% (at most 0.8%)
Power                     285.95 mW
DRC (main rules)          2 markers of TM1.b (TopMetal1 space, 1.64 um) at
                          (1,649.9, 437.5) um
========================  =====================================================

Both markers are one corner-to-corner gap of 1.60 um: the TopVia1 pad of
the signal net ``u_crossbar.g_slice[3].granted_entry[18]`` stands 1.46 um
east of and 0.65 um below the lower end of a VDD stripe of a strip foot
(x = 1,648.2 um, from y = 437.98 um up). The router checked that spacing
along the stripe's sides but not at its corner. Setup fell from +0.149 ns
(top_views) to +0.031 ns, on an input port path, by the hold buffers of the
larger margin.

Decided
-------

Both misses of top_views are mended: the clock check and the slack check
pass. The DRC miss is mended in run top_stripe_ends by TopMetal1
obstructions at the ends of the supply stripes during detailed routing.
