top_grid_feet
=============

The top was built again on the slice of run release_1_0 (the ECO'd slice,
SIGNOFF PASS), with three changes at commit c86d671, all found by reading
the sign-off reports of release_1_0:

* The supply grid's column feet under the south slices no longer drop a via
  stack or a TopVia2 array where a strip stripe of their own net already
  does, and are shortened from below until they keep the TopMetal1 spacing
  at their corners too (``flow/pua_top/pdn_channel.tcl``). Every one of the
  421 DRC markers of release_1_0 lay at two via stacks 2 um apart on one
  Metal1 rail, whose cuts merge, or at the one foot whose corner stood
  1.2 um from a header stripe.
* A foot under each of the south slices' own supply columns (columns 11 and
  13 of each repeat, which the lanes keep free) feeds the strip's top two
  rows. The south slices' halos keep the strip's stripes out of those rows,
  so the top's own feet, one a net every 150.88 um, fed them alone: there
  the drop peaked (0.839% VDD, 0.898% VSS) and 33 Metal1 rails broke the
  current limit.
* After hold repair at global routing, a delay cell whose net spans more
  than 400 um drives it through a ``sg13g2_buf_4`` beside itself
  (``flow/pua_top/global_route.tcl``). In release_1_0 one such cell,
  ``hold5190`` on ``bist_address[4]``, drove 1.13 mm and 307.5 fF against
  its 300 fF limit, because repair_design runs before hold repair.

Design loop
-----------

``make top-ir`` draws the grid again with the flow's own scripts on the
signed-off top of release_1_0 and solves it with sign-off's instance powers
and taps. Two faults of the script were found and fixed on the way: the
slices' grids name their instances, which pdngen reads as a pattern, so the
trunk buffers beside the slice clock pins (``clock_u_slice0`` and the rest)
took a slice grid and stopped pdngen (PDN-0185); and renaming them for the
grid lost their power, with that of every lane buffer and diode named after
a slice. With the names restored after the grid, the loop reproduced
release_1_0's sign-off to the digit, and the new grid passed::

  base (grid of release_1_0):
  top_ir: VDD worst drop 10.06 mV (0.839%) at diode_u_slice3_in_desc_46_ (1550.6400, 468.7200)
  top_ir: VDD strip's top rows: busiest Metal1 segment 0.2865 mA at 1.25 times, 1.302 of the limit, at (1638.30, 468.00)
  top_ir: VSS worst drop 10.77 mV (0.898%) at FILLER_120_3336 (1611.6000, 464.9400)
  top_ir: VSS strip's top rows: busiest Metal1 segment 0.3722 mA at 1.25 times, 1.692 of the limit, at (1457.61, 464.00)
  new grid:
  pdn_channel: 32 columns cross the channel between the slice rows and 32 the one under the south slices, 25 feet stand under the slices' own columns, with 349 rail drops
  top_ir: VDD worst drop 9.17 mV (0.764%) at clock_split_buffer_88 (2344.5600, 241.4120)
  top_ir: VDD strip's top rows: busiest Metal1 segment 0.1944 mA at 1.25 times, 0.884 of the limit, at (1496.88, 468.00)
  top_ir: VSS worst drop 8.44 mV (0.703%) at FILLER_60_4996 (2408.6400, 238.1400)
  top_ir: VSS strip's top rows: busiest Metal1 segment 0.2039 mA at 1.25 times, 0.927 of the limit, at (1411.77, 464.00)
  top_ir: PASS

The feet under the south slices went from 17 to 32, since a foot that came
within the spacing of a strip stripe was left out before and is now
shortened instead. A probe of the new grid for TopMetal1 shapes closer than
1.64 um and for Via1 arrays of two stacks that overlap on one rail found the
corner and the ten stack pairs of release_1_0 on the old grid and nothing on
the new one. The delay-cell rule, tried on the global-route database of
release_1_0 with a stub repair, buffered four delay cells, ``hold5190``
among them, which then drove only the buffer.

Flow
----

``make top-finish`` rebuilt the top from the floorplan in 73 minutes
(8 threads from the clock tree on): no global-route overflow, 229 hold
buffers and four delay-cell buffers after global routing, no detailed-route
violation after 2,164 s, no antenna net after the repair rounds (50 diodes
after global routing, 60 after detailed routing, on top of the 1,100 at the
slice pins)::

  global_route: 4 delay cells drive their long nets through a buffer
  Total          2155595        296586           13.76%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  lane wires: 562 lanes released as ordinary nets

Sign-off
--------

``make signoff-top`` (``signoff run signoff/pua_top.toml -j 8 --record``)
passed every check and ended in FAIL only on the three pending rows under
which nothing failed any more (``pua_top:drc``, ``pua_top:electrical``,
``pua_top:ir``), which were then removed::

  FAIL  electrical   19 of 20 items passed, 440 s
          fail pending/*: nothing fails under the pending row pua_top:electrical: remove the row
  FAIL  ir           2 of 3 items passed, 1840 s
          fail pending/*: nothing fails under the pending row pua_top:ir: remove the row
  FAIL  drc          3 of 4 items passed, 3415 s
          fail pending/*: nothing fails under the pending row pua_top:drc: remove the row
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pua_top (not signed off): 27 passed; failed: ir, drc, electrical; not applicable: frozen, rebuilt, faults, record

======================================  ==========================================
Figure (sign-off of the top)            Value
======================================  ==========================================
Setup, slow corner                      +0.076 ns (``in1_valid`` to ``in_ready``)
Hold, fast corner                       +0.014 ns; +0.149 ns at the slow corner
Slew, capacitance, fanout               no pin over its limit
Port skew, core_clk and ring_clk        0.166 ns and 0.410 ns (slow corner)
Clock slew                              94.9 ps (at most 150)
DRC (590 rules, main)                   0, in 57 minutes
LVS                                     clean: 514,303 instances, 27,519 nets
Antenna, routing                        no net; nothing above TopMetal1
IR drop, VDD and VSS                    0.762% and 0.697% (share 0.8%)
Power at the workload                   271.86 mW
Mutants, all and control                30 of 30, 20 of 20
Cells of its own                        27,618 placed, 714,647 um2
======================================  ==========================================

The worst drops lie under the header SRAMs (``clock_split_buffer_88`` at
(2344.56, 241.41) um for VDD), no longer in the strip's top rows.

Release
-------

With the three rows removed, ``signoff run signoff/pua_top.toml --release
-j 8`` ran every check again with the release bars (its own folder,
``build/signoff-runs/top-release``) and passed, its figures within 2% of
those recorded::

  PASS  drc          3 of 3 items passed, 3341 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_workload_start_ns=3593 bench_workload_end_ns=36929 bench_intake_sectors_per_kcycle=4000 synth_cells=18431 die_area_um2=8.4856e+06 core_area_um2=8.3533e+06 cell_area_um2=7.1465e+05 wire_length_um=2.8775e+06 power_mw=271.86 period_ns=8.333 setup_slack_ns=0.076215 hold_slack_ns=0.014083 timed_endpoints=42950 exceptions=12 excepted_endpoints=14192 max_delays_ns=8 multicycles=3
  SIGNOFF PASS pua_top: 31 passed; not applicable: frozen, rebuilt, faults

The slice's release run (``signoff run signoff/pua_slice_eco.toml
--release -j 6``, on the ECO'd slice of release_1_0) passed::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pua_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

The project's own scripts on the final layouts (the top of this run, the
slice of release_1_0):

===========================  ======================================================
Script                       Result
===========================  ======================================================
``make check-trunks``        PASS: 7 nets, 2,186.8 um
``make check-lanes``         PASS: 562 lanes on their columns
``make flat-timing``         PASS: setup +0.062 ns (slow, func), hold +0.014 ns
                             (fast, func), both corners and modes
``make scan-shift-final``    PASS: 4 slice chains of 925 flops, 21 top chains
``make bist-gate-top``       PASS, 7,920 core cycles (slice: release_1_0, 2,745)
``make strict-antenna``      PASS: 24 gates marked, none over 220, worst 217.4
``make current-density``     PASS: worst 0.973 (slice), 0.947 (top), 0.784
                             (merged); merged drop 0.965% (VDD), 1.027% (VSS)
``make ir-sum``              PASS: 1.134% (VDD) and 1.145% (VSS) against 1.6%
``make handoff``             views of both levels written; sources check PASS
``make handoff-views``       FAIL by 0.027 ns, see below
===========================  ======================================================

Each of these checks failed on its bad case again on these runs
(``make test-check-trunks-fails test-check-lanes-fails
test-handoff-sources-fails test-power-scripts-fail test-handoff-views-fails
test-flat-timing-fails``, all PASS). ``make fourstate``, the floorplan
check and their bad cases ran in CI's trial on the commit of this run's
records (``ci: 9 passed, 0 failed``). ``make signoff-scripts`` as one
command was not run.

The tool's own lines::

  check_trunks: PASS (7 nets, 2186.8 um)
  check_lanes: PASS (562 lanes on their columns)
  flat_timing: PASS
  scan: PASS, 925 925 925 925 925 925 925 925 925 925 925 925 925 925 925 925 1650 1650 1650 1649 206 flops on chains 0 to 20
  bist_gate top: PASS
  strict antenna: metal, 24 gates marked, 0 over 220, worst 217.4 (Ant.b_Metal4)
  strict antenna: PASS
  pua_top    VDD   Metal1     (  2665.53,    461.16)     0.44 um     0.208     0.473   0.50   um  0.947    320995      0
  merged     VDD   Metal1     (  1500.70,    468.72)     0.44 um     0.172     0.392   0.50   um  0.784    209565      0
  current_density: PASS (worst ratio 0.973 on pua_slice VDD Metal1 at (943.09, 385.56))
  ir_sum: PASS (slice 0.448% + top 0.697% = 1.145% against 1.6%) on VSS

``make handoff`` added each signal pin's antenna gate and diffusion areas to
both levels' hand-off LEFs (``flow/common/abstract_antenna.py``, which the
slice's abstract for the top already ran; the hand-off LEFs of earlier runs
lacked them)::

  abstract: antenna areas on 282 of 282 signal and clock pins of /work/main/build/handoff/pua_slice/pua_slice.lef
  abstract: antenna areas on 903 of 903 signal and clock pins of /work/main/build/handoff/pua_top/pua_top.lef
  abstract: 341 inputs, 313 of them with no diffusion inside, 28 diodes on pin nets

The slice's hand-off LEF equals, byte for byte, the one that the top was
built and signed off with; its Liberty views were written again after the
views' fault below was found, and differ.

Hand-off views against flat timing
----------------------------------

``make handoff-views`` timed the top on the slice's hand-off LEF and Liberty
with the top's SPEF and SDC, and compared each class of path with flat
timing of both netlists. Worst slack in ns, the shift mode alike:

======  =====  ===============  =======  =======  ==========
Corner  Mode   Class and check  Views    Flat     Difference
======  =====  ===============  =======  =======  ==========
slow    func   internal setup   0.213    0.213    0.000
slow    func   internal hold    0.188    0.188    0.000
slow    func   out setup        5.822    5.070    0.752
slow    func   out hold         0.248    0.617    -0.369
slow    func   into setup       3.981    4.069    -0.088
slow    func   into hold        0.775    0.585    0.190
fast    func   internal setup   5.330    5.330    0.000
fast    func   internal hold    0.014    0.014    0.000
fast    func   out setup        7.196    6.875    0.321
fast    func   out hold         0.052    0.219    -0.167
fast    func   into setup       6.573    6.658    -0.085
fast    func   into hold        0.296    0.159    0.137
======  =====  ===============  =======  =======  ==========

Paths inside the top agree. Across the slice boundary the differences fell
from those of the first full pass (1.026 ns for setup out of the slices,
0.389 ns for hold into them), since a slice output now drives only its stub,
but three classes still lie outside the 0.1 ns allowed in the views' favour
and 0.2 ns against, so the check fails and ``handoff_views`` stays in
``signoff/pending``. No path across the boundary fails in flat timing.

The cause was traced after the runs. The worst flat path out of the slices,
``u_slice3/u_drain/beat_data[107]`` to ``g_drain[3].u_lane.arrived_beat[107]``,
takes 3.04 ns from the slice's clock pin to its output pin (insertion 1.567
ns, clock-to-output 0.830 ns into 117 fF, output buffer 0.643 ns into
130 fF), while the view's arc for that pin was about 1.7 ns. The view's
session (``flow/common/abstract_timing.tcl``), run again by hand on the
slice's database, extracts the block but leaves every driver without
parasitics::

  Found 23529 unannotated drivers.
  Found 0 partially unannotated drivers.
  0.030    0.000    1.248 ^ u_drain/beat_data[107]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  0.005    0.058    0.325    1.573 v u_drain/beat_data[107]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  0.000    0.023    0.115    1.687 v output645/X (sg13g2_buf_2)

So every view, the slice's and the top's, was written with pin loads only.
The top's flow and its sign-off's slack check read those slice views; flat
timing of both netlists with sign-off's SPEFs is the reference across the
boundary and passes.

The view writer now reads a SPEF when it is given one (``ABSTRACT_SPEF``)
and fails if a loaded driver is left without parasitics; given the
hand-off's SPEF, whose divider is changed for netlist readers, it stopped as
it should (``19484 loaded drivers have no parasitics``). ``make handoff``
gives each view sign-off's SPEF of its corner, and the views were written
again (the slice's arc for ``beat_data[107]`` went from 1.60 to 2.56 ns at
1 fF)::

  abstract: parasitics read from build/signoff/pua_slice_eco/parasitics/slow_1p08V_125C.spef, 279 drivers unannotated, 0 of them loaded
  abstract: parasitics read from build/signoff/pua_top/parasitics/slow_1p08V_125C.spef, 349 drivers unannotated, 0 of them loaded

``make handoff-views`` on the new views, worst slack in ns:

======  =====  ===============  =======  =======  ==========
Corner  Mode   Class and check  Views    Flat     Difference
======  =====  ===============  =======  =======  ==========
slow    func   internal setup   0.213    0.213    0.000
slow    func   internal hold    0.188    0.188    0.000
slow    func   out setup        5.090    5.070    0.020
slow    func   out hold         0.600    0.617    -0.017
slow    func   into setup       4.196    4.069    0.127
slow    func   into hold        0.633    0.585    0.048
fast    func   internal setup   5.330    5.330    0.000
fast    func   internal hold    0.014    0.014    0.000
fast    func   out setup        6.880    6.875    0.005
fast    func   out hold         0.213    0.219    -0.006
fast    func   into setup       6.712    6.658    0.054
fast    func   into hold        0.188    0.159    0.029
======  =====  ===============  =======  =======  ==========

Every class now agrees within the allowance but setup into the slices at
the slow corner, 0.127 ns in the views' favour against the 0.1 ns allowed,
so the check still fails (func and shift alike) and ``handoff_views``
stays in ``signoff/pending``; that remainder was not traced. The slice
views that the top's flow reads (``make slice-abstract``) are still written
without a SPEF: the top of release 1.0 was built and signed off on them,
and changing them makes the top's flow run again.
