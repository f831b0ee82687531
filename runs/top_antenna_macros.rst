top_antenna_macros
==================

The top rebuilt on the slice views of run slice_antenna_macros, with the
flow of run top_setup_margin unchanged. ``make top-finish`` (4 threads, 15
minutes; the slice views renew the floorplan stamp, so every stage ran),
``signoff run signoff/pua_top.toml -j 12 --record``, then ``make
current-density``, ``make flat-timing``, ``make strict-antenna``, ``make
handoff`` and the other own scripts.

Flow
----

The flow repeated top_setup_margin's steps: 32 clock buffers moved below
the strip's top rows (3 back), the slices' registers 0.073 ns (slow) and
0.129 ns (fast) after the top's, 1,100 diodes at the slice pins, the repair
after global routing 97 cells resized up and 4 buffers added (its 27
remaining setup endpoints are ``scan_en`` and ``test_mode`` into the slices,
worst -1.211 ns, which sign-off holds constant in func mode), and detailed
routing with no violation.

Sign-off
--------

``SIGNOFF PASS pua_top: 30 passed; not applicable: frozen, rebuilt,
faults, record``. Figures recorded in ``runs/signoff.csv``.

========================  =====================================================
Figure                    Value
========================  =====================================================
Setup, slow func          +0.207 ns, ``dr1_ready`` to
                          ``g_drain[1].u_lane.dr_data[83]``
Hold, fast                +0.050 ns in both modes,
                          ``u_header_queue0.g_lane[1].fixed[0]`` to
                          ``g_drain[1].u_lane.g_entry[3].beat[121]`` (SCD)
Clock slew                100.3 ps (at most 150)
Port skew                 0.161 ns core_clk, 0.411 ns ring_clk
IR drop                   0.7925% VDD, 0.742% VSS (at most 0.8%)
Power                     285.99 mW (workload, typical corner)
DRC, LVS                  0 markers (main rules), LVS clean
Routing, antenna          0 violations, 0 antenna nets
Cells                     29,853 placed, 743,068 um2
Wire                      2,913,471 um
========================  =====================================================

The path that failed in top_clock_rows (-0.012 ns) is now the worst setup
path, at +0.207 ns.

Own scripts
-----------

``make strict-antenna`` on the top's GDS: PASS, 22 gates marked, none over
220, worst 203.5 (Ant.b_Metal4); top_setup_margin had 2 markers of 255.1
inside slice 0's bank 3.

``make current-density``: PASS, top VDD worst 0.931 at (1,501.33, 468.72)
um, top VSS 0.660, slice 0.941 (the worst overall), merged 0.906; merged
grid drop 1.060% (VDD) and 1.069% (VSS). This record first gave the top's
figures as 0.794 and 0.478, which are those of run top_setup_margin; the
script run again on this build, and the release run release_1_1 on the
same database, give 0.931 and 0.660.

``make flat-timing`` on the sign-off runs of slice_antenna_macros and this
top passes at both corners in both modes: setup +0.045 ns (slow, func,
inside the slices), hold +0.050 ns (fast). Its boundary classes, worst
slack in ns:

=======  =====  ===============  ==============  =============  ============
Corner   Mode   Into, setup      Into, hold      Out, setup     Out, hold
=======  =====  ===============  ==============  =============  ============
slow     func   +4.240           +0.736          +4.682         +0.375
slow     shift  +35.906          +0.736          +36.350        +0.375
fast     func   +6.736           +0.186          +6.724         +0.151
fast     shift  +38.403          +0.186          +38.391        +0.151
=======  =====  ===============  ==============  =============  ============

Staying early keeps the larger worst boundary margin: +0.151 ns against
about +0.02 ns if the top's tree were delayed by the slices' 0.129 ns lag.

Also PASS on this build: four-state reset, scan shift (the slice's 4 chains
and the top's 21), ``check_trunks`` (7 nets, 2,186.8 um), ``check_spares``
(63 and 102 clusters, farthest logic cell 101.3 and 102.7 um, placed
utilization 78.69% with spares at the top), ``check_lanes`` (562 lanes),
gate-level BIST at both levels, ``make handoff``, the hand-off views
against flat timing, the hand-off sources' bad case and IR sum
(slice 0.445% plus top 0.792% is 1.237% on VDD against 1.6%). Every
bad case (``test-*-fails``) of these scripts passes on this build too:
each shows its check failing on its bad input.

Decided
-------

This build is release 1.1's candidate: its release run, one ``make
signoff`` from a clean checkout of the commit that records it, repeats it.
