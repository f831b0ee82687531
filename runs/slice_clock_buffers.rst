slice_clock_buffers
===================

The slice's clock tree built with buffers sized to their loads, and both
levels laid out again on it: the fourth attempt at the slice's rail current
at the fast power corner (runs grid_fast_corner and
slice_straps_both_pairs), and the first that reduces the current at its
source rather than the span of rail that carries it. Built in the working
tree by ``make slice-abstract`` and ``make top-finish`` (slice stages from
the clock tree on, top from its floorplan, since the slice's LEF changed in
its antenna figures only), signed off with ``--record`` at both levels and
then with the release bars (``make release-slice``, ``make release-top``),
and the own scripts run on the result. No clean-checkout release run was
made.

Cause
-----

Left to choose, the tree builder took ``sg13g2_buf_16`` for every clock
buffer, every dummy load and the root. In the sign-off power of release
1.1's slice at the fast corner, 1,091 ``sg13g2_buf_16`` cells drew 28.7 mW
of 73.6 mW, 1,008 of them clock buffers, and sign-off's clock power was
29.65 mW. Their own internal power, which grows with the drive
(0.024 pJ a transition for ``sg13g2_buf_4``, 0.050 for ``sg13g2_buf_8``,
0.10 for ``sg13g2_buf_16`` in the kit's fast Liberty, first table entry),
was three quarters of it. The worst rail segment ends at the strap of
x = 943 um, under a row of four ``sg13g2_buf_16`` leaf buffers
(``clkbuf_leaf_281`` to ``284``) that drew 0.114 mA of that stack's 0.26 mA
at 1.25 times.

A leaf drives at most eight flops within 50 um, about 35 fF, and the
tree's levels stand at most 100 um apart, so the tree builder was given
``-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
-sink_clustering_buffer sg13g2_buf_4`` (``flow/pua_slice/config.mk``)::

  [INFO CTS-0050] Root buffer is sg13g2_buf_16.
  [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
  [INFO CTS-0049] Characterization buffer is sg13g2_buf_8.

The tree came out with 539 leaf buffers of drive 4, 370 tree buffers of
drive 8, and 114 of drive 16 (the root, the gated sector clocks' fan-out
buffers and the delay buffers of the balancing step).

Slice
-----

The rest of the flow is unchanged. Global routing left 187 overflows after
repair (373 before), detailed routing ended clean with no short for the ECO
to clear (release 1.1 left 7 over the foot of banks 1 and 2), and the
timing ECO added 28 cells and resized 10, on 85 nets::

  slice eco: start, sign-off parasitics: setup -0.467 ns (TNS -2.101), hold 0.007 ns, 0 slew and 1 capacitance violations
  slice eco: after hold repair: setup 0.166 ns (TNS 0.000), hold 0.051 ns, 0 slew and 0 capacitance violations
  SIGNOFF PASS pua_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS pua_slice_eco: 31 passed; not applicable: rebuilt, levels, faults    (--release)

=====================================  ====================  ====================
Slice figure                           Release 1.1           This run
=====================================  ====================  ====================
Power, fast corner                     73.57 mW              58.03 mW
Clock power (sign-off)                 29.65 mW              14.38 mW
Drop, VDD and VSS                      0.450%, 0.354%        0.253%, 0.254%
Rail, worst (make current-density)     1.068                 0.708
Setup, slow corner                     +0.045 ns             +0.191 ns
Hold, fast corner                      +0.047 ns             +0.047 ns
Cells placed besides fill              24,880                24,882
Cell area                              473,393 um2           446,524 um2
Utilization, spares and banks          61.90%                59.94%
Global-route overflow after repair     373                   187
Clock latency in the views, slow       1.38 to 1.72 ns       1.41 to 1.85 ns
Clock latency in the views, fast       0.63 to 0.84 ns       0.63 to 0.84 ns
Clock pin, slow and fast views         0.218, 0.183 pF       0.278, 0.230 pF
=====================================  ====================  ====================

Top
---

The slice's LEF changed only in its antenna figures, and its views in their
timing, so the top was built again from its floorplan with no change of its
own sources but one (below). It routed clean, and sign-off found one net
without whole parasitics::

  FAIL  parasitics   0 of 3 items passed, 252 s
        fail slow_1p08V_125C: 1 of 27672 loaded nets have no or partial parasitics (unrouted or open?): spare_87_lo0

``spare_87_lo0`` ties the inputs of one spare cluster low. LVS passed, and
the DEF's route joins the tie's pin to every load, but the extracted network
(the flow's SPEF and sign-off's alike) joined the tie's pin to a node from
which no resistor led on: the Metal2 segment from the via on the tie's pin
down to the point where four segments and a via meet was missing. The
router writes every segment as a path of its own, and that segment was the
wire's first path. Routing the net again gave the same wire and the same
open network three times. With that path stored last, in a session that
held only this net's wire, extraction joined every pin (one resistor from
the tie's pin, then the loads).

So the top's detailed-routing hook (``flow/pua_top/post_route.tcl``) now
extracts the routed top in a session of its own, lists every net whose
resistors do not join its pins (``flow/common/open_nets.tcl``), stores each
such wire again with its first path last, shapes unchanged, and extracts
again, failing the stage if any net is still open after three rounds::

  open nets: round 0, 1 nets open after extraction: spare_87_lo0
  open nets: spare_87_lo0 stored again with its first of 17 paths last
  open nets: round 1, 0 nets open after extraction:

``make test-open-nets-fails`` shows the listing finding a hand-written cut
net (``tests/cases/open_net.spef``) and passing a joined one and a net of
one pin. The flow's final SPEF then had no open net, and sign-off passed::

  SIGNOFF PASS pua_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ====================  ====================
Top figure                             top_grid_columns      This run
=====================================  ====================  ====================
Power, slices included                 356.16 mW             294.44 mW
Drop, VDD and VSS                      0.714%, 0.672%        0.675%, 0.617%
Setup, slow corner                     +0.412 ns             +0.243 ns
Hold, fast corner                      +0.042 ns             +0.045 ns
Port skew (ring_clk), clock slew       0.415 ns, 92.8 ps     0.417 ns, 106.1 ps
Cells placed besides fill              29,622                29,635
=====================================  ====================  ====================

Supply current
--------------

``make current-density`` on the two ``--record`` runs, at 1.32 V and 1.25
times the workload's current::

  pua_slice  VDD   Metal1     (   943.27,    582.12)     0.44 um     0.156     0.354   0.50   um  0.708    142688      0
  pua_slice  VSS   Metal1     (   948.01,    404.46)     0.44 um     0.149     0.338   0.50   um  0.676    133150      0
  pua_top    VSS   Metal1     (   612.09,    238.14)     0.44 um     0.144     0.328   0.50   um  0.656    320888      0
  pua_top    VDD   Metal1     (  1272.09,    446.04)     0.44 um     0.201     0.457   0.50   um  0.915    324074      0
  merged     VSS   Metal1     (  2319.98,   2181.12)     0.44 um     0.139     0.316   0.50   um  0.632    217494      0
  merged     VDD   Metal1     (  1414.82,    468.72)     0.44 um     0.158     0.358   0.50   um  0.716    217100      0
  merged grid VDD: 223.1 mA, worst drop 10.31 mV (0.7812% of 1.32 V), 2958 steps, 15 s
  current_density: PASS (worst ratio 0.915 on pua_top VDD Metal1 at (1272.09, 446.04))

Every segment of both levels and of the merged grid is under half the DC
limit. The top's own worst segment (0.915, in the strip) is read from
sign-off's solution of the top alone; on the merged grid the same rail reads
0.716.

Release bars and own scripts
----------------------------

On the same builds (``make release-slice``, ``make release-top``, then
``make handoff``, ``make signoff-scripts-layout`` and
``make signoff-scripts-runs``)::

  SIGNOFF PASS pua_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pua_top: 31 passed; not applicable: frozen, rebuilt, faults
  ir_sum: PASS (slice 0.253% + top 0.675% = 0.928% against 1.6%) on VDD
  flat_timing class out_of_slices hold worst 0.169 total 0.000 failing 0    (fast, func)
  flat_timing class into_slices hold worst 0.167 total 0.000 failing 0      (fast, func)
  flat_timing: PASS
  handoff_views: PASS
  check_spares: PASS (63 clusters, flops 11 to 12 cells under port core_clk, farthest logic cell 97.8 um from a cluster)
  check_spares: PASS (102 clusters, flops 13 to 24 cells under port core_clk, farthest logic cell 100.1 um from a cluster)
  strict antenna: metal, 10 gates marked, 2 over 220, worst 232.8 (Ant.b_Metal4)
  strict antenna: FAIL, 2 gates or markers over the allowance

Every own script passed, with its bad case, but ``make strict-antenna``.
Flat timing met setup (+0.054 ns, slow corner) and hold (+0.045 ns, fast
corner) in both modes. The strict deck's two markers are the two pieces of
one gate at (413.28, 290.26) um, an input of the header SRAM
``u_header_queue0.u_sram.u_macro`` in the strip, ratio 232.8 (168.0 on
Metal3, 63.2 on Metal2), with no diode on its net; the next worst gate is
at 202.6. Run top_grid_columns' worst was 203.5. The top's diodes guard the
slices' pins alone. The gate is ``A_ADDR[6]``'s (net ``net5125``), which
the flow's check reads at 112.5 on Metal3: it leaves out the 10.6 um2 of
Metal2 and 3.8 of Metal3 that the SRAM's LEF gives the pin inside the
macro, and divides by the LEF's gate area of 0.20 um2, where the deck's
63.2 on 10.6 um2 of Metal2 gives about 0.17, so the flow's antenna repair
passes the net. The miss stands in ``signoff/pending``; the
mend, a diode at each header SRAM input, needs the top laid out again.
