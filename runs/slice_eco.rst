slice_eco
=========

The routed slice of slice_layer_rc misses setup by 0.947 ns on 6 endpoints
at sign-off and breaks the slew limit on 4 pins. The worst path is bank 2's
BIST compare, where 2-input gates drive 164 and 194 fF of routed wire, and
the others run from the bank read pointers and read-ahead entries to the
drain's beat registers. Run slice_route_eco repaired them on an extraction
but then routed the whole slice again, and the long bank-to-drain nets took
new detours (-1.211 ns). This run repairs the same database and reroutes
only the nets that repair changed.

Method
------

``make slice-eco`` (``flow/pua_slice/eco.tcl``) starts from the base flow's
``6_final.odb``, the database that sign-off extracts, so that sign-off's
parasitics fit it net for net. ``signoff run signoff/pua_slice.toml --only
parasitics`` writes them to ``build/signoff-runs/slice-eco-start``, and the
ECO reads the slow and fast files with ``read_spef -corner``. The slice's
own constraints are read in the flow's mode (test pins free), with 0.234 pF
on every output.

Fillers are removed and global routing is opened incrementally. Repair then
runs on sign-off's parasitics, with the nets that it changes estimated from
their global routes: ``repair_design``, setup repair with a margin of
0.1 ns and hold repair with a margin of 0.05 ns. Every cell that repair left
as it was is locked during detailed placement, so only the 22 new and 13
resized cells move. The wires of the 81 changed nets are gone by then, and
only those nets are routed, globally and in detail, with every other wire
kept. One net broke an antenna rule after routing. Two diodes and a second
detailed route cleared it. Fill and the flow's own finish and GDS steps
follow, as FLOW_VARIANT eco.

::

  slice eco: start, sign-off parasitics: setup -0.947 ns (TNS -1.964), hold 0.037 ns, 4 slew and 1 capacitance violations
  slice eco: after repair_design: setup -0.549 ns (TNS -0.980), hold 0.037 ns, 0 slew and 0 capacitance violations
  slice eco: after setup repair: setup 0.052 ns (TNS 0.000), hold 0.037 ns, 0 slew and 0 capacitance violations
  slice eco: after hold repair: setup 0.052 ns (TNS 0.000), hold 0.051 ns, 0 slew and 0 capacitance violations
  slice eco: 22 cells added, 0 removed, 13 resized, 13 moved
  slice eco: 81 nets changed, the wires of 0 of them removed here

The start figures equal sign-off's. The capacitance miss is seen only with
the test pins free (``fanout3768``), and repair mended it. Setup repair
stopped at +0.052 ns on scan-enable paths that only that mode times at the
functional period. Repair added 16 buffers and 6 hold delay cells, resized
13 gates and swapped pins on 5, and built no rebuffer chain. Legalization
moved the resized gates by up to 36 um, and one new buffer by 116 um.

Detailed routing of the changed nets took 14 minutes on 6 threads, from
1,382 violations in its first pass to none, and the antenna round another
11. Neither DRT-1010 nor DRT-1231 occurred, so no untouched net lost its
wires. The script still clears the nets named by either message and routes
again, as that is how the earlier attempts stopped.

Result
------

``signoff run signoff/pua_slice_eco.toml --only timing,frozen -j 4 --out
build/signoff-runs/eco-timing`` passes all nine checks:

::

  PASS  frozen       6 of 6 items passed, 105 s
  PASS  electrical   19 of 19 items passed, 166 s
  PASS  slack        39 of 39 items passed, 169 s
  figures: period_ns=8.333 setup_slack_ns=0.10048 hold_slack_ns=0.050811

=====================================  ===================  ===================
Figure (sign-off)                      slice_layer_rc       this run
=====================================  ===================  ===================
Setup, func, slow corner               -0.947 ns (6)        +0.100 ns
Setup TNS, func, slow corner           -1.96 ns             0
Setup, func, fast corner               +1.440 ns            +1.440 ns
Hold, func, slow corner                +0.208 ns            +0.206 ns
Hold, func, fast corner                +0.037 ns            +0.051 ns
Setup, shift, slow corner              +2.620 ns            +2.635 ns
Hold, shift, fast corner               +0.037 ns            +0.051 ns
Pins over the slew limit, slow corner  4 (worst 3.009 ns)   0
Pins over the capacitance limit        0                    0
Cell area                              454,340 um2          454,805 um2
Wire length                            2,161,205 um         2,155,187 um
Detailed-route violations              0                    0
=====================================  ===================  ===================

The stage was run twice from the same start, and the second run repeated
the first one's repairs, routing passes and sign-off figures exactly.

The worst setup path is now ``g_bank[3].u_bank/read_pointer[0]`` to
``u_drain/beat_data[91]``, a path that the ECO left alone. The [frozen]
table of ``signoff/pua_slice_eco.toml`` holds ports, pins, pin order,
outline, logic and clock tree to the base database, and sign-off counts
22 cells added, 13 resized, 13 moved and 205 nets rerouted. The router
touched the neighbours of the changed nets as well. Placement is not held,
because the resized gates move.

A second sign-off run (``--only
placement,routing,antenna,equiv,structure,drc,lvs``,
``build/signoff-runs/eco-layout``) also passes every check. The ECO's
netlist is proved equal to the synthesized one, routing finds no open,
short or rule violation, LVS compares 23,531 nets, and the kit's DRC deck
(862 rules) leaves no marker. DRC took 40 minutes.

What was not run
----------------

IR drop, power, clock-domain crossings and the bench on the final netlist
(gatesim) were not run on the ECO's layout, and DRC did not check density.
The hand-off views, the abstract and the top still use the base flow's
slice, so the top was not timed against the ECO.
