slice_layer_rc
==============

The routed slice of run slice_repair_routed missed setup by 2.608 ns at the
slow corner after repair on global-route parasitics had reported +0.005 ns,
and 101 pins broke the slew limit. The release run of commit d9c3ee5
(``make signoff`` from a clean checkout) gave the same figures to the last
digit, so the flow repeats at its pinned thread counts.

Cause
-----

ORFS's ``write_net_rc`` tables each routed net's extracted resistance and
capacitance beside its detailed-routed length on each layer. Fitted over the
12,215 signal nets of at least 20 um (``scripts/correlate_rc.py``), the
extraction that sign-off uses gives, against the platform's layer values:

=========  ===================  ==================  ==================
Layer      platform fF/um       extracted fF/um     extracted ohm/um
=========  ===================  ==================  ==================
Metal2     0.169                0.134               0.44
Metal3     0.183                0.182               0.44
Metal4     0.166                0.165               0.44
Metal5     0.086                0.189               0.44
=========  ===================  ==================  ==================

Each cut carries about 20 ohm against the platform's 2. Metal5 holds twice
the capacitance that the estimates gave it, and the nets that miss run from
the bank channels to the drain on Metal5: ``bank_head_entry[165]`` was
estimated at 177 fF and extracted at 280 fF, on a 2-input gate. Sign-off
also scales capacitance by the C_UNIT of each corner's parasitics, 1.12 at
the slow corner and 0.88 at the fast.

Changes
-------

* ``flow/common/layer_rc_slice.tcl``, written by ``make slice-layer-rc``
  from the routed slice of slice_repair_routed, gives Metal2 to Metal5 and
  their cuts the fitted values, with each corner's capacitance scaled by
  sign-off's C_UNIT; the slice flow reads it as ``LAYER_PARASITICS_FILE``.
* ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20%, the median scatter of the
  fitted capacitance (11.9%) with room, so that repair overfixes.
* The slice's outputs carry a load of 234 fF in the SDC, the median of the
  north slices' lanes in run top_lane_buffers (121 to 788 fF), so that
  repair sizes the output drivers for the lanes. The abstract is written
  without it, as without driving cells.

Figures
-------

=====================================  ===================  ===================
Figure (sign-off, routed)              slice_repair_routed  this run
=====================================  ===================  ===================
Setup, slow corner                     -2.608 ns (71)       -0.947 ns (6)
Setup TNS                              -36.1 ns             -1.96 ns
Hold, fast corner                      +0.016 ns            +0.037 ns
Pins over the slew limit, slow corner  101                  4
Pins over the capacitance limit        63                   0
Cell area                              444,227 um2          454,340 um2
Global-route overflow after repair     186                  270
Detailed-route violations at the end   2                    2
=====================================  ===================  ===================

Placement repair put in 3,765 buffers on 965 nets (3,432 on 764 before).
Repair on global-route parasitics ended at 0.000 ns; the routed wires still
run longer than their global routes. The worst path left is inside bank 2,
from the BIST capture register to the mismatch flag, through two 2-input
gates that drive 194 and 164 fF of routed wire.

What was run
------------

The slice was built to hand-off views in a scratch checkout of commit d9c3ee5
with these changes, at the Makefile's thread counts except 4 for the
clock tree, and signed off for placement, antennas, parasitics, slack,
electrical rules, routing and clocks only (all pass but slack and electrical).
DRC, LVS and the other checks were not run on this layout. The two
detailed-route violations are Metal5 shorts between ``bank_head_entry[149]``
and the VSS stripe over bank 2 at (615.0, 491.9) um, as in every run since
slice_channels_wide; sign-off's routing check passes them here, and its DRC
and LVS passed the same two in slice_channels_wide.

Timing ECO on the routed slice, stopped
---------------------------------------

A scripted ECO on this run's detailed routes read the typical extraction
with each corner's capacitance scaled by sign-off's C_UNIT, which gave
sign-off's figures exactly (-0.947 ns setup, +0.037 ns hold, 4 slew
misses). ``repair_design`` then mended the 2-input gates on long wires, and
``repair_timing`` took the worst setup from -0.549 to +0.028 ns with 4
resized cells and 3 pin swaps, on those parasitics. Routing the changed nets
again failed twice:

* detailed routing refused the kept wires of nets whose cells had moved, and
  of the banks' pin nets that repair had left alone (DRT-1010, a diagonal
  wire at a bank's edge), so those nets' wires had to go;
* with the wires of 1,396 nets removed, the first detailed-routing pass had
  84,026 violations at half its area after 21 minutes, against 4,189 for
  the whole first pass of the full route, and the run was stopped.

The ECO is not part of the flow. The next attempt routes the whole slice
again after repair on the extraction, or splices the changed nets' wiring
into the routed database as a metal-only change.

Full sign-off
-------------

The committed slice (commit 0fbe005, rebuilt to the same layout in the
project's build) was later signed off with every check. It passes 26 of
them, DRC with the kit's main and extra rules (0 markers) and LVS among them,
and leaves slack and electrical open at the figures above. Power is
55.7 mW, and the static drop 0.37% on VDD and 0.45% on VSS. The whole
slice was then routed again after a timing ECO on this layout (run
slice_route_eco).
