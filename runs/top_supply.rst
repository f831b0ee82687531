top_supply
==========

The full sign-off of top_layer_rc read a static drop of 0.819% on VDD and
0.944% on VSS at the top, over its 0.8% share:

::

  drop/VSS  fail  0.94425 % (at most 0.8), 11.3 mV at clkbuf_4_6__f_u_crossbar.g_slice[1].desc_clk (1249.2, 464.55)
  drop/VDD  fail  0.81933 % (at most 0.8), 9.83 mV at clkbuf_6_11_0_core_clk (646.32, 264.092)

Both are at the foot of the south slices or in the strip below them, which
draw their current down through the top's TopMetal1 columns over the south
slices. The channel between the slice rows, where the north lanes get their
repeaters, had no TopMetal1 supply over the slices' width at all. The same
run missed setup by 0.093 ns from ``in0_desc[47]`` into an intake queue
entry, and output hold by 0.014 ns on ``scan_out[18]`` at the fast corner.
This run changed the top's grid, its taps, its intake placement and the
flow's output hold budget, and judged the grid with a new script, without
routing.

Method
------

``make top-ir`` (``scripts/top_ir.tcl``) draws the grid again with the
flow's own scripts on the signed-off layout of top_layer_rc, after taking
out every wire. It loads each instance with its power from the sign-off run
(271.4 mW, each slice at the 55.67 mW of its own run), feeds each rail at
the sign-off taps alone and solves it with ``analyze_power_grid``. It also
reports the channel between the slice rows: the worst drop there and the
busiest Metal1 rail segment at 1.25 times the workload's current against
half of the LEF's DC limit. The layer resistances come from the technology
LEF, because the flow's database holds others (Metal1 at 1.37 ohm a square
where the LEF gives 0.135, the lower cuts at 2 ohm where it gives 20). The
flow's own drop picture and ``scripts/top_taps.tcl`` read the database's
values.

On the present grid the script gives sign-off's figures exactly, 9.83 mV
and 11.33 mV, both with the layout as signed off and with the grid drawn
again, and it fails there (``top_ir: FAIL (VDD drop 0.819% over the 0.8%
share; VSS drop 0.944% over the 0.8% share)``). ``make test-top-ir-fails``
feeds the new grid at one tap per rail (``tests/cases/top_ir_one_tap.toml``),
and the check fails at 7.103% and 7.208%.

The lane repeaters are modelled as one ``sg13g2_buf_4`` under each of the
562 north lanes, taken in turn over all nine rows of the channel, each
drawing 4.4 uW (0.47 mA for a north slice's 128 beat repeaters, as
estimated at review), 2.06 mA in all.

Changes
-------

* ``flow/pua_top/pdn.tcl``: TopMetal2 straps 13 um wide, 7 um apart, for
  65% of the layer against the kit's 70% density limit. The taps keep their
  strap lines.
* ``flow/pua_top/pdn_channel.tcl`` (``POST_PDN_TCL``): the top's two
  columns in each repeat cross the channel between the slice rows (32
  columns) and the channel under the south slices (17 of 32, the rest would
  pass within 1.64 um of a strip stripe). They drop a via stack to each
  Metal1 rail of their net and a TopVia2 array to each TopMetal2 strap of
  their net, 243 rail drops in all. pdngen refuses these crossings: the
  slices' halos hide the upper channel from the core grid, and an instance
  grid ends at its slice's edge (``Obstructed`` and ``Build`` entries of
  ``pdngen -failed_via_report``). No column is added over a slice.
* The lower row of taps moves 40 um toward the strip, to 836.34 um (VDD)
  and 816.34 um (VSS), in ``signoff/pua_top.toml`` and the integration
  notes.

The channel under the south slices matters for VSS: the VSS columns over a
south slice start at its first VSS strap, 13 um inside the slice, while the
strap at the slice's edge is VDD. So the strip's VSS was fed from the tap
rows only through the side margins and the vertical channel.

Figures
-------

==========================================  ===============  ===============  ===============  ==============
Grid and taps (lower row, VDD/VSS in um)    VDD drop         VSS drop         Channel rows     Channel rail
                                                                              VDD / VSS        VDD / VSS
==========================================  ===============  ===============  ===============  ==============
sign-off of top_layer_rc, 876/856           0.819%           0.944%           --               --
present grid, 876/856, no repeaters         0.819%           0.944%           0.537 / 0.506%   0.014 / 0.002
present grid, 876/856                       3.620% (chan.)   1.502% (chan.)   3.620 / 1.502%   1.306 / 0.682
straps, upper crossing, 876/856             0.705%           0.836%           0.464 / 0.504%   0.138 / 0.129
straps, both crossings, 876/856             0.697%           0.713%           0.463 / 0.504%   0.138 / 0.129
straps, both crossings, 836/816 (new)       0.670%           0.694%           0.485 / 0.526%   0.138 / 0.129
==========================================  ===============  ===============  ===============  ==============

Drops are in percent of 1.2 V. Every row but the first two carries the
channel repeaters. Channel rail figures are the busiest Metal1 segment of
the channel between the slice rows over half of the LEF's limit, at 1.25
times the workload's current. With the present grid these rails are fed
only from the side margin and the vertical channel. The worst VDD drop is
then at the east end of the west half, 1,165 um from the margin, because the
vertical channel's VDD stripe stops at the channel's lowest rail. With the
new grid the worst drops are in the strip under ``u_slice0`` (VDD, at 641.5,
264.6 um) and at the middle of ``u_slice3`` (VSS, at 2,094.3, 1,073.1 um).

``scripts/current_density.py --levels-only`` on the solver's current files,
against the grid that the script drew, finds the top's busiest segment at
0.771 of the limit on the present grid (VDD Metal1 rail at 603.42,
453.60 um, no repeaters) and at 0.620 on the new one (VSS Metal1 rail at
694.97, 260.82 um, with the repeaters). The merged grid with the slices was
not run.

The tap rows were tried on the grid with the upper crossing only:

=======================  ===============================  ===============================
Lower row, VDD/VSS (um)  VDD                              VSS
=======================  ===============================  ===============================
876/856                  0.705%, strip                    0.836%, strip top
836/816                  0.677%, strip                    0.809%, strip top
796/776                  0.686%, ``u_slice3``             0.782%, strip top
636/616                  0.819%, ``u_slice3``             0.865%, ``u_slice3``
476/456                  0.949%, ``u_slice3``             1.118%, ``u_slice0``
=======================  ===============================  ===============================

The lower row serves both the strip and the south slices, whose supply
enters at their middle, so a row moved far toward the strip only shifts
the worst drop into the slices. The estimate of 0.73% made at review for
the straps and a lower row near the strip is not borne out.

Intake timing
-------------

The path that missed setup runs from ``in0_desc[47]`` through a
``sg13g2_dlygate4sd3_1`` of 0.70 ns that hold repair put between the pin
and its input buffer, the buffer and a fanout buffer (0.62 and 0.89 ns,
driving 104 and 137 fF), the lane's 64-input descriptor parity and a
``sg13g2_buf_8``, to a mux 470 um east of the pin (x 1,474.6 um against
1,008.0 um). All four lanes' queues were spread over x 960 to 1,560 um,
round the crossbar, while each lane's pins span 208 um (lane 0 from 851.0
to 1,059.4 um). Distance is one cause. The delay cell is the other: the
gated clocks of the queues' second entries arrive up to 0.24 ns after the
mean arrival at the fast corner, and an input's hold budget counts from the
mean.

The output hold miss on ``scan_out[18]`` is from ``hdr_credit[1]`` of
header queue 1, clocked 0.27 ns before sign-off's reference register at the
fast corner, through one buffer (0.31 ns in all). The flow picks its
reference register once, at the clock tree and for both corners at once.
There it took ``g_drain[2].u_lane.dr_data[112]``, at 1.32 ns against a
fast-corner mean of 1.40 ns, and saw +0.06 ns on this port. Sign-off picks
a register at each corner on the extraction.

Changes:

* ``flow/pua_top/intake.tcl``, after global placement, in the trial only:
  each lane's queue registers and every gate whose loads all lie in the lane
  (about 960 cells a lane, the entry muxes and the parity tree among them)
  keep their height and order but are spread over the lane's pins, then
  legalized. The script was not taken into the flow, since the table below
  shows no gain in worst slack, and it is not in the repository.
* ``constraints/pua_top.sdc``: in the flow's own mode only, every output
  keeps 0.1 ns more hold. The sign-off modes are unchanged.

Trials that were dropped:

* Region fences on the same cells stopped the global placer (``[ERROR
  GPL-0304] RePlAce diverged at initial iteration``), with exclusive and
  inclusive regions alike.
* Input nets made untouchable before repair, so that a hold delay would go
  behind the input buffer: the clock-tree stage then put in 1,469 hold
  buffers and still left hold at -0.182 ns on ``u_slice2/scan_in[1]``.
* A reference register nearest the fast corner's mean for the -min budgets:
  OpenSTA keeps one reference register per port and clock, so the second
  ``set_input_delay`` moved the -max budget's reference too.

Both flows were run to the clock tree on the slice views of slice_layer_rc,
the committed one and this one, at 2 threads. Slack is on placement
parasitics with propagated clocks after the tree's repair, read in one
session with both corners and each run's own constraints.

=============================================  =================  =================
Figure at the clock tree                       committed flow     this run
=============================================  =================  =================
``in0_desc[47]`` setup, slow corner            +0.268 ns          +0.515 ns
Worst setup from lanes 0, 1, 2, 3 (ns)         +0.018, +0.000,    +0.017, +0.042,
                                               +0.012, +0.195     +0.065, +0.060
``scan_out[18]`` hold, fast corner             +0.056 ns          +0.463 ns (a)
Worst setup, all paths                         -0.02 ns           -0.09 ns
Total negative slack                           -0.06 ns           -0.29 ns
Worst hold                                     +0.01 ns           +0.03 ns
Hold cells                                     1,413              1,466
Cell area                                      724,728 um2        719,058 um2
=============================================  =================  =================

(a) against the flow's own budget, 0.1 ns tighter than sign-off's.

The lane's worst path does not gain at this stage. On lane 0 the data path
from the pin to the entry is 0.24 ns shorter (4.03 against 4.27 ns), but
the tree now clocks that queue 0.22 ns earlier, and each input still
carries a delay cell of 0.6 to 0.75 ns for hold. In top_layer_rc the
``in0_desc[47]`` path lost 0.36 ns between the clock tree and sign-off.
Whether the shorter wires keep more of the gain after routing is not shown
here. The worst setup at the tree is now on the
crossbar's credit registers (``u_crossbar.g_slice[2].credit[2]``, -0.09 ns),
and the repair after global routing was not run on it. The remaining cause
is the clock skew at the intake queues, which the pending ``pua_top:clocks``
item already names: queues clocked at the mean would need no delay cell at
their inputs.

The trial global route of ``scripts/top_groute.tcl`` on both placed tops
(its own settings, not the flow's) overflows in both, less with the new
grid:

::

  committed:  TopMetal1  294454  10714  3.64%  0 / 0 / 0      Total  2334496  530924  22.74%  7 / 2 / 4552
  this run:   TopMetal1  293902  10442  3.55%  0 / 1 / 1      Total  2332269  548183  23.50%  5 / 2 / 3964

Over the channels 216 global cells overflow, against 304.

What was not run
----------------

Nothing here was routed, so no figure is from ``signoff``. The drops are
from the signed-off layout of top_layer_rc with the grid drawn again,
which is how sign-off will see the new grid only if routing leaves the
placement as it is. The current density was checked on the top alone, not
on the merged grid with the slices. The new vias have not been through DRC.
The column vias are pdngen's own via rules with fewer cuts, and the TopVia2
arrays are copies of the columns' own. ``check_power_grid`` finds every
shape of both nets connected on the new floorplan. The lane repeaters themselves are not in the
flow yet, and their power is an estimate. ``scripts/top_taps.tcl`` was
left as it is.
