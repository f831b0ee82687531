slice_spares
============

The slice rebuilt with its 63 spare clusters (commit 6f781f4 and later;
see ``runs/spares.rst`` for where they stand), from an empty ``build/``:
``make slice-abstract``, which runs the flow, the sign-off extraction of the
base slice, the timing ECO, the finish and the slice views. The flow
stages repeated an earlier build of the same sources line for line, the
global-route overflow included.

Flow
----

======================================  ==============================
Stage                                   Result
======================================  ==============================
Global route after the tree and repair  overflow 373 (Metal2 29, Metal3
                                        64, Metal4 158, Metal5 122)
Detailed route, base flow               25 min 48 s on 8 threads, 7
                                        violations left, no antenna net
Cells besides fill, base final          24,840, 377 of them diodes
======================================  ==============================

The base route's 7 violations are all shorts on Metal5 of one net,
``u_drain/net2001``, a 335 um wire from the buffer ``u_drain/wire2002`` to
a NAND2 east of it, against a VSS stripe and against
``u_drain/net5173``: the router jogged the wire across the stripe on
Metal5 itself, and none of its later passes moved it. Release 1.0's slice,
without spares, routed clean, so the spares' 1,071 cells moved enough of
the routing to leave this one wire where it was.

Timing ECO
----------

The ECO (``flow/pua_slice/eco.tcl``) repeated its earlier repair on the
sign-off extraction of the base slice::

  slice eco: start, sign-off parasitics: setup -1.219 ns (TNS -6.334), hold 0.035 ns, 5 slew and 1 capacitance violations
  slice eco: after hold repair: setup 0.113 ns (TNS 0.000), hold 0.051 ns, 0 slew and 0 capacitance violations
  slice eco: 36 cells added, 0 removed, 13 resized, 10 moved
  slice eco: 118 nets changed, the wires of 0 of them removed here

Its first route, of the 118 changed nets only, left one of the base's
shorts (``u_drain/net2001`` against VSS at (641.2, 491.9) um). The ECO
therefore now removes the wires of the nets named in the base route's
violation report as well (``ECO_START_DRC``) and routes them anew with the
changed ones, and routes the nets of any violation that its own route
leaves again, up to three rounds, each with an incremental global route::

  slice eco: 2 nets in the base route's violations, their wires removed: u_drain/net2001 u_drain/net5173
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 2 net violations.
  [INFO GRT-0015] Inserted 3 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

No violation round was needed. The final slice has 24,879 cells besides
fill, 380 of them diodes and 1,071 spares, and 473,388 um2 of cells.

Sign-off
--------

``make signoff-slice`` (``signoff run signoff/pua_slice_eco.toml -j 6
--record``) passed every check::

  SIGNOFF PASS pua_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The constrained, electrical and clocks checks pass with the 63 spare flops
on the tree (design review E1).

=====================================  ==============  ==============
Figure (sign-off of the ECO'd slice)   release 1.0     slice_spares
=====================================  ==============  ==============
Setup, slow corner                     +0.100 ns       +0.045 ns
Hold, fast corner                      +0.051 ns       +0.047 ns
DRC (862 rules, main and extra)        0               0
LVS, antenna, routing                  clean           clean
IR drop, VDD and VSS                   0.372%, 0.448%  0.445%, 0.349%
Power at the workload                  55.66 mW        58.61 mW
Mutants, all and control               28 of 30,       28 of 30,
                                       19 of 20        19 of 20
Coverage, lines and branches           100%, 100%      100%, 100%
Cell area                              454,805 um2     473,388 um2
Wire length                            2,155,190 um    2,229,197 um
=====================================  ==============  ==============

The spares add 12,002 um2 of cells, and the routes around them the rest of
the area and 3% of wire. The worst setup path lost 0.055 ns against
release 1.0, within the ECO's margin of 0.1 ns at its global-route
estimate (+0.113 ns there).

``scripts/check_spares.tcl`` on the final database (``make check-spares``)::

  check_spares: 1512 inputs tied in their clusters, 945 outputs and diode pins open, 1008 cells dont_touch, 0 taken by a fix
  check_spares: 63 of 63 spare flops traced to port core_clk, 11 to 12 cells deep
  check_spares: farthest logic cell g_bank\[1\].u_bank/_1867_ (sg13g2_o21ai_1) at (135.1, 504.6) um, 101.3 um from cluster 27 at (190.9, 420.1) um
  check_spares: placed utilization 61.90% with spares, 61.02% without
  check_spares: PASS (63 clusters, flops 11 to 12 cells under port core_clk, farthest logic cell 101.3 um from a cluster)

The utilization that the check gives counts every cell of the final
database, tree, repair and diodes included, over the core; the floorplan's
53.1% is unchanged.

