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
| Slice cells | about 15,500 placed | 20,818 placed, 22,948 routed besides fill | `slice_channels_wide`, f489007 |
| Top's own cells | about 11,000 placed | 27,311 routed, 562 of them lane buffers (17,607 at first synthesis, without buffers) | top sign-off, 54e9739 |
| `OPEN_UNITS` | 16 to 20, nearest the cell estimate | 16 | sizing below |
| Partition utilization | 53% | 53.1% at the floorplan, 55.4% placed | `slice_channels_wide`, f489007 |
| Channels | at most 40 um | 40 um horizontal, 39.36 um vertical | `top_place`, 02dc18d |
| Slice slack | not negative | setup -3.127 ns, hold -0.035 ns (fast corner) | slice sign-off, `slice_channels_wide`, f489007 |
| Global-route overflow | none | slice 0 at placement and 186 after its clock tree, top 0 after its clock tree | `slice_channels_wide`, `top_lane_buffers` |
| Slice DRC, LVS, antennas | clean | clean (sign-off drc, lvs, antenna, routing) | slice sign-off, f489007 |
| Slice power, IR drop | 0.8% a level at workload power | 54.9 mW, drop 0.45% on VDD and 0.50% on VSS | slice sign-off, f489007 |
| Top slack | not negative | setup -0.768 ns, hold -0.093 ns (fast corner) | top sign-off, `top_lane_buffers`, 54e9739 |
| Top power, IR drop | 0.8% a level, 1.6% summed | 268 mW; VDD 0.84%, VSS 0.94%; summed with the slice 1.28% and 1.44% (`make ir-sum`) | top sign-off, 54e9739 |
| Scan shift, gate-level BIST | pass on the final netlists | pass at both levels (4 slice chains of 925 flops, 21 top chains) | `scripts/scan_shift.tcl`, `scripts/bist_gate.sh` |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF FAIL (slack, electrical); top SIGNOFF FAIL (slack, electrical, clocks, IR drop, antenna, routing, levels), LVS clean, DRC not finished | `make signoff` |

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

The slice outline comes from its measured area at 53%: 353,579 um2 of cells,
scan flops included, plus 372,722 um2 of banks gives a core of 1,170.24 by
1,168.02 um and a die of 1,190.64 um square (363 TopMetal1 columns of 3.28 um).
Four slices, two 40 um channels and the south strip give a die of 2,913 um
square.

## Status

The design is not signed off. Both levels have been routed to GDS in a first
full pass, and `signoff run` has run at both levels with every check (the
top's DRC in a run of its own, not finished at landing). Every known miss
stands in `signoff/pending` with its figure.

The RTL is frozen at commit `dce24c4` (see the plan's RTL freeze section).
From here on an RTL change needs a reason from a report, a review finding or
a failing test.

Closed:

* every testbench run passes on the RTL, with coverage of 99.6% of lines and
  99.5% of branches; the top's mutant draw catches 30 of 30 and 20 of 20, the
  slice's 28 of 30 and 17 of 20, and the five slice survivors that remain are
  argued in `signoff/pending`;
* the slice routes without overflow at placement, with channels of 359 and
  336 um (`slice_channels_wide`); its layout passes sign-off's DRC, LVS,
  antenna, routing, grid, IR drop and gate-level checks;
* the top's global route has no overflow after its clock tree, so R10 is met
  (`top_lane_buffers`), and its layout passes LVS; the hand-off views of both
  levels are built by `make handoff`;
* the scan shift through every chain and the gate-level BIST run pass on the
  final netlists of both levels, and the two levels' drops sum to 1.44% at
  most, within 1.6%.

Open:

* the slice misses setup by 2.6 to 3.1 ns on the wires from the banks' head
  entries to the drain, and the slew and capacitance limits on the same nets
  (`slice_channels_wide`, `slice_repair_routed`);
* the cell counts of both levels are above the plan's estimates (see sizing);
* the top misses setup by 0.77 ns and hold by 0.09 ns, its clock's port skew
  and slew limits, its 0.8% drop share, 664 antenna ratios (antenna repair is
  skipped), and five lanes touch TopMetal2; its DRC run had not finished;
* the trunk-width check finds trunk nets routed partly on Metal2 and Metal3,
  and the current-density script stops on the slice's current file;
* the release run (`make signoff` from a clean checkout) has not been made.

## Sign-off flow

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the
hand-off views into `build/handoff/` (GDS, abstract LEF, one Liberty view a
corner, netlist, SPEF and SDC), runs `signoff run` on `pua_slice` and then on
`pua_top`, and runs the project's own scripts:

| Script | What it checks |
|---|---|
| `scripts/scan_shift.tcl` | shifts a pattern through every chain of the final netlists at 25 MHz |
| `scripts/fourstate.sh` | no control output of the top is unknown after reset, in Icarus |
| `scripts/flat_timing.sh` | setup and hold of both netlists and SPEFs flat, both corners and modes |
| `scripts/check_trunks.tcl` | every clock trunk segment of the routed top at twice minimum width and spacing |
| `scripts/current_density.py` | every supply segment at half the LEF limit, per level and on the merged grid |
| `scripts/ir_sum.py` | the two levels' static drops summed against 1.6% |
| `scripts/bist_gate.sh` | BIST passes on the final netlists at both levels |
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
  must fail (`test-bench-bist-x-fails`).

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
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | the flow settings and hook scripts, per block |
| `designs/`, `signoff/` | sign-off configuration, with the locked limits |
| `scripts/`, `tests/` | the project's own checks and their bad cases |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
