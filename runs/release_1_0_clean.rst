release_1_0_clean
=================

Release 1.0: one ``make signoff`` from a clean checkout of commit fe7a13c
(a new clone, with ``build/`` linked to an empty folder), from 22:46 to
02:54 (4 hours 8 minutes) on this machine, 15 cores. It rebuilt both levels from the RTL,
signed each off with ``signoff run --release``, wrote the hand-off views
and ran the own scripts. Every step passed.

Steps
-----

``make signoff`` prints each step's start and end (times UTC)::

  signoff: slice started 22:46:29
  signoff: slice passed 00:23:38
  signoff: slice-release started 00:23:38
  signoff: top-flow started 00:23:38
  signoff: slice-release passed 00:39:42
  signoff: top-flow passed 01:25:46
  signoff: top-release started 01:25:46
  signoff: scripts-layout started 01:25:46
  signoff: top-release passed 02:10:44
  signoff: handoff started 02:10:44
  signoff: handoff passed 02:22:28
  signoff: scripts-layout passed 02:41:35
  signoff: scripts-runs started 02:41:35
  signoff-scripts: all passed
  signoff: every step passed

The slice's flow and its timing ECO took 1 hour 37 minutes on 8 threads
(detailed routing 53 minutes), the top's flow 62 minutes on 8 threads.
The ECO repeated run slice_eco line for line::

  slice eco: start, sign-off parasitics: setup -0.947 ns (TNS -1.964), hold 0.037 ns, 4 slew and 1 capacitance violations
  slice eco: after hold repair: setup 0.052 ns (TNS 0.000), hold 0.051 ns, 0 slew and 0 capacitance violations
  slice eco: 22 cells added, 0 removed, 13 resized, 13 moved

Both levels repeated their earlier builds exactly. The final DEF and
netlist of the slice equal those of run release_1_0, and the top's those of
run top_grid_feet, byte for byte; the GDS files differ only in the dates of
their library and cell records (compared record by record). Every figure of
the two sign-off reports, run times left out, equals that of the earlier
recorded runs (91 of 91 for the slice, 94 of 94 for the top), so the record
check of both release runs passed.

Sign-off
--------

::

  SIGNOFF PASS pua_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pua_top: 31 passed; not applicable: frozen, rebuilt, faults

The release bars ran the kit's main DRC rules at both levels (``the kit's
extra rules were not run: this is a release of over 10,000 cells``) and no
density check; the slice's recorded run of release_1_0 ran the extra rules
too, with no marker. The top's DRC took 45 minutes on 10 cores, its LVS 15.

=====================================  ==========================  ==========================
Figure (``--release``)                 pua_slice_eco               pua_top
=====================================  ==========================  ==========================
Setup, slow corner                     +0.100 ns                   +0.076 ns
Hold, fast corner                      +0.051 ns                   +0.014 ns
Slew, capacitance, fanout              no pin over its limit       no pin over its limit
Port skew                              0.184 ns                    0.166 ns, ring_clk 0.410 ns
DRC (main rules), LVS                  0, clean                    0, clean
IR drop, worst rail                    0.448% (VSS)                0.762% (VDD)
Power at the workload                  55.66 mW                    271.86 mW
Mutants, all and control               28 of 30, 19 of 20          30 of 30, 20 of 20
Placed cells                           23,554                      27,618 of its own
Die                                    1,190.64 um square          2,913 um square
=====================================  ==========================  ==========================

The slice's three mutant survivors (11, 13, 94) are argued in
``signoff/pending``.

Own scripts
-----------

Each script ran in ``make signoff`` on the release run's layouts,
netlists and sign-off runs, and every one passed, as did each one's bad
case (``test-*-fails``):

===========================  ======================================================
Script                       Result
===========================  ======================================================
``make fourstate``           PASS: no control output of the top unknown after reset
``make scan-shift-final``    PASS: 4 slice chains of 925 flops, 21 top chains
``make check-trunks``        PASS: 7 nets, 2,186.8 um
``make check-lanes``         PASS: 562 lanes on their columns
``make bist-gate-slice``     PASS, 2,745 core cycles
``make bist-gate-top``       PASS, 7,920 core cycles
``make strict-antenna``      PASS: 24 gates marked, none over 220, worst 217.4
``make flat-timing``         PASS: setup +0.062 ns (slow, func), hold +0.014 ns
                             (fast, func), both corners and modes
``make handoff-views``       PASS: every class within the allowance (below)
``make current-density``     PASS: worst 0.973 (slice), 0.947 (top), 0.784
                             (merged)
``make ir-sum``              PASS: 1.134% (VDD) and 1.145% (VSS) against 1.6%
===========================  ======================================================

The tool's own lines::

  fourstate: PASS
  scan: PASS, 925 925 925 925 flops on chains 0 to 3
  scan: PASS, 925 925 925 925 925 925 925 925 925 925 925 925 925 925 925 925 1650 1650 1650 1649 206 flops on chains 0 to 20
  check_trunks: PASS (7 nets, 2186.8 um)
  check_lanes: PASS (562 lanes on their columns)
  bist_gate slice: 2745 core cycles in 177 s
  bist_gate top: 7920 core cycles in 501 s
  strict antenna: metal, 24 gates marked, 0 over 220, worst 217.4 (Ant.b_Metal4)
  strict antenna: PASS
  flat_timing: setup worst slack 0.062, 0 violating endpoints
  flat_timing: hold worst slack 0.014, 0 violating endpoints
  flat_timing: PASS
  pua_slice  VDD   Metal1     (   943.09,    385.56)     0.44 um     0.214     0.486   0.50   um  0.973    147152      0
  pua_top    VDD   Metal1     (  2665.53,    461.16)     0.44 um     0.208     0.473   0.50   um  0.947    320995      0
  merged     VDD   Metal1     (  1500.70,    468.72)     0.44 um     0.172     0.392   0.50   um  0.784    209565      0
  current_density: PASS (worst ratio 0.973 on pua_slice VDD Metal1 at (943.09, 385.56))
  ir_sum: PASS (slice 0.448% + top 0.697% = 1.145% against 1.6%) on VSS
  signoff-scripts: all passed

Hand-off views
--------------

``make handoff`` checked that each sign-off run read the database handed on
and wrote both levels' views, each Liberty view from sign-off's SPEF of its
corner and with the derates in its check arcs::

  handoff_sources: PASS
  abstract: derates added to the check arcs of 105 inputs, setup by up to 0.387 ns, hold by up to 0.224 ns
  abstract: derates added to the check arcs of 105 inputs, setup by up to 0.238 ns, hold by up to 0.141 ns
  abstract: derates added to the check arcs of 105 inputs, setup by up to 0.154 ns, hold by up to 0.097 ns
  abstract: antenna areas on 282 of 282 signal and clock pins of .../build/handoff/pua_slice/pua_slice.lef
  abstract: derates added to the check arcs of 339 inputs, setup by up to 0.395 ns, hold by up to 0.275 ns
  abstract: antenna areas on 903 of 903 signal and clock pins of .../build/handoff/pua_top/pua_top.lef
  abstract: 341 inputs, 313 of them with no diffusion inside, 28 diodes on pin nets

(slice slow, typical and fast, then the top's slow view.)

``make handoff-views`` timed the top on the slice's hand-off LEF and
Liberty alone, with the top's SPEF, and compared each class of path with
the flat timing of the same run. Worst slack in ns, func mode; the shift
mode gives the same differences:

======  ===============  =======  =======  ==========
Corner  Class and check  Views    Flat     Difference
======  ===============  =======  =======  ==========
slow    internal setup   0.213    0.213    0.000
slow    internal hold    0.188    0.188    0.000
slow    out setup        5.090    5.070    0.020
slow    out hold         0.600    0.617    -0.017
slow    into setup       4.018    4.069    -0.051
slow    into hold        0.483    0.585    -0.102
fast    internal setup   5.330    5.330    0.000
fast    internal hold    0.014    0.014    0.000
fast    out setup        6.880    6.875    0.005
fast    out hold         0.213    0.219    -0.006
fast    into setup       6.631    6.658    -0.027
fast    into hold        0.119    0.159    -0.040
======  ===============  =======  =======  ==========

``handoff_views: PASS``: the views read at most 0.020 ns better than flat
timing, and at most 0.102 ns worse. The ``handoff_views`` row leaves
``signoff/pending``.

Open
----

* The slice views that the top's flow and its sign-off read are written
  without SPEF and without derated check arcs (``top_slice_views`` in
  ``signoff/pending``), so the top's own slack check is optimistic across
  the slice boundary; flat timing is the reference there and passes.
* The slice's three mutant survivors stay argued (``slice_mutant_survivors``).
* The weaknesses that the README lists under Status.
