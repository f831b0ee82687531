# Sikasso-PUA

Sikasso-PUA is the write-coalescing program-unit assembler of an industrial SSD
controller. It takes 4 KB sector descriptors from the write-buffer manager on
four 64-bit lanes, gathers them into program units of 48 sectors for 32 NAND
dies, and sends every full unit to the flash side on one of four 128-bit drain
lanes. It is built in IHP SG13G2 for 120 MHz at the slow corner (1.08 V,
125 C): a top level `pua_top` and a hardened partition `pua_slice` placed four
times, with 18 SRAMs.

![pua_top at placement](runs/pictures/top_place.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the pin order and neighbour duties in
`doc/integration.rst`, and the review findings in `doc/design_review.rst`.

## Targets and results

Figures name the run record in `runs/` or the check that made them, and the
commit of the sources. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV
and 250 ps of setup uncertainty, ideal clocks and placement parasitics.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 3,990 sectors a kcycle | 4,000 | bench `workload`, dce24c4 |
| Pin to slot-map write | within 6 cycles, uncontended slice | held by the RTL's latency assertions in every run | bench `latency`, dce24c4 |
| Slice cells | about 15,500 placed | 20,220 placed (17,558 at synthesis) | `slice_place_pipelined`, be6e1a7 |
| Top's own cells | about 11,000 placed | 22,152 placed (17,607 at first synthesis, without buffers) | `top_place`, 02dc18d |
| `OPEN_UNITS` | 16 to 20, nearest the cell estimate | 16 | sizing below |
| Partition utilization | 53% | 53.1% at the floorplan, 54.8% placed | `slice_place_pipelined`, be6e1a7 |
| Channels | at most 40 um | 40 um horizontal, 39.36 um vertical | `top_place`, 02dc18d |
| Slice WNS at placement | no worse than -0.42 ns | +0.036 ns, TNS 0 | `slice_place_pipelined`, be6e1a7 |
| Top WNS at placement | no worse than -0.42 ns | -0.25 ns, TNS -0.41 ns | `top_place`, on provisional slice views |
| Lane columns (R10) | no overflow at global route | overflow 39, but no north-slice lane crosses a south slice on TopMetal1 | `top_groute`, on provisional slice views |
| IR drop | 0.8% a level at workload power | top 1.12% (VDD), estimate at 574 mW on provisional views | trial by the top flow, not sign-off |
| Current density, trunk widths | half the LEF limit, twice minimum width | not measured yet | first full pass |
| Sign-off | SIGNOFF PASS at both levels | not run whole yet | first full pass |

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

The RTL, the testbench, the constraints of both levels and both modes, and the
flow through placement of both levels are in place, and `make ci` passes. The
design is not signed off: no level has been routed, and `signoff run` has only
run its function checks and its early checks.

Closed:

* every testbench run passes on the RTL, with coverage of 98.9% of lines and
  97.4% of branches; the top's mutant draw catches 28 of 30 and 20 of 20, the
  slice's 26 of 30 and 17 of 20;
* both levels are placed with their slack within the placement target.

Open:

* the cell counts of both levels are above the plan's estimates (see sizing);
* the top was placed on provisional slice views written from the placed slice;
* the lane columns (R10): the trial global route of the top overflows by 39, and the north slices' lanes go down the side columns and the vertical channel instead of crossing the south slices on TopMetal1 (`top_groute`); the cause is not fully found;
* global routing of the placed slice overflows by 3,307 over the banks, where
  the head entries of the read-ahead buffers cross the bank stack to the drain
  logic (`slice_place_pipelined`);
* the slice's TopMetal1 supply straps (1.64 um) are narrower than a TopVia2
  cut with its enclosure needs (1.9 um), so the top cannot join them yet;
* clock trees, routing, GDS, the hand-off views, the full sign-off, the scan
  shift of the final netlists, flat timing, current density, trunk widths and
  the IR sum are the next work.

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
  lane without reset.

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
