top_views
=========

The top rebuilt on the slice views of run slice_spares, written by ``make
slice-abstract`` from sign-off's extraction of each corner with the derates
in their check arcs, each corner in a session of its own, and with its 102
spare clusters: ``make top-finish`` (26 minutes, 8 threads), then ``make
signoff-top`` (``signoff run signoff/pua_top.toml -j 11 --record``). The
top's sign-off fails, so its figures are not kept in ``runs/signoff.csv``,
which still holds release 1.0's top.

Flow
----

The clock script reported the slices' registers against the top's on the
new views, with no delay buffer::

  clock: slow corner: top registers 2.221 ns, slice registers 2.250 ns, 0.029 ns after the top's
  clock: fast corner: top registers 0.909 ns, slice registers 1.021 ns, 0.112 ns after the top's

On release 1.0's views, without parasitics, the same script had read the
slices' registers 0.476 ns (slow) and 0.157 ns (fast) before the top's, so
the views from sign-off's extraction move the slices' insertion by about
0.5 ns at the slow corner, and the top's tree, kept early, now stands within
0.03 ns of the slices' at the slow corner.

Global route had no overflow, detailed routing ended with no violation and
no antenna net, and the 562 lanes and 7 trunk nets were released after it.
``check_trunks``, ``check_lanes`` and ``check_spares`` pass on the final
database::

  check_spares: 102 of 102 spare flops traced to port core_clk, 13 to 15 cells deep
  check_spares: farthest logic cell _14776_ (sg13g2_xnor2_1) at (1508.6, 130.4) um, 103.2 um from cluster 32 at (1595.0, 186.9) um
  check_spares: PASS (102 clusters, flops 13 to 15 cells under port core_clk, farthest logic cell 103.2 um from a cluster)

Sign-off
--------

::

  SIGNOFF FAIL pua_top (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, rebuilt, faults, record

========================  =====================================================
Check                     Result
========================  =====================================================
slack, hold, fast corner  -0.012 ns in both modes, one endpoint of 14,161:
                          ``g_drain[2].u_lane.g_entry[2].beat[75]`` to the
                          scan data pin of ``g_drain[2].u_lane.arrived_beat[57]``
slack, setup              +0.149 ns
clocks, slew              490.8 ps at ``spare_88_flop/CLK`` (at most 150 ps),
                          22 of 6,907 clock pins over, at the typical corner
clocks, port skew         0.293 ns core_clk, 0.410 ns ring_clk (slow corner), within
IR drop                   0.791% (VDD), 0.756% (VSS), within 0.8%
Power                     287.58 mW
DRC (main rules), LVS     pass
========================  =====================================================

The 22 clock pins over the slew limit are 10 spare flops, 9 of them in the
channel clusters (84 to 101; worst 88, 97, 87, 95, 96 and 98) and one in
strip cluster 7, and 12 registers of ``u_bist``, ``u_counters`` and the
header queue. The top's own tree is built below a tap beside the trunk's
root, over the strip, and the channel clusters stand in the rows between
the slices: the tree builder hung their flops on leaf nets shared with
strip registers, which stretched those nets into the channel (read from
the slew list of sign-off's typical corner; the nets themselves were not
traced yet). Release 1.0's top had no register in the channel and no slew miss. The
hold miss is on a scan-data path inside a drain lane, 0.012 ns under the
flow's hold margin.

Flat timing
-----------

``make flat-timing`` on the two sign-off runs (slice_spares and this top)
fails on the same hold path as the top's sign-off (-0.012 ns, fast corner,
both modes) and passes everything else. Its boundary classes, worst slack
in ns:

=======  =====  ===============  ==============  =============  ============
Corner   Mode   Into, setup      Into, hold      Out, setup     Out, hold
=======  =====  ===============  ==============  =============  ============
slow     func   +3.934           +0.667          +4.828         +0.238
slow     shift  +35.601          +0.667          +36.495        +0.238
fast     func   +6.617           +0.149          +6.771         +0.066
fast     shift  +38.284          +0.149          +38.438        +0.066
=======  =====  ===============  ==============  =============  ============

The slices' registers lag the top's by 0.112 ns at the fast corner, and
hold out of the slices is the worst boundary margin (+0.066 ns, against
+0.219 ns in release 1.0, when the slice views read the slices 0.157 ns
early). Balancing the top's tree to the slices would delay the top's
registers by that lag and take the out-of-slices hold margin to about
-0.05 ns, so the clock script keeps the top early (design decision of
part 3 of release 1.1).

Open
----

* The channel clusters' flops need leaf buffers of their own in the channel
  (the top's clock script buffers sink groups already,
  ``shared::buffer_sinks``), or the channel clusters a flop-free make-up,
  which the plan does not allow; the top's hold repair needs the last
  0.012 ns. Both take a new top run.
* The hand-off views check and the release run have not been run on this
  top.
