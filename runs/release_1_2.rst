release_1_2
===========

Release 1.2: one ``make signoff`` from a clean checkout of commit dff0e67
(a new clone beside the lock, with ``build/`` linked to an empty folder),
from 13:46 to 16:14 UTC (2 hours 28 minutes) on this machine, 15 cores. It
rebuilt both levels of release 1.1 from the RTL and held them to release
1.1's digests, applied the metal-only fix to the top, signed the slice and
the patched top off with ``signoff run --release``, wrote the hand-off views
from the patched top and ran the own scripts on it. Every step passed.

Steps
-----

``make signoff`` prints each step's start and end (times UTC)::

  signoff: slice started 13:46:27
  signoff: slice passed 14:39:49
  signoff: top-flow started 14:39:49
  signoff: slice-release started 14:39:49
  signoff: slice-release passed 14:47:24
  signoff: top-flow passed 15:10:50
  signoff: rebuilt started 15:10:50
  signoff: rebuilt passed 15:10:58
  signoff: top-fix started 15:10:58
  signoff: top-fix passed 15:15:33
  signoff: top-fix-release started 15:15:33
  signoff: scripts-layout started 15:15:33
  signoff: top-fix-release passed 15:39:03
  signoff: handoff started 15:39:03
  signoff: handoff passed 15:51:26
  signoff: scripts-layout passed 16:07:51
  signoff: scripts-runs started 16:07:51
  signoff: scripts-runs passed 16:14:13
  signoff: every step passed

Release 1.1 rebuilt
-------------------

The ``rebuilt`` step compared the rebuilt slice and top with the digests of
release 1.1 (``runs/release_1_1.sha256``: databases, DEF files, netlists,
slice views, and the GDS files without their dates), and its bad case, a
slice view with one byte changed, was caught::

  release_digest: PASS, 12 files as in runs/release_1_1.sha256
  release_digest: FAIL .../build/scripts/digest/pua_slice_fast.lib differs from the release
  test-release-digest-fails: PASS, the changed file was caught

The fix
-------

The fix stage (``make top-eco``, 4 threads) took 4 minutes 35 seconds with
the flow's report and GDS steps. Its ``6_1_fill.odb``, ``6_final.odb``,
``6_final.def`` and ``6_final.v`` equal those of run top_fix_patches byte
for byte. Its record::

  taken spares (11): spare_22_aoi spare_23_inv0 spare_24_aoi spare_24_inv0 spare_36_aoi spare_36_inv1 spare_59_aoi spare_59_inv1 spare_54_tie0 spare_54_nor0 spare_54_inv0
  diodes joined (3): spare_23_dio0 spare_59_dio1 spare_54_dio1
  route: 33 nets to route, 27862 nets held as special nets with 58902 patches, 18268 pin access points removed
  route: detailed routing left 0 violations
  route: every held net's wire is as before the round (27862 nets compared)
  rules: the rule check over (207.2 8.4) to (2495.7 324.6) um finds 0 markers on changed nets
  every net but the changed ones has its start wire (27910 nets compared)
  every pin of the 33 changed nets is reached by its wire
  cells added 0, removed 0, resized 0, moved 0

The 33 rerouted nets, the changed paths' slack and the picture of the
patched strip are in the record of run top_fix_patches, whose layout this
is.

Sign-off
--------

::

  SIGNOFF PASS pua_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pua_top_eco: 32 passed; not applicable: rebuilt, faults

The record check held each to its rows in ``runs/signoff.csv`` (18 of 18
and 19 of 19 items). The patched top's frozen check (``base_layers``,
``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``,
``outline``) found 0 changes against release 1.1's top, and its goals
passed: 0 cells added, removed, resized and moved, 33 nets rerouted (at
most 33). Its level check read the slice's pass. The top's release
sign-off took 23.5 minutes, its DRC the longest check.

=====================================  ==========================  ==========================
Figure (``--release``)                 pua_slice_eco               pua_top_eco
=====================================  ==========================  ==========================
Setup, slow corner                     +0.045 ns                   +0.212 ns
Hold, fast corner                      +0.047 ns                   +0.050 ns
Output hold, fast corner               --                          +0.156 ns (``dr2_data[4]``)
Slew, capacitance, fanout              no pin over its limit       no pin over its limit
Port skew, slow corner                 0.169 ns                    0.161 ns, ring_clk 0.411 ns
Clock slew                             59.5 ps                     100.3 ps
DRC (590 rules), LVS                   0, clean                    0, clean
IR drop                                0.445% (VDD), 0.349% (VSS)  0.7927% (VDD), 0.742% (VSS)
Power at the workload                  58.61 mW                    286.00 mW
Throughput, bench ``workload``         --                          4,000 sectors a kcycle
Mutants, all and control               28 of 30, 19 of 20          30 of 30, 20 of 20
=====================================  ==========================  ==========================

Against release 1.1's top (run release_1_1): setup +0.207 to +0.212 ns,
hold +0.050 ns unchanged, VDD drop 0.7925% to 0.7927% (limit 0.8%), ring
port skew 0.411 ns unchanged, clock slew 100.3 ps unchanged. The slice's
three mutant survivors (11, 13, 94) stay argued in ``signoff/pending``.

Own scripts on the patched top
------------------------------

Each ran in ``make signoff`` on this run's layouts, netlists and sign-off
runs, and every one passed, as did each one's bad case:

===============================  ======================================================
Script                           Result
===============================  ======================================================
``make fourstate-eco``           PASS on the patched RTL: no control output unknown
                                 after reset, ``ID`` reads 5a02
``make test-eco-bench-fails``    PASS: the patched bench fails on release 1.1's RTL
                                 on both rules, and on a late header
``make scan-shift-final``        PASS: 4 slice chains of 925 flops, 21 top chains
``make check-trunks``            PASS: 7 nets, 2,186.8 um
``make check-lanes``             PASS: 562 lanes on their columns
``make check-spares``            PASS: slice 63 clusters, none taken; top 102 clusters,
                                 14 cells taken by the fix and named, the rest tied
                                 and open, farthest logic cell 102.7 um
``make check-floorplan-top``     PASS
``make bist-gate-slice``         PASS, 2,745 core cycles
``make bist-gate-top-eco``       PASS, 7,920 core cycles, ``ID`` 0x5A02
``make strict-antenna``          PASS: 22 gates marked, none over 220, worst 203.5
``make flat-timing``             PASS, both corners and modes, no negative slack
``make handoff-views``           PASS: every class within the allowance
``make current-density``         PASS: worst 0.941 (slice), 0.931 (top VDD), 0.906
                                 (merged); merged drop 1.06% (VDD), 1.069% (VSS)
``make ir-sum``                  PASS: 0.445% + 0.793% = 1.237% (VDD) against 1.6%
===============================  ======================================================

Hand-off views
--------------

``make handoff`` (``handoff-eco``) checked that each sign-off run read the
database handed on (``build/signoff/pua_top_eco`` signed off the patched
top's ``6_final.odb``) and that the slice views that the top's flow read
came from the slice sign-off's extraction, then wrote the views of both
levels, the top's from the patched top, one corner a session::

  abstract: derates added to the check arcs of 339 inputs, setup by up to 0.397 ns, hold by up to 0.280 ns
  abstract: derates added to the check arcs of 339 inputs, setup by up to 0.247 ns, hold by up to 0.177 ns
  abstract: derates added to the check arcs of 339 inputs, setup by up to 0.161 ns, hold by up to 0.120 ns

``make handoff-views`` timed the patched top on the slice's hand-off views
and compared each class of path with flat timing: the same differences as
release 1.1 (at most 0.012 ns better, at most 0.158 ns worse, on hold into
the slices at the slow corner where both stay above 0.5 ns).

Open
----

* The top's static drop on VDD is 0.7927% against its share of 0.8%.
* The slice's three mutant survivors stay argued (``slice_mutant_survivors``).
