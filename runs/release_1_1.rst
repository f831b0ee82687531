release_1_1
===========

Release 1.1: one ``make signoff`` from a clean checkout of commit 4383274
(a new clone beside the lock, with ``build/`` linked to an empty folder),
from 04:09 to 06:50 UTC (2 hours 41 minutes) on this machine, 15 cores. It rebuilt both
levels from the RTL, signed each off with ``signoff run --release``, wrote
the hand-off views and ran the own scripts. Every step passed.

Steps
-----

``make signoff`` prints each step's start and end (times UTC)::

  signoff: slice started 04:09:24
  signoff: slice passed 05:10:54
  signoff: top-flow started 05:10:54
  signoff: slice-release started 05:10:54
  signoff: slice-release passed 05:19:03
  signoff: top-flow passed 05:45:04
  signoff: top-release started 05:45:04
  signoff: scripts-layout started 05:45:04
  signoff: top-release passed 06:11:31
  signoff: handoff started 06:11:31
  signoff: handoff passed 06:25:46
  signoff: scripts-layout passed 06:42:44
  signoff: scripts-runs started 06:42:44
  signoff: scripts-runs passed 06:50:35
  signoff-scripts: all passed
  signoff: every step passed

The slice step (flow, timing ECO, sign-off's extraction of each corner
and the views) took 61 minutes, its detailed routing 29. The top's flow
took 34 minutes on 4 threads. The ECO repeated run slice_antenna_macros
line for line::

  slice eco: start, sign-off parasitics: setup -1.219 ns (TNS -6.334), hold 0.035 ns, 5 slew and 1 capacitance violations
  slice eco: after hold repair: setup 0.113 ns (TNS 0.000), hold 0.051 ns, 0 slew and 0 capacitance violations
  slice eco: 36 cells added, 0 removed, 13 resized, 10 moved
  macro_pin_diodes: g_bank\[3\].u_bank/u_sram/u_macro/A_ADDR[5] on g_bank\[3\].u_bank/u_sram/net3938, 184.5 outside and 70.2 inside the macro
  slice eco: 1 diodes on bank inputs

Both levels repeated their candidate builds exactly. The final database,
DEF and netlist of the slice equal those of run slice_antenna_macros, and
the top's those of run top_antenna_macros, byte for byte. The GDS files
differ only in the dates of their library and structure records (compared
record by record: 208 of 4,357,706 records in the slice, 295 of
11,623,919 in the top, all of them dates). The top's flow read the slice
views that the slice step wrote from sign-off's extraction of each corner,
each in a session of its own::

  abstract: derates added to the check arcs of 105 inputs, setup by up to 0.401 ns, hold by up to 0.227 ns
  abstract: derates added to the check arcs of 105 inputs, setup by up to 0.251 ns, hold by up to 0.147 ns
  abstract: derates added to the check arcs of 105 inputs, setup by up to 0.164 ns, hold by up to 0.101 ns
  clock: slow corner: top registers 2.176 ns, slice registers 2.250 ns, 0.073 ns after the top's
  clock: fast corner: top registers 0.892 ns, slice registers 1.021 ns, 0.129 ns after the top's

Sign-off
--------

::

  SIGNOFF PASS pua_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pua_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check held each level's figures to its row in
``runs/signoff.csv`` (``record  18 of 18 items passed`` and ``19 of 19``).
The release bars ran the kit's main DRC rules at both levels; the slice's
recorded run of slice_antenna_macros also ran the extra rules (862 rules
in all), with no marker. The top's sign-off took 26 minutes on 10
threads, beside the layout scripts, its DRC the longest check.

=====================================  ==========================  ==========================
Figure (``--release``)                 pua_slice_eco               pua_top
=====================================  ==========================  ==========================
Setup, slow corner                     +0.045 ns                   +0.207 ns
Hold, fast corner                      +0.047 ns                   +0.050 ns
Slew, capacitance, fanout              no pin over its limit       no pin over its limit
Port skew                              0.169 ns                    0.161 ns, ring_clk 0.411 ns
Clock slew                             59.5 ps                     100.3 ps
DRC (main rules), LVS                  0, clean                    0, clean
IR drop, worst rail                    0.445% (VDD)                0.7925% (VDD)
Power at the workload                  58.61 mW                    285.99 mW
Mutants, all and control               28 of 30, 19 of 20          30 of 30, 20 of 20
Placed cells                           24,880                      29,853 of its own
Spare clusters (``check_spares``)      63, 1,071 cells             102, 1,734 cells
Placed utilization                     61.90% (61.02% without      78.69% (78.46% without
                                       spares)                     spares)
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
``make check-spares``        PASS: 63 clusters (farthest logic cell 101.3 um) and
                             102 clusters (102.7 um), every input tied, every
                             output open, flops 11 to 24 cells under ``core_clk``
``make check-lanes``         PASS: 562 lanes on their columns
``make bist-gate-slice``     PASS, 2,745 core cycles
``make bist-gate-top``       PASS, 7,920 core cycles
``make strict-antenna``      PASS: 22 gates marked, none over 220, worst 203.5
``make flat-timing``         PASS: setup +0.045 ns (slow, func, inside the
                             slices), hold +0.050 ns (fast), both corners and modes
``make handoff-views``       PASS: every class within the allowance (below)
``make current-density``     PASS: worst 0.941 (slice), 0.931 (top), 0.906
                             (merged)
``make ir-sum``              PASS: 1.237% (VDD) and 1.091% (VSS) against 1.6%
===========================  ======================================================

The tool's own lines::

  fourstate: PASS
  scan: PASS, 925 925 925 925 flops on chains 0 to 3
  scan: PASS, 925 925 925 925 925 925 925 925 925 925 925 925 925 925 925 925 1650 1650 1650 1649 206 flops on chains 0 to 20
  check_trunks: PASS (7 nets, 2186.8 um)
  check_spares: PASS (63 clusters, flops 11 to 12 cells under port core_clk, farthest logic cell 101.3 um from a cluster)
  check_spares: PASS (102 clusters, flops 13 to 24 cells under port core_clk, farthest logic cell 102.7 um from a cluster)
  check_lanes: PASS (562 lanes on their columns)
  bist_gate slice: 2745 core cycles in 169 s
  bist_gate top: 7920 core cycles in 490 s
  strict antenna: metal, 22 gates marked, 0 over 220, worst 203.5 (Ant.b_Metal4)
  strict antenna: PASS
  flat_timing: PASS
  pua_slice  VDD   Metal1     (   942.61,    385.56)     0.44 um     0.207     0.471   0.50   um  0.941    151370      0
  pua_top    VDD   Metal1     (  1501.33,    468.72)     0.44 um     0.205     0.466   0.50   um  0.931    326833      0
  merged     VDD   Metal1     (  2325.42,   1082.78)     0.44 um     0.199     0.453   0.50   um  0.906    216956      0
  current_density: PASS (worst ratio 0.941 on pua_slice VDD Metal1 at (942.61, 385.56))
  ir_sum: PASS (slice 0.445% + top 0.792% = 1.237% against 1.6%) on VDD
  signoff-scripts: all passed

Flat timing's boundary classes, worst slack in ns, are those of run
top_antenna_macros to the digit: setup into the slices +4.240 (slow) and
+6.736 (fast), out of them +4.682 and +6.724; hold into the slices +0.736
and +0.186, out of them +0.375 and +0.151.

Hand-off views
--------------

``make handoff`` checked that each sign-off run read the database handed
on, and that the slice views that the top's flow read came from the SPEF
files of the slice's sign-off, then wrote both levels' views::

  handoff_sources: build/signoff-runs/slice-views/parasitics/slow_1p08V_125C.spef equals build/signoff/pua_slice_eco/parasitics/slow_1p08V_125C.spef (but for the SPEF header's date)
  handoff_sources: PASS
  abstract: derates added to the check arcs of 339 inputs, setup by up to 0.397 ns, hold by up to 0.280 ns
  abstract: antenna areas on 903 of 903 signal and clock pins of .../build/handoff/pua_top/pua_top.lef
  abstract: 341 inputs, 315 of them with no diffusion inside, 27 diodes on pin nets

``make handoff-views`` timed the top on the slice's hand-off LEF and
Liberty alone, with the top's SPEF, and compared each class of path with
the flat timing of the same run. Worst slack in ns, func mode; the shift
mode gives the same differences:

======  ===============  =======  =======  ==========
Corner  Class and check  Views    Flat     Difference
======  ===============  =======  =======  ==========
slow    internal setup   0.348    0.348    0.000
slow    internal hold    0.253    0.253    0.000
slow    out setup        4.694    4.682    0.012
slow    out hold         0.364    0.375    -0.011
slow    into setup       4.188    4.240    -0.052
slow    into hold        0.578    0.736    -0.158
fast    internal setup   5.337    5.337    0.000
fast    internal hold    0.050    0.050    0.000
fast    out setup        6.725    6.724    0.001
fast    out hold         0.150    0.151    -0.001
fast    into setup       6.710    6.736    -0.026
fast    into hold        0.116    0.186    -0.070
======  ===============  =======  =======  ==========

``handoff_views: PASS``: the views read at most 0.012 ns better than flat
timing, and at most 0.158 ns worse (hold into the slices at the slow
corner, where both stay above 0.5 ns).

Open
----

* The top's static drop on VDD is 0.7925% against its share of 0.8%.
* Design review E3 stays open until the first metal-only fix at the top.
* The slice's three mutant survivors stay argued (``slice_mutant_survivors``).
* The slice's global route leaves an overflow of 373 after repair on
  global routes, which detailed routing and the ECO clear.
