top_layer_rc
============

The routed top of run top_lane_buffers missed setup by 0.768 ns on the
fan-out of ``dr0_ready`` to the drain lanes' beat registers and hold by
0.093 ns at the fast corner, and 134 pins broke the slew limit, most of them
lane-buffer inputs with 5.5 ns of slew where a north slice's output drives its
1.2 mm lane. Repair after global routing was skipped at the top, and the
platform gives TopMetal1, the lanes' layer, no parasitics at all.

Changes
-------

* ``flow/common/layer_rc_top.tcl``, written by ``make top-layer-rc`` from the
  routed top of top_lane_buffers, fits Metal2 to Metal5, TopMetal1 and their
  cuts as ``slice_layer_rc`` does for the slice: TopMetal1 carries
  0.137 fF/um and 0.013 ohm/um, Metal4 0.191 fF/um where the platform has
  0.166, each corner scaled by sign-off's C_UNIT.
* ``SKIP_INCREMENTAL_REPAIR = 0`` and ``MATCH_CELL_FOOTPRINT=0``: repair on
  global-route parasitics, sized across footprints. Global routing has left
  no overflow since the lane buffers, so its incremental rounds are short.
* ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20%, as at the slice.
* The slice of ``slice_layer_rc``, whose outputs are sized for a 234 fF lane.

Trials
------

=========================================  =================  ===================
Trial, stage                               setup (ns)         hold (ns)
=========================================  =================  ===================
on the old slice views, global route        -0.059 (8)         +0.030
with antenna repair, global route           -0.002 (7)         +0.030
=========================================  =================  ===================

Slack at global route is the flow's own, on the fitted layer parasitics. The
first trial ran on the slice views of slice_channels_wide to judge the top's
changes alone; the second on the slice of slice_layer_rc, with two more
changes that were then taken out:

* antenna repair on the global routes (``repair_antennas -iterations 5
  -ratio_margin 30`` after the lanes were opened to diodes) cleared all 693
  violations with 379 jumpers and 478 diodes, but 312 of the diodes sat on
  the north lanes. Detailed routing then had 20,778 violations after its
  first pass (15,339 in top_lane_buffers) and still 534 after its ninth,
  falling by about 40 a pass; 253 of the 409 shorts in its fifth report lay
  between two lanes on TopMetal1. The run was stopped;
* detailed routing was held to the signal layers up to TopMetal1
  (``set_routing_layers`` before ``detailed_route``, which refuses
  ``-top_routing_layer``), to keep the lanes off TopMetal2. Whether it, the
  lane diodes or both stalled the route was not separated.

Figures
-------

The run without either change, on the slice of slice_layer_rc, routed
without a violation in 18 detailed-routing passes at 6 threads, and was signed
off for placement, antennas, parasitics, slack, electrical rules, clocks and
routing only.

=====================================  ===================  ===================
Figure (sign-off, routed)              top_lane_buffers     this run
=====================================  ===================  ===================
Setup, slow corner                     -0.768 ns (118)      -0.093 ns (2)
Hold inside the top, fast corner       -0.093 ns (34)       met
Output hold, fast corner               -0.025 ns (4 ports)  -0.014 ns (2 ports)
Pins over the slew limit, slow corner  134                  65
Worst lane-buffer input slew           5.53 ns              5.41 ns
Antenna nets                           664                  695
Port skew, slow corner                 0.786 ns             0.764 ns
Clock slew, typical corner             254 ps (6 pins)      422 ps (6 pins)
Lanes touching TopMetal2               5                    3
Cells besides fill                     27,311               27,414
=====================================  ===================  ===================

The two setup misses are from the input port ``in0_desc[47]`` into an intake
queue entry. The slice outputs now drive their lanes from drivers sized for
234 fF, the median lane of top_lane_buffers, whose lanes ranged up to
788 fF; the loads of the lanes that still break the slew limit were not
measured in this run. The clock slew misses are on six drain-lane registers.

What was run
------------

Both trials and this run were made in a scratch checkout of commit 0fbe005
with these changes, at 4 threads to global routing and 6 for detailed
routing and finish (the Makefile pins 8). DRC, IR drop, the levels check and
the rest of sign-off were not run on this layout.

Full sign-off
-------------

The committed top (commit 3c1c688, on the slice of slice_layer_rc) was later
signed off with every check, its DRC with the kit's main rules only. DRC
(0 markers) and LVS pass, with 21 other checks. Open are slack, electrical,
clocks and routing at the figures above, antennas on 695 nets, the static
drop at 0.819% on VDD and 0.944% on VSS against the top's 0.8% share, and
levels, since the slice is open. Power is 271 mW at the typical corner.

The first LVS of this layout failed with the two mirrored slices out of
place in the GDS: its merge had been repeated in another checkout, whose
KLayout technology file names the slice LEF by a path relative to the DEF,
so KLayout made an empty stand-in for the slice and mirrored it about its
origin (``Macro not found in LEF file: pua_slice - creating dummy
macro``). Streamed again with the technology file written for the build's
own folder, the GDS passes LVS.
