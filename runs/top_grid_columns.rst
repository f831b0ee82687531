top_grid_columns
================

The release 1.3 candidate's top, built by ``make top-finish`` at commit
5ed280f on release 1.1's slice (unchanged, taken from the rebuild of run
grid_fast_corner): the folded RTL (release 1.2's idle drain cycle and ``ID``
0x5A02), the top's supply columns widened to 4.0 um over the slices, and the
feet under the slices' straps reaching onto them (run grid_fast_corner).
Both levels were then signed off with ``--record`` at the fast power corner.
No release run was made.

The flow placed every lane and routed clean::

  pdn_channel: 32 columns cross the channel between the slice rows and 32 the one under the south slices, 25 feet stand under the slices' own columns, with 349 rail drops; 64 columns widened over the slices
  lanes: 562 lanes with buffers in 9 channel rows and 2 strip rows
  Total          2155556        296808           13.77%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Sign-off::

  SIGNOFF PASS pua_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS pua_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  drop/VDD: 0.71402 % (at most 0.8), 9.43 mV at clkbuf_4_13_0_clock_plain_11 (2453.52, 234.867)
  drop/VSS: 0.67174 % (at most 0.8), 8.87 mV at u_slice3 (2094.28, 1073.12)

=====================================  ====================  ====================
Figure (fast power corner)             Release 1.2           This run
=====================================  ====================  ====================
Top power, slices included             357.23 mW             356.16 mW
Top drop, VDD and VSS                  0.806%, 0.754%        0.714%, 0.672%
Slice drop, VDD and VSS                0.450%, 0.354%        0.450%, 0.354%
Sum of the levels, VDD (ir-sum)        1.256%                1.164%
Merged grid drop, VDD and VSS          1.089%, 1.093%        1.038%, 1.056%
Top rail, worst                        0.960                 0.815
Slice rail, worst                      1.068                 1.068
Merged grid rail, worst                1.027 (9 over)        1.027 (9 over)
Top setup, slow corner                 +0.212 ns             +0.412 ns
Top hold, fast corner                  +0.050 ns             +0.042 ns
Port skew (ring_clk), clock slew       0.411 ns, 100.3 ps    0.415 ns, 92.8 ps
=====================================  ====================  ====================

The top's grid meets both targets at the fast corner. ``make current-density``
fails on the slice alone: its worst segment and the 8 of the merged grid lie
inside the slices, at the same places as in release 1.2, since the slice is
unchanged::

  current_density: FAIL (9 segments over the limit, worst ratio 1.068 on pua_slice VDD Metal1 at (942.61, 385.56))

Own scripts (``make signoff-scripts-layout``, ``make handoff`` and
``make signoff-scripts-runs``) all passed with their bad cases, but
``current-density``::

  signoff-scripts: all passed
  scan: PASS, 925 925 925 925 925 925 925 925 925 925 925 925 925 925 925 925 1650 1650 1650 1649 206 flops on chains 0 to 20
  check_spares: PASS (102 clusters, flops 13 to 23 cells under port core_clk, farthest logic cell 100.3 um from a cluster)
  strict antenna: metal, 14 gates marked, 0 over 220, worst 203.5 (Ant.b_Metal4)
  flat_timing: setup worst slack 0.045 (slow), hold worst slack 0.047 (fast); boundary hold +0.158 ns out of the slices, +0.171 ns into them
  ir_sum: PASS (slice 0.450% + top 0.714% = 1.164% against 1.6%) on VDD
  signoff-scripts: failed: current-density

``test-power-scripts-fail`` now also shows ``current_density.py`` stopping on
a top run whose power check names the typical corner.
