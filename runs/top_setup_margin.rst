top_setup_margin
================

The top of run top_clock_rows rebuilt with the flow's setup repair aimed at
0.15 ns instead of 0 (``SETUP_SLACK_MARGIN`` in
``flow/pua_top/config.mk``). ``make top-finish`` (4 threads; the changed
setting renews the floorplan stamp, so the whole top was rebuilt, 15
minutes), ``signoff run signoff/pua_top.toml -j 14 --record`` (``make
signoff-top``), ``make current-density``, ``make flat-timing``, the layout
scripts, ``make handoff`` and the hand-off checks, all in the sources of
commit d5ec16e.

Why
---

Run top_clock_rows failed sign-off on one input port path, ``dr1_ready`` to
``g_drain[1].u_lane.dr_data[83]`` at -0.012 ns (slow corner, func mode).
Its record put the swing of these paths down to hold buffers from the 0.08
ns hold margin; the path has none. It reads::

  input external delay 3.75 ns, dr1_ready, input337 (buf_1, 45.8 fF),
  nor2, inv, nand2, inv, fanout1469 (buf_2), fanout1468 (buf_1),
  fanout1467 (buf_1), _12712_ (a21oi_1, 98.8 fF, slew 1.28 ns, 1.125 ns),
  dr_data[83] D, setup time 0.610 ns

The a21oi_1 stands at (690.72, 408.24) um and the register at (690.72,
22.68) um, beside its output pin on the south edge, so a 1-drive cell
drives 386 um of wire. The same path on the flow's own estimates of that
build:

=====================================  ========  ========  ========  ==========
Parasitics                             Net (fF)  Slew (ns) Setup     Slack (ns)
=====================================  ========  ========  ========  ==========
Placement estimate (final database)    78        1.018     0.568     +0.457
Global-route estimate (flow's repair)  86        1.120     0.585     +0.078
Sign-off extraction                    98.8      1.283     0.610     -0.012
=====================================  ========  ========  ========  ==========

The flow's repair after global routing works to a setup margin of 0, so it
left this path at +0.078 ns, and extraction took 0.09 ns off it: 0.02 ns
in the clock paths, 0.04 ns in the data path and 0.025 ns of setup time
from the larger slew. The drain ready paths had stood at +0.031 ns (run
top_spare_feed) and +0.118 ns (top_stripe_ends) on sign-off, the same
scatter around a flow target of zero.

Change
------

``SETUP_SLACK_MARGIN = 0.15``: the flow's repair after the clock tree and
after global routing fixes every setup path to +0.15 ns on its estimates,
which covers the 0.09 ns scatter with 0.06 ns more. The repair after global
routing resized 96 cells up and added 4 buffers (top_clock_rows: 70 and 5).
Its remaining setup violations are the 27 endpoints of ``scan_en`` and
``test_mode`` into the slices (worst -1.211 ns), which the flow's mode times
at the functional period since it leaves both pins free; sign-off holds
them constant in func mode and times them at 40 ns in shift mode, where
they pass.

On the global-route estimates of this build the worst drain ready path is
+0.15 ns (``dr1_ready`` to ``g_drain[1].u_lane.dr_data[94]``).

Results
-------

``SIGNOFF PASS pua_top: 30 passed; not applicable: frozen, rebuilt,
faults, record``. Figures recorded in ``runs/signoff.csv``.

========================  =====================================================
Figure                    Value
========================  =====================================================
Setup, slow func          +0.237 ns, ``in1_desc[0]`` to
                          ``g_intake[1].u_lane.g_queue[1].entry0[61]``
Drain ready paths         +0.358 ns worst (``dr1_ready`` to
                          ``g_drain[1].u_lane.dr_data[89]``); dr_data[83]
                          +0.544 ns
Hold, fast func           +0.031 ns, ``u_header_queue0.sram_write_data[18]``
                          to the header SRAM's A_DIN[18]; shift the same
Clock slew                101.3 ps (at most 150)
Port skew                 0.160 ns core_clk, 0.411 ns ring_clk
IR drop                   0.792% VDD, 0.743% VSS (at most 0.8%)
Power                     286.00 mW (workload, typical corner)
DRC, LVS                  0 markers (main rules), LVS clean
Routing, antenna          0 violations, 0 antenna nets
Cells                     29,850 placed, 743,046 um2
Wire                      2,914,942 um
========================  =====================================================

``make current-density`` PASSES: top VDD worst 0.794 at (1,498.78, 468.72)
um, top VSS 0.482, slice 0.941 (VDD Metal1 at (942.61, 385.56) um, the
worst overall), merged 0.906.

``make flat-timing`` on the sign-off runs of slice_spares and this top
passes at both corners in both modes: setup +0.045 ns (slow, func, inside
the slices), hold +0.031 ns (fast). Its boundary classes, worst slack in
ns:

=======  =====  ===============  ==============  =============  ============
Corner   Mode   Into, setup      Into, hold      Out, setup     Out, hold
=======  =====  ===============  ==============  =============  ============
slow     func   +4.209           +0.748          +4.680         +0.388
slow     shift  +35.876          +0.748          +36.347        +0.388
fast     func   +6.731           +0.186          +6.723         +0.155
fast     shift  +38.398          +0.186          +38.390        +0.155
=======  =====  ===============  ==============  =============  ============

The clock script read the slices' registers 0.073 ns (slow) and 0.129 ns
(fast) after the top's, as in top_stripe_ends, and moved 32 clock buffers
below the strip's top rows (3 back). Staying early keeps the larger worst
boundary margin (+0.155 ns against about +0.03 ns balanced).

Own scripts
-----------

On this build (``make signoff-scripts-layout``, ``make handoff`` and the
checks that read the sign-off runs): four-state reset, scan shift
(``make scan-shift-final``: the slice's 4 chains of 925 flops, and at the
top chains 0 to 15 through the slices, 925 flops
each, 16 to 19 the top's own, 1,650 or 1,649, and 20 the ring chain, 206), ``check_trunks`` (7 nets,
2,186.8 um), ``check_spares`` (102 clusters, farthest logic cell 102.7 um,
placed utilization 78.69% with spares), ``check_lanes`` (562 lanes),
gate-level BIST at both levels, flat timing, the hand-off views against
flat timing, the hand-off sources, IR sum (slice 0.445% plus top 0.792% is
1.237% against 1.6%), current density and the bad cases of all these
PASS.

``make strict-antenna`` FAILS: 22 gates marked, 2 over the allowance of
220, worst 255.1 (Ant.b_Metal4). Both markers are one gate inside bank 3's
SRAM of slice 0, on the net of its ``A_ADDR[5]`` pin; the top's own gates
stay at 200.6 or less. The flow's antenna check gives that net 184.48 at
Metal4, but it leaves out the 70.2 of the limit that the bank's LEF gives
as the pin's own metal inside the macro (ANTENNAMAXAREACAR); the two add up
to the deck's 255. The slice (run slice_spares) routes that net anew since
its spares, and release 1.0's slice had no such net (worst 217.4). The fix
is the slice's, in run slice_antenna_macros.

Decided
-------

The setup margin stays in the flow. A release run from a clean checkout of
commit d5ec16e was started and stopped after its slice steps, since this
build's strict antenna miss belongs to the slice, which changes again.
