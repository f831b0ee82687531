Sikasso-PUA integration notes
=============================

``pua_top`` is a hard macro of 2,913 um square with every signal pin on its
south edge. It contains four copies of the hardened partition ``pua_slice``
(``u_slice0`` to ``u_slice3``) and two header SRAMs, routes on Metal2 to
TopMetal1, and takes its supply from the chip's TopMetal2 at six taps per
rail. These notes are for the chip team that places it and for the owners of
its neighbours: the write-buffer manager on the intake lanes, the flash channel
sequencer on the credit port, the drain receivers and the register ring. Port
timing and behaviour are defined in the interface document.

Release 1.3 (run release_1_3, commit 986a346) is the signed-off release.
It carries release 1.2's function in its RTL and a mended top grid, and is
judged with the grid's currents at the fast corner, where every rail of both
levels and of the merged grid is within its current limit (worst 0.914 of
half the DC limit, on the top's own rails; the slice's worst is 0.708).
Release 1.2 (run release_1_2, commit dff0e67) was signed off with the
grid's currents at the typical corner. Each table below names the run that
made it.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/pua_top``
and ``build/handoff/pua_slice`` from the final databases, after both levels
have been signed off. It starts no flow, and it fails unless each sign-off run
read the database that is handed on.

==========================  ===============================================================
File                        Contents and source
==========================  ===============================================================
``NAME.gds``                layout of the final database (the top's merges the slice's)
``NAME.lef``                abstract LEF: every pin, each signal pin's antenna gate and
                            diffusion areas, and obstructions on each used layer
``NAME_slow.lib``           timing view at 1.08 V and 125 C
``NAME_typ.lib``            timing view at 1.20 V and 25 C
``NAME_fast.lib``           timing view at 1.32 V and -40 C
``NAME.v``                  netlist exported by the sign-off run, antenna diodes included
``NAME_slow.spef``          sign-off's extraction at the slow corner (max RC)
``NAME_typ.spef``           sign-off's extraction at the typical corner
``NAME_fast.spef``          sign-off's extraction at the fast corner (min RC)
``NAME_func.sdc``           functional mode, as sign-off reads it
``NAME_shift.sdc``          scan shift mode, as sign-off reads it
``NAME.sdc``                constraints that both mode files source
==========================  ===============================================================

Each Liberty view is written in an OpenROAD session of its own, with only that
corner's libraries loaded, from the constraints without driving cells, and
with sign-off's SPEF of that corner. The view writer leaves the 5% timing
derates out of every arc. A tool that reads the views derates their delay
arcs (clock to output) with its own constraints, but not their setup and
hold arcs, so each input's setup and hold values carry the derates' share of
that input's worst path to a register inside the block, measured with and
without the derates (``ABSTRACT_OCV`` in ``flow/common/abstract_timing.tcl``).
Derate the views' delay arcs as the constraints here do, and leave their
check arcs alone. The slice's SPEF uses ``/`` as its divider, with the
slashes inside names escaped as in the netlist, so that it reads without name
mismatches.

The mode files source ``pua_NAME.sdc`` from their own folder, and it sources
``/opt/signoff/sdc.tcl`` to count port budgets from the mean clock arrival at
the registers. Keep the three files together, and provide that helper or
replace each ``at_mean_arrival`` by ``-clock core_clk`` (or ``ring_clk``) with
the reference pin that it reports.

``make handoff-views`` links the top from the slice's LEF and Liberty alone,
times it with the top's SPEF at the slow and fast corners in both modes, and
compares every class of path that both see with flat timing of the two
netlists. The result is recorded in ``runs/handoff_views.rst``.

Pin order
---------

Every port is on the south edge. The groups run from west to east in the order
below, and within a group the pins follow the listed order, with the bits of a
bus in ascending order from west to east.

=====  =====================  ==================================================================
Group  Interface              Pins, west to east
=====  =====================  ==================================================================
1      drain lane 0           ``dr0_valid``, ``dr0_ready``, ``dr0_last``, ``dr0_data[0]`` to ``[127]``
2      drain lane 1           as lane 0
3      intake lane 0          ``in0_valid``, ``in0_ready``, ``in0_desc[0]`` to ``[63]``
4      intake lane 1          as lane 0
5      intake lane 2          as lane 0
6      intake lane 3          as lane 0
7      credit return          ``cr_valid``, ``cr_dies[0]`` to ``[31]``
8      clocks and resets      ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
9      register ring          ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``,
                              ``ring_out_data[0]`` to ``[15]``
10     test                   ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[20]``,
                              ``scan_out[0]`` to ``[20]``
11     drain lane 2           as lane 0
12     drain lane 3           as lane 0
=====  =====================  ==================================================================

The positions below are generated from the top's hand-off LEF by
``scripts/pin_table.py`` (``make pin-table`` after ``make handoff``), and the
generated file is committed with its generator. Every pin is a 0.2 by 1.0 um
rectangle on Metal4 at the die edge.

.. include:: pins.rst

Clocks
------

``core_clk`` (8.333 ns) and ``ring_clk`` (25 ns) are asynchronous to each
other, and both run at 40 ns in scan shift. The top's own tree is built
below a tap beside the trunk's root, for the top's registers only. The
trunk from the ``core_clk`` pin to the four
slice clock pins is the top's own net, drawn on Metal4 and Metal5 at twice
the minimum width and spacing and ending in a ``sg13g2_buf_16`` right under
each slice clock pin (run top_clock_trunks). Each slice's clock pin sees
only that buffer's straight Metal4 stub. The latencies are measured from
the clock pin with propagated clocks and no source latency.

Latency in ns, from the sign-off runs of top_sram_diodes (the top's port
registers, sign-off's clocks check) and slice_clock_buffers (the slice):

=============================================  ======  =======  ======
Clock and point                                Slow    Typical  Fast
=============================================  ======  =======  ======
``core_clk``, mean at the top's port           2.083   1.336    0.917
registers
``ring_clk``, mean at the top's port           1.049   0.666    0.443
registers
``core_clk``, mean at the slice's registers,   2.451   1.510    0.979
slice alone
=============================================  ======  =======  ======

The slice's tree is built of ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8``
levels below an ``sg13g2_buf_16`` root (run slice_clock_buffers). Its own
sign-off drives its clock pin with an ``sg13g2_buf_2``, as it does every
input, so the slice-alone figure includes that weak driver's delay into
the pin's 0.28 pF (slow view). Inside the top a ``sg13g2_buf_16`` drives the pin,
so the slice's registers there see the clock earlier than the slice's own
figure suggests.

The trunk delivers ``core_clk`` to the slices' clock pins at the times
below, late and early with the 5% derates, as timed on the hand-off views
(``make handoff-views`` in run top_sram_diodes):

=========  ==================  ==================
Slice      Slow, late/early    Fast, late/early
=========  ==================  ==================
u_slice0   0.650 / 0.589       0.275 / 0.249
u_slice1   0.718 / 0.650       0.337 / 0.305
u_slice2   0.719 / 0.650       0.337 / 0.305
u_slice3   0.651 / 0.589       0.276 / 0.249
=========  ==================  ==================

The top's port registers lie within sign-off's 0.5 ns window of their mean
arrival at every corner (0.182 ns at the slow corner), and flat timing of
both levels meets setup (+0.051 ns, slow corner) and hold (+0.050 ns, fast
corner) at both corners and in both modes (run top_sram_diodes).

The top's clock script keeps the top's tree early and adds no delay buffer
(``flow/pua_top/clock.tcl``). It reports the slices' mean register arrival
against the top's: on the slice views written from sign-off's extraction
(the views of run slice_clock_buffers, in the top's clock-tree stage of run
top_sram_diodes), the slices' registers see ``core_clk`` 0.247 ns (slow)
and 0.164 ns (fast) after the top's; on release 1.1's slice it was 0.073 ns
and 0.129 ns. The decision comes from flat timing of
release 1.0's boundary classes: at the fast corner hold into the slices was
+0.159 ns and out of them +0.219 ns, setup more than 4 ns either way, so
delaying the top's tree by about 0.2 ns at the fast corner would leave about
0.02 ns out of the slices, and staying early keeps the larger worst margin.
Flat timing of run top_sram_diodes (``make flat-timing`` on the sign-off
runs of both levels) gives the boundary classes below, worst slack in ns:

=======  =====  ===============  ==============  =============  ============
Corner   Mode   Into, setup      Into, hold      Out, setup     Out, hold
=======  =====  ===============  ==============  =============  ============
slow     func   +4.316           +0.656          +4.498         +0.607
slow     shift  +35.983          +0.656          +36.165        +0.608
fast     func   +6.738           +0.161          +6.669         +0.179
fast     shift  +38.405          +0.161          +38.336        +0.179
=======  =====  ===============  ==============  =============  ============

The worst boundary margin is hold into the slices at the fast corner,
+0.161 ns, where the slices' registers lag the top's by 0.164 ns. Delaying
the top's tree by that lag would raise hold into the slices to about
+0.33 ns and take hold out of them (+0.179 ns) to about +0.02 ns, so the
top stays early. The earlier builds gave the same decision: run top_setup_margin
+0.155 ns out of the slices and +0.186 ns into them, run top_stripe_ends
+0.163 ns out of the slices and +0.175 ns into them, and run top_views
(with the flow's hold margin at 0.03 ns) +0.066 ns and +0.149 ns.

Port budgets
------------

Budgets count from the mean clock arrival at the top's registers. Every input
is driven by an ``sg13g2_buf_2``, and every output is loaded with 15 fF. The
functional budgets also hold in scan shift.

===================================================  ============  =================  =================
Ports                                                Clock         Input delay (max)  Output delay (max)
===================================================  ============  =================  =================
``in{L}_valid``, ``in{L}_desc``                      ``core_clk``  3.3 ns
``in{L}_ready``                                      ``core_clk``                     3.3 ns
``cr_valid``, ``cr_dies``                            ``core_clk``  4.2 ns
``dr{L}_ready``                                      ``core_clk``  3.75 ns
``dr{L}_valid``, ``dr{L}_data``, ``dr{L}_last``      ``core_clk``                     3.75 ns
``ring_in_valid``, ``ring_in_data``                  ``ring_clk``  11.25 ns (45%)
``ring_out_valid``, ``ring_out_data``                ``ring_clk``                     11.25 ns (45%)
``test_mode``, ``scan_en``, ``scan_in[19:0]``        ``core_clk``  25% of the period
``scan_out[19:0]``                                   ``core_clk``                     25% of the period
``scan_in[20]``, ``scan_out[20]``                    ``ring_clk``  25% of the period  25% of the period
``core_rst_n``, ``ring_rst_n``                       none          8.0 ns max delay
===================================================  ============  =================  =================

Every minimum delay is 0 ns.

Slice boundary
--------------

Inside the top, each slice boundary is registered on both sides. The slice's
own constraints give the outside part of each port path, the top's register
and the channel wire, 70% of the period (5.833 ns). The slice drives each
output through a buffer, and 12 spare bits are tied. Each north-slice pin
gets a top repeater (``sg13g2_buf_4``) within a few rows of the pin in the
channel, and each lane then runs on its own TopMetal1 column over the south
slice to a receiver in the strip. A slice output therefore drives only a
stub, to its repeater or for a south slice to the strip.

=============================  ==========================================
Slice output                   Value
=============================  ==========================================
Load budget (slice SDC)        234 fF on every output
Stub at the top, estimated     5.9 to 14.3 fF (run top_lane_stage)
Stub wire, extracted           0.4 to 3.3 fF (run top_lane_stage)
Input drive (slice SDC)        ``sg13g2_buf_2``
=============================  ==========================================

The load budget is the median lane load before the lane stage, and the
slice's drivers are sized for it, so they keep margin for the stub.

Each slice pin's antenna areas are stated in the slice's LEF: the gate area
that its net reaches inside the slice (``ANTENNAGATEAREA``) and the
diffusion of its drivers and diodes (``ANTENNADIFFAREA``), read from the
slice's routed database. The slice contains 511 ``sg13g2_antennanp`` diodes
(run slice_clock_buffers): 378 from its own repair, two in each of its 63
spare clusters, and 7 on the bank inputs whose antenna ratio reaches 200
once the bank's own metal, which its LEF states, is counted. At the top, each slice input has a diode in the row
under its pin, each top gate that a slice output drives has one beside
it, and each driven input of the header SRAMs has one in the row under it
(1,276 in all), and antenna repair runs on the top's own nets after
global and after detailed routing (run top_sram_diodes). If you place the slice
elsewhere, protect its pins in the same way, because most slice inputs have
no diode inside.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released by a synchronizer in its own domain, and each
slice has its own synchronizer for ``core_rst_n``. A domain leaves reset on the
second rising edge of its clock after its pin rises. What a reset of one
domain alone does at the ports is given in the interface document. The flash
channel sequencer and the drain receivers must share ``core_rst_n`` with the
block.

Test and scan
-------------

Scan is mux-D, with ``test_mode`` high to turn the clock gates on and to take
every reset from its pin, and ``scan_en`` high to shift. Shift runs both clocks
at 40 ns (25 MHz). Every chain stays within one clock domain.

========  ===================  ============  ==============================
Chains    Scan ports           Clock         Flops per chain
========  ===================  ============  ==============================
0 to 3    ``scan_in[3:0]``     ``core_clk``  925 (``u_slice0``)
4 to 7    ``scan_in[7:4]``     ``core_clk``  925 (``u_slice1``)
8 to 11   ``scan_in[11:8]``    ``core_clk``  925 (``u_slice2``)
12 to 15  ``scan_in[15:12]``   ``core_clk``  925 (``u_slice3``)
16 to 19  ``scan_in[19:16]``   ``core_clk``  1650, 1650, 1650, 1649 (top)
20        ``scan_in[20]``      ``ring_clk``  206 (top, ring domain)
========  ===================  ============  ==============================

Chain ``n`` leaves on ``scan_out[n]``. The chain lengths were traced on the
final netlists of run ``top_sram_diodes`` by
``scripts/scan_shift.tcl``, which shifted a pattern through every chain
(3,348 shifts at 40 ns).

BIST
----

Every SRAM runs March C- under a BIST controller, four slice targets and the
header queue. You start a run by writing 1 to a bit of ``BIST_START``
(register 0x05 of ring node 0x15, bits 3:0 for the slices, bit 4 for the
header queue) and read the result from ``BIST_STATUS`` (register 0x10, three
bits per target). A start is refused unless the target is empty, so run BIST
while no traffic is held in the block. ``BIST_STATUS`` shows the result of a
slice run between 2,560 and 2,760 core cycles after the write acknowledge of
its start, and that of the header queue between 7,680 and 7,880. The status
codes and the rules for a start are given in the interface document.

Supply
------

The chip feeds the block's TopMetal2 straps at six taps per rail, three across
and two up. The taps are given to sign-off as the top's power sources. The
grid is judged at the kit's fast corner (1.32 V, -40 C), the top of the
supply range, where the workload draws the most. The current at each tap is
solved on the merged grid of the top and its four slices at the workload's
power there (294.47 mW, every slice filling and draining, 223.1 mA a rail),
and is given at 1.25 times that as well.

Taps and currents, run top_sram_diodes (``make current-density``):

====  ============  ============  ===============  =================
Rail  x (um)        y (um)        Workload (mA)    1.25 times (mA)
====  ============  ============  ===============  =================
VDD   349.56        836.34        40.85            51.06
VDD   1456.50       836.34        46.33            57.91
VDD   2563.44       836.34        40.69            50.86
VDD   349.56        2316.34       30.34            37.93
VDD   1456.50       2316.34       34.65            43.32
VDD   2563.44       2316.34       30.22            37.77
VSS   349.56        816.34        39.51            49.38
VSS   1456.50       816.34        48.91            61.13
VSS   2563.44       816.34        39.45            49.31
VSS   349.56        2336.34       29.56            36.95
VSS   1456.50       2336.34       36.21            45.26
VSS   2563.44       2336.34       29.45            36.82
====  ============  ============  ===============  =================

Static IR drop must stay within 2% per rail at 1.25 times the workload's
power. Drop is linear in current, so the limit at the workload's power is 1.6%,
shared as 0.8% in the slice and 0.8% at the top, because the levels' drops add.

Drops at the workload's power, fast corner, runs slice_clock_buffers (slice)
and top_sram_diodes:

=====================================  =======  =======
Analysis                               VDD (%)  VSS (%)
=====================================  =======  =======
Slice, its own sign-off                0.253    0.254
Top, its own sign-off                  0.676    0.614
Sum of the levels (``make ir-sum``)    0.928    0.868
Merged grid, one solution              0.782    0.761
=====================================  =======  =======

Every supply stripe, strap and via must carry less than half the DC current
limit of the technology LEF at 1.25 times the workload's current. The worst
segment of each grid, run top_sram_diodes (``make current-density``):

==========  ====  ======  ==================  ============  ==========
Grid        Rail  Layer   Location (um)       Current (mA)  Of limit
==========  ====  ======  ==================  ============  ==========
Slice       VDD   Metal1  943.27, 582.12      0.156         0.708
Slice       VSS   Metal1  948.01, 404.46      0.149         0.676
Top         VDD   Metal1  1272.09, 446.04     0.201         0.914
Top         VSS   Metal1  612.09, 238.14      0.147         0.670
Merged      VDD   Metal1  1414.82, 468.72     0.157         0.716
Merged      VSS   Metal1  592.66, 2181.12     0.139         0.632
==========  ====  ======  ==================  ============  ==========

The limit is 0.5 mA per um of width for these 0.44 um rails. The merged grid
runs at the top's coordinates. Every segment is within the limit. The
top's worst segment lies in the strip; on the merged grid, which feeds it
from the slices' straps as well, that rail reads 0.716.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late
functional fix can be made on the metal and via layers alone (Metal1 to
TopMetal1). A cluster contains the cells below, 190.5 um2 in all, and its
instances are named ``spare_N_PART``.

====================  =====  =======================================
Cell                  Count  Use
====================  =====  =======================================
``sg13g2_inv_1``      2      inverters
``sg13g2_nand2_1``    2      NAND2
``sg13g2_nor2_1``     2      NOR2
``sg13g2_a21oi_1``    1      AOI21
``sg13g2_o21ai_1``    1      OAI21
``sg13g2_xor2_1``     1      XOR2
``sg13g2_mux2_1``     1      MUX2
``sg13g2_buf_4``      1      buffer of drive 4
``sg13g2_dfrbp_1``    1      flop with asynchronous reset
``sg13g2_antennanp``  2      antenna diodes for the fix's new wires
``sg13g2_tielo``      3      ties of the cluster's 24 inputs, 8 each
====================  =====  =======================================

Every input is tied low by the cluster's own tie cells (nets
``spare_N_lo0`` to ``spare_N_lo2``), and every output and diode pin is
open. The gates, tie cells and diodes are ``dont_touch``, so the flows'
repair and the slice's timing ECO leave them. The flop is not, because the
tree builder stops on a ``dont_touch`` sink. Its D and RESET_B are tied low,
and its clock pin was put on ``core_clk`` before the tree was built, so it
hangs under a leaf buffer of the tree like every other register and a fix
can use it without touching the tree. The spare flops are no scan flops and
stand on no chain.

The clusters stand on a grid of tiles of at most 140 um over the regions
where each level's logic stands, one cluster a tile: in the slice, the two
bank channels and the band south of the banks; at the top, the strip and the
channel rows that hold the lane repeaters. None stands in a side margin, a
macro halo, on the trunk's path or on a lane repeater's stub.
On the final databases (``make check-spares``), no logic cell stands farther
than 97.8 um from a cluster in the slice and 100.1 um at the top (run
top_sram_diodes), and the spare flops hang 11 to 12 cells
(slice) and 13 to 24 cells (top) under ``core_clk``. At the top, the 18
flops of the channel clusters hang on a feed of their own: a chain of 11
buffers up the west side margin and along the channel between the slice
rows, with the channel's own tree under its last buffer, since no cell can
stand on a slice (``flow/pua_top/clock_sinks.tcl``). Sign-off's clock slew, the worst
clock pin of the whole tree, is 114.7 ps in run top_sram_diodes (at most
150 ps), at a drain lane's beat register. The tables below are generated from the final databases of runs
slice_antenna_macros and top_antenna_macros, which release 1.1 repeated
byte for byte, by ``make spare-table`` and give each cluster's centre.

.. include:: spares_slice.rst

.. include:: spares_top.rst

Release 1.2's metal-only fix (runs top_fix and release_1_2, built at commit
ca2b636) took 11 spares of the top and 3 of its
cluster diodes, and no slice spare: the A21OI of clusters 22, 24, 36 and 59,
the inverters ``spare_23_inv0``, ``spare_24_inv0``, ``spare_36_inv1`` and
``spare_59_inv1``, ``spare_54_nor0``, ``spare_54_inv0`` and the tie cell
``spare_54_tie0`` (whose net now also ties ``ID`` bit 0's former decode
input), and the diodes ``spare_23_dio0``, ``spare_54_dio1`` and
``spare_59_dio1``. Each drain lane's NOR2 that forms (not ``in_unit``) and
the header queue's valid now reads ``in_unit`` OR (``dr_valid`` AND
``dr_last``) on its ``in_unit`` input; ``ID`` bit 1 takes the address-0
decode through a NOR2 and an inverter. The other 1,720 spare cells of the top
and all 1,071 of the slice remain, every one of the top's 102 clusters keeps
its flop, buffer, XOR2, MUX2 and both NAND2, and ``make
check-spares`` with ``TOP_SPARES_USED`` naming the taken ones passes on the
patched top (runs top_fix and release_1_2). Release 1.3 carries that
change in its RTL, and every spare of both levels is free.

A metal-only fix goes as follows (``flow/pua_top/eco_fix.py`` is the one of
release 1.2, kept in the tree outside the build and run at commit ca2b636). It adds no cell, moves none and changes no fill, so sign-off's
frozen check can hold the base layers, placement and clock tree.

1. Synthesize the changed RTL, then find in the final netlist the gate
   input through which the changed condition must pass, and check that no
   other function uses that net. No tool computes the patch. Prefer a
   formulation that changes few existing nets with many pins: each net whose
   pins change is routed again as a whole, and its old pins are reached
   anew.
2. Take spares of the nearest clusters whose pins no other net's Metal2
   covers. Clear ``dont_touch`` on each spare, tie net and diode you take,
   because odb refuses to disconnect a ``dont_touch`` cell, and put it back
   afterwards.
3. In the same edit, join a cluster diode beside the receiving gate of every
   new connection longer than about 100 um; a diode joined after routing
   has no wire.
4. Route only the nets whose pins changed, with their wires destroyed (the
   router routes a net with a wire as it stands and joins no new pin to
   it). Hold every other net, clocks, trunk and lanes included, as a
   special net: give it its wire's shapes as special wires, its patches
   included, detach its own wire until routing ends, and remove its old
   global-route guides. odb's wire path iterator passes over the patches
   (the small rectangles that the router adds beside vias for the minimum
   area), so read them from the wire's encoding: without them the router
   routed beside patches it did not see and left three Metal2 spacing
   errors (run top_fix). Remove the database's pin access points first: the
   detailed router stops on those of the base route when it writes its own.
5. After routing, show that every held wire equals the start, patches
   included, that each changed net reaches all its pins, and that
   ``check_antennas`` passes, and run the router's rule check
   (``drt::check_drc``) in a session of its own on the written database,
   where every net is a plain routed net again. A marker on a changed net
   stops the stage.
6. Write the result as ``6_1_fill.odb`` of a new ``FLOW_VARIANT``, with the
   base ``.sdc`` files, and run the flow's ``do-6_final.sdc do-6_report
   do-gds`` for that variant.
7. Sign the fix off with a ``[frozen]`` table whose ``start`` is the base
   final database and whose ``keep`` holds ``base_layers``, ``placement``,
   ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, with
   goals of 0 on cells added, removed, moved and resized and the count of
   changed nets on nets rerouted, and the new synthesized netlist as
   ``files.synth``. Run the spare check with the taken spares named, and at
   the top ``make check-trunks check-lanes`` again.

Neighbour duties
----------------

* The flash channel sequencer and the drain receivers share ``core_rst_n``
  with the block. After a core reset the sequencer advertises every free
  program slot of each die as credits, and keeps at most 15 credits
  outstanding per die. Credits offered during the reset are ignored.
* A drain receiver takes a unit as 25 beats ending with ``dr{L}_last``. It
  may hold ``dr{L}_ready`` low at any time. A lane held low for long stops that
  slice's drains and backs its intake up to the pins.
* From release 1.2 a drain receiver can count on one idle cycle, with
  ``dr{L}_valid`` low, after every taken beat with ``dr{L}_last``, and it
  switches its page buffer in that cycle. Release 1.1 gives no such cycle, and
  its next header can follow the last beat directly.
* The write-buffer manager counts on a descriptor reaching its slot-map write
  within six cycles of its acceptance when no other lane targets its slice.
  Sectors accepted before a core reset are lost, so it must resend what the
  block had not drained.
* Sectors of one stream keep their order only within one lane. Send a stream
  on one lane when its order matters.
* The register ring addresses the block as node 0x15.
* ``test_mode`` and ``scan_en`` must be held low in functional use.

Open items
----------

Release 1.3 is signed off: one ``make signoff`` from a clean checkout of
commit 986a346 (run release_1_3) gave SIGNOFF PASS with the release bars at
both levels at the fast corner, and every own script passed. Release 1.2
passed sign-off with the release bars at the typical corner.
What stays open:

* 314 of the top's 341 inputs (run top_sram_diodes) reach no diffusion inside the block (its LEF
  states each pin's gate and diffusion areas): protect them at the chip's
  level, as the chip's own antenna check will ask.
