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

@RESULTS@

## Status

@STATUS@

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
