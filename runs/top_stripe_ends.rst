top_stripe_ends
===============

The top of run top_spare_feed routed again with TopMetal1 obstructions at
the ends of the supply stripes (``flow/pua_top/detail_route.tcl``, removed
again by ``flow/pua_top/post_route.tcl``): 668 obstructions, each the
stripe's width plus 1.64 um on each side, reaching 1.64 um beyond the
stripe's end, at every end inside the core. Only the route stage and the
ones after it ran again (``make top-finish``, 8 threads, sources 3bbb467),
then ``signoff run signoff/pua_top.toml -j 14 --record``.

Flow
----

Detailed routing ended with no violation; antenna repair after it put in
47 diodes over three rounds (for 38 violations, then 1, then 1), each
routed clean again, and the last check found no antenna net. ``check_spares``,
``check_trunks`` and ``check_lanes`` pass on the final database (102
clusters, flops 13 to 24 cells under ``core_clk``, farthest logic cell
102.7 um from a cluster).

Sign-off
--------

::

  SIGNOFF PASS pua_top: 30 passed; not applicable: frozen, rebuilt, faults, record

========================  =====================================================
Check                     Result
========================  =====================================================
slack                     setup +0.118 ns (slow corner, func), hold +0.021 ns
                          (fast corner, func; +0.021 ns in shift)
clocks                    clock slew 85.1 ps at the typical corner (at most
                          150 ps), 0 of 6,907 pins over; port skew
                          0.167 ns core_clk and 0.411 ns ring_clk (slow)
IR drop                   0.792% VDD, 0.748% VSS (at most 0.8%)
Power                     285.96 mW
DRC (main rules), LVS     pass, no marker
Routing, antenna          0 violations, 0 antenna nets
Cells                     29,851 placed, 742,922 um2
========================  =====================================================

Its 17 figures are recorded in ``runs/signoff.csv`` (pua_top rows, which
held release 1.0's top until this run).

Flat timing
-----------

``make flat-timing`` on the sign-off runs of slice_spares and this top
passes at both corners in both modes: setup +0.045 ns (slow, func), hold
+0.021 ns (fast). Its boundary classes, worst slack in ns:

=======  =====  ===============  ==============  =============  ============
Corner   Mode   Into, setup      Into, hold      Out, setup     Out, hold
=======  =====  ===============  ==============  =============  ============
slow     func   +4.248           +0.754          +4.662         +0.392
slow     shift  +35.915          +0.754          +36.329        +0.392
fast     func   +6.744           +0.175          +6.715         +0.163
fast     shift  +38.411          +0.175          +38.382        +0.163
=======  =====  ===============  ==============  =============  ============

The clock script read the slices' registers 0.073 ns (slow) and 0.129 ns
(fast) after the top's. Balancing would move the top's registers later by
about 0.13 ns at the fast corner: hold into the slices would rise to about
+0.30 ns and hold out of them fall to about +0.03 ns, so staying early
keeps the larger worst margin (+0.163 ns against about +0.03 ns).

Own scripts
-----------

On this build: four-state reset, scan shift, ``check_trunks``,
``check_spares``, ``check_lanes``, gate-level BIST at both levels, flat
timing, IR sum and the bad cases of these pass. ``make current-density``
FAILS: 2 segments over, worst ratio 1.089 on the top's VDD Metal1 rail at
(1,551.45, 461.16) um (0.239 mA at 1.25 times the workload against a limit
of 0.22 mA for its 0.44 um); the slice stays 0.941, the merged grid 0.906.
Release 1.0's top had its worst segment in the same row, 0.947 at
(2,665.53, 461.16) um. The figure comes from the current file of
sign-off's IR solver. Its grid model, written out as a netlist
(``write_pg_spice`` on sign-off's VDD set-up of this run), ties each
cell's supply pin to every rail node under the cell through 1 mOhm links,
which the current file leaves out: the two segments over are rail pieces
at the east end of the clock buffer
``clkbuf_4_3__f_u_crossbar.g_slice[2].desc_clk`` and carry 0.19 mA of the
rail's lateral current, while most rail pieces under that cell carry under
1 uA and the strip stripes' via stacks beside it, at x = 1,518 and
1,558 um, carry under 10 uA each into this rail. Where the 0.19 mA is fed
from was not traced, so whether the model overstates the row's current or
its feed is short is not settled. The hand-off step first failed on its own check: the slice's
views and sign-off's SPEFs differed only in the header's date line (see
below).

Decided
-------

The top passes sign-off on the extracted slice views, and its figures
replace release 1.0's in ``runs/signoff.csv``. ``handoff_sources.py`` now
compares two SPEFs without their ``*DATE`` line, since two extractions of
one database made at different times differ only there; its bad case
gains a pair of SPEFs that differ in content (the slice's slow and fast
corners) and still fails on all three mismatches. The current density
miss stays open (``top_current_density`` in ``signoff/pending``).
