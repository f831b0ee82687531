# Sikasso-PUA

Sikasso-PUA is the write-coalescing program-unit assembler of an industrial SSD
controller. It takes 4 KB sector descriptors from the write-buffer manager on
four 64-bit lanes, gathers them into program units of 48 sectors for 32 NAND
dies, and sends every full unit to the flash side on one of four 128-bit drain
lanes. It is built in IHP SG13G2 for 120 MHz at the slow corner (1.08 V,
125 C): a top level `pua_top` and a hardened partition `pua_slice` placed four
times, with 18 SRAMs.

![pua_top routed, Metal2 to Metal5](runs/pictures/top_route.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the pin order and neighbour duties in
`doc/integration.rst`, and the review findings in `doc/design_review.rst`.

## Targets and results

Figures name the run record in `runs/` or the check that made them, and the
commit of the sources. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV
and 250 ps of setup uncertainty, from `signoff run` on the routed layout
unless the row says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 3,990 sectors a kcycle | 4,000 | bench `workload`, dce24c4 |
| Pin to slot-map write | within 6 cycles, uncontended slice | held by the RTL's latency assertions in every run | bench `latency`, dce24c4 |
| Slice cells | 17,554 synthesized, about 23,500 routed (the measured size, see sizing) | 23,534 routed besides fill | `slice_layer_rc`, 0fbe005 |
| Top's own cells | 18,431 synthesized, about 27,400 routed (the measured size, see sizing) | 27,408 routed besides fill, 562 of them lane buffers | `top_layer_rc`, 3c1c688 |
| `OPEN_UNITS` | 16 to 20, nearest the cell estimate | 16, the lowest allowed value | sizing below |
| Partition utilization | 53% | 53.1% at the floorplan, 55.4% placed | `slice_channels_wide`, f489007 |
| Channels | at most 40 um | 40 um horizontal, 39.36 um vertical | `top_place`, 02dc18d |
| Slice slack | not negative | setup -0.947 ns (6 endpoints), hold +0.037 ns (fast corner) | `slice_layer_rc`, full sign-off, 0fbe005 |
| Global-route overflow | none | slice 0 at placement and 270 after repair on global routes (186 in `slice_channels_wide`), top 0 after its clock tree | `slice_layer_rc`, `top_lane_buffers` |
| Slice DRC, LVS, antennas | clean | clean: sign-off drc with the kit's main and extra rules, lvs, antenna and routing | `slice_layer_rc`, full sign-off, 0fbe005 |
| Slice power, IR drop | 0.8% a level at workload power | 55.7 mW, drop 0.37% (VDD) and 0.45% (VSS) | `slice_layer_rc`, full sign-off, 0fbe005 |
| Top slack | not negative | setup -0.093 ns (2 endpoints); hold met inside the top, output hold -0.014 ns on 2 ports (fast corner) | `top_layer_rc`, full sign-off, 3c1c688 |
| Top DRC, LVS | clean | clean: sign-off drc with the kit's main rules (the extra rules are not run at the top), lvs | `top_layer_rc`, full sign-off, 3c1c688 |
| Top power, IR drop | 0.8% a level, 1.6% summed | 271 mW; VDD 0.82%, VSS 0.94%; summed with the slice 1.19% and 1.39% (`make ir-sum`) | `top_layer_rc`, full sign-off, 3c1c688 |
| Current density | half the LEF limit at 1.25 times the workload's current | worst 0.968 of it (slice VDD Metal1 rail); merged grid 0.771, its drop 1.02% (VDD) and 1.09% (VSS) | `make current-density` on `slice_layer_rc` and `top_layer_rc` |
| Scan shift, gate-level BIST | pass on the final netlists | pass at both levels (4 slice chains of 925 flops, 21 top chains) | `scripts/scan_shift.tcl`, `scripts/bist_gate.sh` on `slice_layer_rc` and `top_layer_rc` |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF OPEN, 26 checks pass (slack and electrical open); top SIGNOFF OPEN, 23 checks pass (slack, electrical, clocks, IR drop, antenna, routing and levels open) | `slice_layer_rc` and `top_layer_rc`, full sign-off |

## Sizing

The first synthesis of the slice gave 19,943 cells (1,238 of them buffers from
the logic mapper) at `OPEN_UNITS` = 16, and the pipelined RTL gives 17,558
(964). Placement brings the slice to 20,220 cells. At 20 the synthesis count is
18,496, about 21,300 placed. Every allowed value lies above the plan's 15,500,
so 16, the lowest, comes nearest and is used. The figure stays over the
estimate: the queues, read-ahead buffers and write buffers that the
specification sets hold 3,700 flops a slice, and the count is neither padded
nor cut. The top's own logic came to 17,607 cells at its first synthesis
(6,995 flops, mostly the lane queues and beat buffers), over the plan's 11,000.

The planned size is therefore the measured one, as the specification's sizing
section now states: a slice of 17,554 synthesized cells (about 23,500 routed)
and 18,431 of the top's own (about 27,400 routed), at `OPEN_UNITS` 16, about
121,500 cells and 18 SRAMs in all. Every allowed `OPEN_UNITS` value lies above
the first estimate of 73,000 cells, because the queues and buffers that the
specification sets hold about 3,700 flops a slice.

The slice outline comes from its measured area at 53%: 353,579 um2 of cells,
scan flops included, plus 372,722 um2 of banks gives a core of 1,170.24 by
1,168.02 um and a die of 1,190.64 um square (363 TopMetal1 columns of 3.28 um).
Four slices, two 40 um channels and the south strip give a die of 2,913 um
square.

## Status

The design is not signed off. Both levels are routed to GDS, and `signoff
run` has run at both levels with every check, on the slice of
`slice_layer_rc` and the top of `top_layer_rc`. Each run ends in SIGNOFF
OPEN, and every miss stands in `signoff/pending` with its figure. The top's
DRC runs the kit's main rules only (`decks.extra_rules = false` in
`signoff/pua_top.toml`), as a release of over 10,000 cells does: two of the
extra rule decks were still running after four hours on the 2.9 mm die in
three earlier runs. The slice's DRC runs every rule, extra ones included.

The release run, `make signoff` from a clean checkout of commit d9c3ee5,
rebuilt the slice to the same figures as its earlier run, to the last digit,
so the flow repeats at its pinned thread counts.

The RTL is frozen at commit `dce24c4` (see the plan's RTL freeze section).
From here on an RTL change needs a reason from a report, a review finding or
a failing test.

Closed:

* every testbench run passes on the RTL, with coverage of all the slice's
  lines and branches (99.8% and 99.0% at the top); the top's mutant draw
  catches 30 of 30 and 20 of 20, the slice's 28 of 30 and 19 of 20, and the
  three slice survivors that remain are argued in `signoff/pending`
  (`slice_bist_fault`);
* the slice's layout passes sign-off's DRC (main and extra rules), LVS,
  antenna, routing, grid, IR drop, gate-level and equivalence checks, and the
  top's passes DRC (main rules), LVS, structure, crossings, grid and
  gate-level checks;
* the flows' estimates use layer parasitics fitted to the routed extraction
  (`make slice-layer-rc`, `make top-layer-rc`), which took the slice's routed
  setup from -2.608 to -0.947 ns and its slew misses from 101 to 4
  (`slice_layer_rc`);
* the top's global route has no overflow after its clock tree, so R10 is met
  (`top_lane_buffers`); the hand-off views of both levels are built by
  `make handoff`;
* the scan shift through every chain and the gate-level BIST run pass on the
  final netlists of both levels, the two levels' drops sum to 1.39% at most,
  within 1.6%, and every supply segment of both levels and of the merged grid
  is within the current-density limit (worst 0.968 of it).

Open:

* the slice misses setup by 0.947 ns on 6 endpoints and the slew limit on 4
  pins (`slice_layer_rc`). The timing ECO `make slice-eco` reroutes only the
  nets that repair changed, and its layout passes sign-off's timing,
  frozen, layout, DRC, LVS and equivalence checks at +0.100 ns setup and
  +0.051 ns hold (`slice_eco`, `signoff/pua_slice_eco.toml`). IR drop and
  gate-level simulation were not run on it, and the hand-off views and the
  top still use the base slice;
* the top misses setup by 0.093 ns on 2 endpoints and output hold by
  0.014 ns on 2 ports, 65 lane-buffer inputs break the slew limit behind the
  slice's small output drivers, its clock misses its port skew and slew
  limits, its drop exceeds its 0.8% share, 695 nets break antenna rules,
  and three lanes touch TopMetal2 (`top_layer_rc`);
* the flow now puts a diode at every slice pin and repairs antennas after
  global and detailed routing, which left 2 nets over the rule in a trial
  (`top_antenna`), but that layout is not signed off, and the strict antenna
  deck still marks 4 gates over its allowance there;
* flat timing fails on the slice's own miss and on hold at the top's output
  ports, and the trunk-width check finds trunk nets on Metal2 and Metal3,
  whose cause is in `top_trunk_layers`.

## Sign-off flow

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` on `pua_slice` and then on `pua_top`, writes the hand-off views
into `build/handoff/` (GDS, abstract LEF, one Liberty view a corner, netlist,
SPEF a corner and SDC a mode, see `doc/integration.rst`), and runs the
project's own scripts:

| Script | What it checks |
|---|---|
| `scripts/scan_shift.tcl` | shifts a pattern through every chain of the final netlists at 25 MHz |
| `scripts/fourstate.sh` | no control output of the top is unknown after reset, in Icarus |
| `scripts/flat_timing.sh` | setup and hold of both netlists and SPEFs flat, both corners and modes |
| `scripts/handoff_views.sh` | the top on the slice's hand-off LEF and Liberty, against flat timing |
| `scripts/check_trunks.tcl` | every clock trunk segment of the routed top at twice minimum width and spacing |
| `scripts/current_density.py` | every supply segment at half the LEF limit, per level and on the merged grid |
| `scripts/ir_sum.py` | the two levels' static drops summed against 1.6% |
| `scripts/bist_gate.sh` | BIST passes on the final netlists at both levels |
| `scripts/antenna_markers.py` | the top's GDS under the kit's antenna deck made strict, which counts a diode only where the judged layer reaches it (`make strict-antenna`) |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, bank orientation, chains, layers |

Each script has a bad case under `tests/cases/` and a make target that shows
it failing (`test-*-fails`).

## Test command

`make ci` is the test command, and `.ci/run` calls it after checking the tools.
It runs:

* `signoff run --only lock,design,bench,mutants,coverage` for `pua_top` and
  for `pua_slice`;
* the flow of `pua_slice` through global placement, failing on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro or
  an unconnected supply (`scripts/check_placement.tcl`);
* `signoff run --early` on the placed slice and on the synthesized top;
* `scripts/check_floorplan.tcl`, which holds the placed slice and the flow's
  settings to the floorplan and scan targets, and its test on a turned bank;
* the four-state Icarus run (`scripts/fourstate.sh`) and its test on a drain
  lane without reset;
* the bench's BIST run on Icarus with one status bit forced unknown, which
  must fail (`test-bench-bist-x-fails`);
* the stuck-bit BIST run on Icarus with the kit's own SRAM model, where no bit
  is stuck, which must fail (`test-bench-bist-fault-fails`).

It ends with a line `ci: N passed, M failed`. `make signoff` is the long run
outside CI.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with
its Python module (`$PYTHON_EXE`), GNU make and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model, the self-checking testbench and its slot-map SRAM model |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | the flow settings and hook scripts, per block |
| `designs/`, `signoff/` | sign-off configuration, with the locked limits |
| `scripts/`, `tests/` | the project's own checks and their bad cases |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
