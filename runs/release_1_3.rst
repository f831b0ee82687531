release_1_3
===========

Release 1.3: one ``make signoff`` from a clean checkout of commit 986a346
(a new clone beside the specification's lock, with ``build/`` linked to an
empty folder), from 18:59 to 00:31 UTC (5 hours 31 minutes) on this machine, 15
cores. It built the slice and the top from the RTL, signed both off with
``signoff run --release`` at the fast power corner, wrote the hand-off views
and ran the own scripts on the result. Every step passed.

The commits after 986a346 change documents and run records only
(``git diff --stat 986a346`` lists ``README.md``, ``doc/`` and ``runs/``).

Steps
-----

``make signoff`` prints each step's start and end (times UTC)::

  signoff: slice started 18:59:59
  signoff: slice passed 20:45:57
  signoff: slice-release started 20:45:57
  signoff: top-flow started 20:45:57
  signoff: slice-release passed 21:07:29
  signoff: top-flow passed 22:05:56
  signoff: top-release started 22:05:56
  signoff: scripts-layout started 22:05:56
  signoff: top-release passed 23:00:58
  signoff: handoff started 23:00:58
  signoff: handoff passed 23:28:45
  signoff: scripts-layout passed 00:11:18
  signoff: scripts-runs started 00:11:18
  signoff: scripts-runs passed 00:31:27
  signoff: every step passed

The slice step took 1 hour 46 minutes, 47.5 minutes of it in the base
flow's detailed routing, and shared the machine with a CI trial in its
first quarter hour; the top's flow took 1 hour 20 minutes, 58 minutes
of it in detailed routing.

Builds repeated
---------------

The clean checkout's builds equal those of the working tree that runs
slice_clock_buffers (slice) and top_sram_diodes (top) were made from,
byte for byte: the slice ECO's ``6_final.odb``, ``6_final.def`` and
``6_final.v``, and the top's ``6_1_fill.odb``, ``6_final.odb``,
``6_final.def`` and ``6_final.v`` (``cmp``). The slice views were written
once into the empty build folder and the top's stages ran once each, from
synthesis.

Sign-off
--------

::

  SIGNOFF PASS pua_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pua_top: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` also prints two ``SIGNOFF PARTIAL`` lines: they are the
``--only parasitics`` runs that extract the slice for its ECO and for its
timing views, not sign-off runs. The top's release sign-off took 55
minutes, its DRC (main rules, 54.7 minutes) and LVS (41.4 minutes) the
longest checks; the slice's took 21.5 minutes.

=====================================  ==========================  ==========================
Figure (``--release``)                 pua_slice_eco               pua_top
=====================================  ==========================  ==========================
Setup, slow corner                     +0.191 ns                   +0.246 ns
Hold, fast corner                      +0.047 ns                   +0.050 ns
Port skew, slow corner                 0.206 ns                    ring_clk 0.412 ns
Clock slew                             66.7 ps                     114.7 ps
IR drop, fast corner                   0.254% (worst rail)         0.676% (VDD), 0.614% (VSS)
Power at the workload, fast corner     58.03 mW                    294.47 mW
=====================================  ==========================  ==========================

Each figure equals that of runs slice_clock_buffers and top_sram_diodes.

Own scripts
-----------

Each ran in ``make signoff`` on this run's layouts, netlists and sign-off
runs (``signoff-scripts-layout`` after the top's flow, ``handoff``, then
``signoff-scripts-runs``):

::

  signoff-scripts: all passed        (fourstate to test-open-nets-fails, 18 steps)
  signoff-scripts: all passed        (flat-timing to test-power-scripts-fail, 8 steps)

===============================  ======================================================
Script                           Result
===============================  ======================================================
``make fourstate``               PASS: no control output unknown after reset, ``ID``
                                 reads 5a02
``make scan-shift-final``        PASS: 16 slice chains of 925 flops, top chains of
                                 1,650, 1,650, 1,650, 1,649 and 206 flops
``make check-trunks``            PASS: 7 nets, 2,186.8 um
``make check-lanes``             PASS: 562 lanes on their columns
``make check-spares``            PASS: slice 63 clusters, farthest logic cell 97.8 um;
                                 top 102 clusters, 100.1 um
``make check-floorplan-top``     PASS
``make bist-gate-slice``         PASS, 2,745 core cycles
``make bist-gate-top``           PASS, 7,920 core cycles
``make strict-antenna``          PASS: 8 gates marked, none over 220, worst 202.6
``make flat-timing``             PASS: setup +0.051 ns (slow), hold +0.050 ns (fast);
                                 hold +0.161 ns into the slices, +0.179 ns out
``make handoff-views``           PASS: every class within the allowance
``make current-density``         PASS: worst 0.914 (top VDD); merged drop 0.7819%
                                 (VDD), 0.7609% (VSS)
``make ir-sum``                  PASS: 0.253% + 0.676% = 0.928% (VDD) against 1.6%
===============================  ======================================================

Each bad case passed: test-fourstate-fails, test-bench-drain-fails,
test-scan-shift-fails, test-check-trunks-fails, test-check-spares-fails,
test-check-lanes-fails, test-bist-gate-fails, test-strict-antenna-fails,
test-open-nets-fails, test-flat-timing-fails, test-handoff-sources-fails,
test-handoff-views-fails and test-power-scripts-fail.

Open
----

* The slice's three mutant survivors (11, 13, 94) stay argued in
  ``signoff/pending`` (``slice_mutant_survivors``).
* The slice's global route leaves an overflow of 187 after repair on
  global routes, which detailed routing clears (DRC clean).
