release_1_0
===========

Both levels were built again from an empty ``build/`` on a new machine,
with every closure stage in the flow: the slice's timing ECO, and at the
top the lane stage, the drawn clock trunk, the supply columns across the
channel and the antenna repair. The slice was signed off and handed on, and
the top was routed twice, because the first build carried a naming fault of
the trunk stage that its later fix removes.

Slice
-----

``make slice-final`` rebuilt the base slice, extracted it as sign-off does
and ran the ECO (``make slice-eco``), which repeated run slice_eco line for
line::

  slice eco: start, sign-off parasitics: setup -0.947 ns (TNS -1.964), hold 0.037 ns, 4 slew and 1 capacitance violations
  slice eco: after hold repair: setup 0.052 ns (TNS 0.000), hold 0.051 ns, 0 slew and 0 capacitance violations
  slice eco: 22 cells added, 0 removed, 13 resized, 13 moved

``make signoff-slice`` (``signoff run signoff/pua_slice_eco.toml -j 6
--record``) passed every check::

  SIGNOFF PASS pua_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===========================
Figure (sign-off of the ECO'd slice)   Value
=====================================  ===========================
Setup, slow corner                     +0.100 ns
Hold, fast corner                      +0.051 ns
Slew, capacitance, fanout              no pin over its limit
DRC (862 rules, main and extra)        0, in 54 minutes
LVS                                    clean, no open or short
IR drop, VDD and VSS                   0.372% and 0.448%
Power at the workload                  55.66 mW
Mutants, all and control               28 of 30, 19 of 20
Coverage, lines and branches           100%, 100%
Cell area                              454,805 um2
Die                                    1,190.64 um square, 1,417,620 um2
=====================================  ===========================

``make bist-gate-slice`` ran BIST on the ECO'd netlist and passed (2,745
core cycles).

Top, first build
----------------

The first build, at commit 491db74, routed in 75 minutes on 8 threads: no
global-route overflow, no detailed-route violation after the antenna
rounds, all 562 lanes and the 7 trunk nets released after detailed routing
(``check_lanes`` and ``check_trunks`` pass). Global routing put 1,100
diodes at the slice pins, and the repair rounds after global and detailed
routing 137 more::

  diodes: 1100 diodes, 420 under slice inputs and 680 beside gates that slice outputs drive, 0 pins already protected
  [INFO GRT-0096] Final congestion report:
  Total          2156628        294946           13.68%             0 /  0 /  0
  [INFO ANT-0002] Found 0 net violations.
  lane wires: 562 lanes released as ordinary nets
  trunk wires: 7 trunk nets released as ordinary nets

Its sign-off failed on the clock tree's names. The trunk stage had named
the group buffers of the top's ungated registers like their nets
(``clock_plain_0`` to ``clock_plain_11``), so extraction gave those 12 nets
no parasitics, and the gate-level netlist could not be read, which stopped
the IR and gate-level checks::

  fail slow_1p08V_125C: 12 of 27202 loaded nets have no or partial parasitics (unrouted or open?): clock_plain_0, ...
  error run: yosys exited with 1: .../layout/final.v:66804: ERROR: Cannot add cell `\clock_plain_0' because a signal with the same name was already created

The first buffers of the compact trees behind those groups drove 16 or 32
(31 pins over the fanout limit of 8). Both faults are fixed in commit
f09983d of run top_clock_trunks, which the second build takes.

Top, second build
-----------------

The second build, at commit 039051c, ran again from the clock tree on the
same placement. Its tree splits every clock buffer's loads to at most 8 and
names no buffer like a net. It routed with no global-route overflow, and
detailed routing reached no violation in 47 minutes, antenna rounds
included (54 diodes from repair after global routing, 75 in the rounds after detailed routing)::

  clock: after the tree, slow corner: top registers 2.160 ns, slice registers 1.737 ns, gap -0.423 ns
  clock: after the tree, fast corner: top registers 0.886 ns, slice registers 0.749 ns, gap -0.137 ns
  Total          2156628        296645           13.76%             0 /  0 /  0
  [INFO ANT-0002] Found 0 net violations.
  check_trunks: PASS (7 nets, 2186.8 um)
  check_lanes: PASS (562 lanes on their columns)

``make signoff-top`` then signed the second build off with every check, at
8 jobs:

::

  PASS  lvs          11 of 11 items passed, 2289 s
  FAIL  drc          3 of 16 items passed, 3347 s
  OPEN  ir           0 of 2 items passed, 1502 s
          fail drop/VSS: 0.8975 % (at most 0.8), 10.8 mV at diode_u_slice3_in_desc_32_ (1609.68, 464.94)
          fail drop/VDD: 0.83867 % (at most 0.8), 10.1 mV at diode_u_slice3_in_desc_46_ (1550.64, 468.72)
  OPEN  electrical   17 of 19 items passed, 314 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold5190/X 307.5 fF (at most 300)
  SIGNOFF FAIL pua_top (not signed off): 22 passed; failed: routing, antenna, drc, slack, clocks, levels; open: ir, electrical

Routing, antenna, slack, clocks and levels failed only on pending rows under
which nothing failed any more, and those rows are removed.

==========================================  ==================  ==================
Figure, sign-off of the routed top          top_layer_rc        second build
==========================================  ==================  ==================
Setup, slow corner                          -0.093 ns (2)       +0.093 ns
Hold, fast corner                           -0.014 ns, 2 ports  +0.009 ns
Pins over the slew limit                    65                  0
Pins over the load limit                    0                   1 (307.5 fF)
Clock buffer fanout over 8                  1                   0
Port skew, core_clk, slow corner            0.764 ns            0.159 ns
Clock slew, typical corner                  422 ps              91.4 ps
Nets over an antenna rule                   695                 0
Wires above TopMetal1                       3 lanes             none
IR drop, VDD and VSS                        0.819%, 0.944%      0.839%, 0.898%
DRC markers (main rules)                    0                   421
LVS                                         clean               clean
Mutants, all and control                    30/30, 20/20        30/30, 20/20
Power at the workload                       271.4 mW            271.9 mW
==========================================  ==================  ==================

The own scripts on the second build:

=========================  ======================================================
Script                     Result
=========================  ======================================================
``make flat-timing``       PASS: setup +0.085 ns (slow, func), hold +0.009 ns
                           (fast), both corners and modes
``make scan-shift-final``  PASS: 4 slice chains of 925 flops, 21 top chains
``make bist-gate-slice``   PASS, 2,745 core cycles
``make bist-gate-top``     PASS, 7,920 core cycles
``make strict-antenna``    PASS: 18 gates marked, none over 220, worst 217.4
``make check-trunks``      PASS: 7 nets, 2,186.8 um
``make check-lanes``       PASS: 562 lanes on their columns
``make ir-sum``            PASS: 1.211% (VDD) and 1.346% (VSS) against 1.6%
``make current-density``   FAIL: 33 top Metal1 rail segments over the limit in
                           the strip's top rows (worst 1.692), merged grid
                           1.311, slice 0.973
=========================  ======================================================

What the builds show
--------------------

The lane stage, the drawn trunk, the antenna repair and the routing range
hold on the full build: no slew miss, no clock miss, no antenna net, no
wire above TopMetal1, and flat timing of both netlists meets setup and
hold. The top's tree is 0.423 ns later than the slices' registers at the
slow corner and 0.137 ns at the fast one, and ``clock.tcl`` can only add
delay, so the balance is not reached. Flat timing still holds with that
skew, at +0.009 ns of hold.

Three misses are left at the top. The DRC markers come from the supply
grid, where the top's TopMetal1 columns over the south slices reach into
the strip beside the strip's own stripes and both drop a via stack onto the
same Metal1 rail 2.08 um apart::

  fail rule/V1.a: 50 of '5.19. V1.a : Min. and max. Via1 width: 0.19 µm' at (359.95, 453.60) in pua_top, ...
  fail rule/TV2.a: 6 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (818.71, 457.32) in pua_top, ...
  fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (2545.32, 437.98) in pua_top

The drop is over the top's share at the top of the strip under the
vertical channel, where the diodes, trunk cells and lane receivers sit in
the two rows that the strip's stripes no longer reach (the south slices'
halos run 14 um into the strip). The design-loop estimate of run top_supply
(0.670% and 0.694%) left those rows' cells out. One delay cell on a BIST
address line drives a header SRAM 307.5 fF away.

Not run
-------

The hand-off views were not written from these databases, so ``make
handoff``, ``make handoff-views`` and ``make pin-table`` were not run on
them.

``make pictures`` redrew the routed pictures of both levels from these
databases. Its floorplan picture of the top (``scripts/floorplan_picture.py``)
draws each slice's banks as bars across the whole slice row and finds only
452 TopMetal1 segments in the routed DEF, none of them on the released
lanes, so that picture is wrong and is not committed.

Afterwards
----------

Run top_grid_feet mended the top's three misses in the flow (the grid's
feet, a foot under each south slice's supply columns, and a buffer behind
each delay cell on a long net) and routed the top again on this run's
slice, which stays the slice of release 1.0. That run's top passed
sign-off and is the top of release 1.0.
