top_antenna
===========

The routed top of top_layer_rc breaks the antenna rule on 695 nets, since
antenna repair is skipped at the top and nothing protects the slice pins.
The slice's abstract also stated no antenna area, so the top's check could
not see a slice gate behind an input pin or a slice driver behind an output
pin. This run adds both and repairs the top's own nets after global routing,
and a trial repairs them again after detailed routing.

Changes
-------

* ``flow/pua_slice/abstract_antenna.py``, run by ``make slice-abstract-lef``
  after ``abstract_lef.tcl``, writes into every signal and clock pin of the
  slice LEF the gate area (``ANTENNAGATEAREA``) of the cell inputs that the
  pin's net reaches inside the slice, and the diffusion area
  (``ANTENNADIFFAREA``) of its drivers and diodes, from the cells' LEF data
  in the slice's routed database. On the slice of slice_layer_rc, 100 of the
  106 inputs have no diode inside, and the smallest output driver has
  0.2992 um2 of diffusion.
* ``flow/pua_top/diodes.tcl``, sourced at the end of ``global_route.tcl``
  (``PRE_GLOBAL_ROUTE_TCL``), so after the clock tree and before the first
  global route, places one ``sg13g2_antennanp`` in the row under every slice
  input pin and one beside every top gate that a slice output drives,
  wherever that gate stands, then runs ``global_connect`` and
  ``detailed_placement``. A pin whose net already carries a diode is
  skipped. The clock pins are left out, since their trunks are drawn as
  fixed wires.
* ``SKIP_ANTENNA_REPAIR = 0``. ``global_route.tcl`` gives the flow's
  ``repair_antennas`` a ratio margin of 20% and ``-allow_congestion``. The
  lanes stay dont_touch through it, so repair placed none of its diodes on
  them (0 of 73).
* ``SKIP_ANTENNA_REPAIR_POST_DRT = 0`` with ``MAX_REPAIR_ANTENNAS_ITER_DRT =
  3``, after the trial below. The route stage with this setting was not run.
* ``make strict-antenna`` writes the kit's antenna deck made strict into
  ``build/strict_antenna/``, runs it on the top's GDS (``STRICT_ANTENNA_GDS``)
  and judges the markers with ``scripts/antenna_markers.py``, which allows a
  cumulative ratio of 220 on metal and 22 on vias.
  ``make test-strict-antenna-fails`` builds an inverter with about 230 um2
  of Metal1 on its input and shows the check failing on it (ratio 924 on
  2 gates) and passing with a diode joined.

The first global route of this run stopped after antenna repair::

  [INFO ANT-0002] Found 0 net violations.
  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

``repair_antennas`` clears the router's allowance for congestion unless it
is given ``-allow_congestion``, and with the 9 overflows left the estimate
then found no routes. The flag was added, and the stage was run again.

Abstract check
--------------

``check_antennas`` was run on the routed top of top_layer_rc (its DEF) with
the slice LEF as it was and with the antenna areas written in.

======================================  ===============  ===============
Figure (check_antennas, top_layer_rc)   old slice LEF    new slice LEF
======================================  ===============  ===============
Nets over the rule                      695              462
Worst cumulative ratio                  8,782            18,592
======================================  ===============  ===============

298 nets behind slice outputs now count the slice driver's diffusion, and
65 nets into slice inputs are new, since their gates are now seen::

  g_drain[0].u_lane.beat_data[100], Metal4:
    old  Cumulative area ratio: 326.02  Required ratio: 200.00 (VIOLATED)
    new  Cumulative area ratio: 326.02  Required ratio: 56544.00
  lane_u_slice1_cfg_hard_limit_8_, pin u_slice1/cfg_hard_limit[8], Metal4:
    old  not checked
    new  Cumulative area ratio: 2245.50  Required ratio: 200.00 (VIOLATED)

The worst new ratio, 18,592 on TopMetal1 at ``u_slice2/in_desc[20]``, is the
same gate that the strict deck marks worst (18,627) in the GDS of
top_layer_rc. ``check_antennas`` counts a slice driver's diffusion only from
the pin's layer up, as the strict deck does. On Metal2 and Metal3 the net
above is still held to 200.

Figures
-------

This run built the top from synthesis on the slice of slice_layer_rc with the
new LEF, at 2 threads to the clock tree and 4 for routing::

  diodes: 1100 diodes, 420 under slice inputs and 680 beside gates that slice outputs drive, 0 pins already protected
  [INFO GRT-0012] Found 300 antenna violations.
  [INFO GRT-0302] Inserted 318 jumpers for 268 nets.
  [INFO GRT-0015] Inserted 73 diodes.
  [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
  [INFO ANT-0002] Found 0 net violations.
  ...
  [INFO DRT-0199]   Number of violations = 15700.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 66 net violations.

The first detailed-routing pass left 15,700 violations, against 15,295 in
top_layer_rc and 20,778 in its trial with diodes on the lanes, and the route
was clean after 13 passes (18 in top_layer_rc). 562 of the 1,100 diodes sit
on the north lanes, at their two ends, so diodes on the lanes as such do not
stall detailed routing. Whether the stall of that trial came from its layer
change or from where its repair placed diodes on the lanes is still not
separated.

=======================================  ===================  ===================
Figure                                   top_layer_rc         this run
=======================================  ===================  ===================
Antenna nets, check_antennas, routed     695 (old LEF)        66
Worst cumulative ratio                   8,782 (old LEF)      672
Diodes at the slice pins                 0                    1,100
Diodes and jumpers of repair             none                 73 and 320
Global-route overflow                    0                    9
Detailed-route passes to no violation    18                   13
Strict deck, gates over 220              868                  114
Strict deck, worst ratio                 18,627               676
Setup, flow at global route              -0.006 ns            -0.025 ns
Hold, flow at global route               +0.030 ns            -0.078 ns
=======================================  ===================  ===================

The strict deck counts transistor gates, two or more to a cell input. In
top_layer_rc its worst is the input ``u_slice2/in_desc[20]``, and of its 868
gates over 220, 738 lie in the south strip and 120 in the channel. In this
run no slice gate and no gate behind a slice output is marked. The 114 gates
belong to 55 top cells on the top's own nets, 15 of them hold buffers, and
the worst is ``hold5724`` (676 on Metal5). Three are scan inputs on nets
that a top register drives into a slice input, where the diode stands at the
slice pin. One is an input of the header SRAM ``u_header_queue1`` (221),
which ``check_antennas`` cannot judge because the SRAM's LEF has no antenna
data.

The 66 nets of ``check_antennas`` are the same top nets, most of them over
the rule on Metal4. Repair judged them on the global routes, and the
detailed routes are longer there: ``_02922_`` reads 169 at global route and
332 after detailed routing.

The 9 overflows after the diodes lie in the strip among the drain-lane
registers of lanes 2 and 3 (2,275 to 2,282 um, 446 to 454 um), and one on
``core_clk`` at the corner of ``u_slice0``, where run top_trunk_layers also
met overflow. The hold miss is on one scan input,
``g_drain[3].u_lane.g_entry[3].beat[79]`` (SCD), and was not traced.

Repair after detailed routing
-----------------------------

The route stage's own repair round was then tried on a copy of this run's
routed database, in an OpenROAD session with the flow's routing layers:
``repair_antennas`` and ``detailed_route`` with the stage's arguments, at 2
threads. It placed 77 diodes, and detailed routing was clean again after 6
passes (873 violations in the first), in 38 minutes with pin access.
``check_antennas`` then found 2 nets, ``_02917_`` (298 on Metal3 at
``fanout1213``) and ``net4717`` (289 on Metal4 at ``fanout4717``). The strict
deck on its GDS marks 24 gates, 4 of them over 220, the worst at 299 on
Metal3, which matches ``_02917_``. The flow now repairs after detailed
routing, up to three rounds (``SKIP_ANTENNA_REPAIR_POST_DRT = 0``).

What was not run
----------------

The route stage with repair after detailed routing was not run through the
flow, only the trial above, and the finish stage was not run. The GDS of
this run and of the trial were streamed from the routed databases without
density fill, so the strict figures leave the fill out, which joins no net.
Sign-off, timing after detailed routing, DRC, LVS, IR drop and the trunk
check were not run on this layout. ``make slice-abstract-lef`` was not run
as a target, because it rebuilds the slice to its finish; its two commands
were run on the routed slice of slice_layer_rc. The top's own abstract LEF
for chip integration still carries no antenna areas.
