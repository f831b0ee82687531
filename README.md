# Sikasso-PUA

Sikasso-PUA is the write-coalescing program-unit assembler of an industrial SSD
controller. It takes 4 KB sector descriptors from the write-buffer manager on
four 64-bit lanes, gathers them into program units of 48 sectors for 32 NAND
dies, and sends every full unit to the flash side on one of four 128-bit drain
lanes. It is built in IHP SG13G2 for 120 MHz at the slow corner (1.08 V,
125 C): a top level `pua_top` and a hardened partition `pua_slice` placed four
times, with 18 SRAMs.

![pua_top routed, Metal2 to TopMetal1 (run top_sram_diodes)](runs/pictures/top_route.png)

The four slices stand in two rows above the south strip, split by the
40 um channels. In the north slices the SRAM banks show as the solid
Metal5 areas (orange). Over the south slices the north slices' lanes run
down on their own TopMetal1 columns (red) to their buffers in the strip,
which holds the header SRAMs and the top's own logic. The red lines in the
side margins are the top's TopMetal1 supply stripes.

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the pin order, views and neighbour duties in
`doc/integration.rst`, and the review findings in `doc/design_review.rst`.

## Targets and results

Figures name the run record in `runs/` or the check that made them, and the
commit of the sources. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV
and 250 ps of setup uncertainty, from `signoff run` on the routed layout
unless the row says otherwise. Power, IR drop and current density are at
the fast corner (1.32 V, -40 C). Rows that name run `top_sram_diodes` (the
top, and the checks across both levels) and `slice_clock_buffers` (the
slice) are release 1.3's builds, which run `release_1_3` (one `make
signoff` from a clean checkout of commit 986a346) built again byte for byte
and signed off with the release bars; rows that name an earlier run hold for
it unchanged. Release 1.1 is run `release_1_1`: one `make signoff` from a clean
checkout of commit 4383274, which repeated the slice of run
`slice_antenna_macros` and the top of run `top_antenna_macros` byte for
byte.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 3,990 sectors a kcycle | 4,000 | bench `workload`, `release_1_1` (RTL dce24c4) |
| Pin to slot-map write | within 6 cycles, uncontended slice | held by the RTL's latency assertions in every run | bench `latency`, `release_1_1` |
| Slice cells | 17,554 synthesized, about 23,500 routed (the measured size, see sizing) | 24,882 placed besides fill: 1,071 spare cells in 63 clusters and 23,811 others, 385 of them diodes | `slice_clock_buffers` |
| Top's own cells | 18,431 synthesized, about 27,400 routed (the measured size, see sizing) | 29,872 placed besides fill, 1,734 of them spare cells in 102 clusters, all free, and 1,566 diodes (18,462 synthesized from the folded RTL) | `top_sram_diodes` |
| `OPEN_UNITS` | 16 to 20, nearest the cell estimate | 16, the lowest allowed value | sizing below |
| Partition utilization | 53% | 53.1% at the floorplan; 59.94% routed with spares and banks, 59.06% without spares (`check_spares`) | `slice_channels_wide` (f489007), `slice_clock_buffers` |
| Outlines | slice at most 1,418,000 um2, top at most 8,486,000 um2 | 1,417,620 um2 and 8,485,570 um2 | sign-off goals, `release_1_1` |
| Channels | at most 40 um | 40 um horizontal, 39.36 um vertical | `top_place`, 02dc18d |
| Spare cells | clusters at most 150 um apart, every logic cell within 110 um of one | slice 63 clusters, farthest logic cell 97.8 um; top 102 clusters, 100.1 um, all free; every input tied, flops on the tree (`check_spares`) | `slice_clock_buffers`, `top_sram_diodes` |
| Slice slack | not negative | setup +0.191 ns, hold +0.047 ns (fast corner) | `slice_clock_buffers`, SIGNOFF PASS with the release bars |
| Global-route overflow | none | slice 187 after repair on global routes (detailed routing clean), top none | `slice_clock_buffers`, `top_sram_diodes` |
| Slice DRC, LVS, antennas | clean | clean: DRC (main rules under the release bars; main and extra rules, 862 in all, in `slice_antenna_macros`), LVS, antenna, routing | `slice_clock_buffers`, SIGNOFF PASS |
| Slice power, IR drop | 0.8% a level at workload power, fast corner | 58.03 mW, drop 0.253% (VDD) and 0.254% (VSS) | `slice_clock_buffers`, SIGNOFF PASS |
| Top slack | not negative | setup +0.246 ns, hold +0.050 ns (fast corner), in both modes | `top_sram_diodes`, SIGNOFF PASS with the release bars |
| Top electrical and clocks | no slew, load or fanout miss; port skew at most 0.5 ns | no slew, load or fanout miss; port skew at most 0.412 ns (ring_clk, at most 0.75), clock slew 114.7 ps | `top_sram_diodes` |
| Top DRC, LVS, antennas, routing | clean | clean: DRC (main rules), LVS, no antenna net, nothing above TopMetal1; strict antenna deck 8 gates marked, worst 202.6 (at most 220) | `top_sram_diodes`, SIGNOFF PASS |
| Top power, IR drop | 0.8% a level, 1.6% summed, fast corner | 294.47 mW, drop 0.676% (VDD) and 0.614% (VSS); summed with the slice 0.928% (VDD) and 0.868% (VSS) (`make ir-sum`) | `top_sram_diodes` |
| Current density | half the LEF limit at 1.25 times the workload's current, fast corner | met: slice 0.708, top 0.914, merged grid 0.716; merged drop 0.782% (VDD), 0.761% (VSS) | `make current-density`, `top_sram_diodes` |
| Scan shift, gate-level BIST | pass on the final netlists | pass: scan shift through all 25 chains (4 slice chains of 925 flops, 21 top chains), BIST at both levels (`ID` 0x5A02) | `scripts/scan_shift.tcl`, `scripts/bist_gate.sh`, `top_sram_diodes` |
| Flat timing | both levels' netlists and SPEFs meet both corners and modes | met: setup +0.051 ns (slow), hold +0.050 ns (fast); at the slice boundary hold +0.161 ns into the slices and +0.179 ns out of them, setup over 4.3 ns | `make flat-timing`, `top_sram_diodes` |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels with the release bars at the fast power corner: slice 31 checks, top 31 checks; every own script passes | `release_1_3`, 986a346 (builds of `slice_clock_buffers`, `top_sram_diodes`) |
| Release 1.2 fix (metal only) | no cell added, removed, moved or resized; nets rerouted at most those whose pins change; SIGNOFF PASS | 0, 0, 0, 0; 33 nets rerouted of 33; SIGNOFF PASS pua_top_eco with the release bars, 32 checks; 11 spares and 3 diodes taken; lane paths +3.348 to +3.808 ns setup | `release_1_2`, dff0e67 (layout of `top_fix_patches`) |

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

Release 1.3 is signed off: one `make signoff` from a clean checkout of
commit 986a346 (run `release_1_3`, see Releases) built both levels from the
RTL, gave SIGNOFF PASS with the release bars at the fast power corner (31
checks at each level), and every own script passed, each with its bad case.
Its builds equal those of runs `slice_clock_buffers` (the slice) and
`top_sram_diodes` (the top) byte for byte.
Sign-off and the project's power scripts take the grid's currents at the
top of the supply range (the kit's fast corner, 1.32 V), where the workload
draws about a quarter more power than at the typical corner.

Release 1.2 is signed off at the typical corner, where the figures of its
time were judged: one `make signoff` from a clean checkout of commit dff0e67
(run `release_1_2`, see Releases) rebuilt release 1.1 to the byte, applied
the metal-only fix of the top, gave SIGNOFF PASS with the release bars on
the slice (31 checks) and on the patched top (`signoff/pua_top_eco.toml`,
32 checks), and every own script passed on the patched top. Release 1.1
(run `release_1_1`, commit 4383274) was signed off the same way.

Both levels' flows repeat exactly at their pinned thread counts: each
release run rebuilt its candidate builds byte for byte. The top's DRC runs
the kit's main rules only (`decks.extra_rules = false` in
`signoff/pua_top.toml`), as a release of over 10,000 cells does: two of
the extra rule decks were still running after four hours on the 2.9 mm die
in three earlier runs. The slice's DRC runs every rule in its recorded runs
(`make signoff-slice`), and its main rules under the release bars.

The RTL was frozen at commit `dce24c4` (see the plan's RTL freeze section).
Its one change since is release 1.2's drain rule and `ID`, folded into it
at commit a9dc60f.

Closure of the first full pass, class by class (see `doc/design_review.rst`):

| Class | What it was | End state |
|---|---|---|
| C1 | north lanes off their columns, 65 slew misses | fixed: every lane on its own TopMetal1 column (`check_lanes`), no slew miss at sign-off |
| C2 | slice ECO rerouted the whole slice | fixed: the ECO reroutes 81 changed nets, slice SIGNOFF PASS |
| C3 | the top's clock a stock tree | fixed: drawn trunk passes `check_trunks`, the clocks check passes, flat timing meets setup and hold at both corners and in both modes (+0.062/+0.014 ns in release 1.0, +0.045/+0.050 ns in release 1.1) |
| C4 | no antenna repair at the top | fixed: sign-off's antenna check finds no net, and the strict deck passes (24 gates marked, none over 220, worst 217.4, in release 1.0; 22 marked, worst 203.5, in release 1.1, after a diode on one slice bank input over 220 in `top_setup_margin`; 8 marked, worst 202.6, in `top_sram_diodes`, after a diode under each header SRAM input, one of which reached 232.8 in `slice_clock_buffers`) |
| C5 | lanes on TopMetal2 | fixed: nothing above TopMetal1 |
| C6 | the top's drop over its share | fixed in `top_grid_feet`: 0.762% (VDD) and 0.697% (VSS), after a foot under each south slice's own supply columns fed the strip's top rows (0.839% and 0.898% before); 0.7925% and 0.742% in release 1.1, at 285.99 mW against 271.86 mW |
| C7 | input setup and output hold at the top | fixed: the slack check passes in both modes at every corner |
| V1 | channel rails fed from their ends | fixed: channel rails fed by the crossing columns (`top_supply`); the strip's top rows, over the limit in `release_1_0`, within it since `top_grid_feet` (worst 0.947 at the top; 0.931 in release 1.1) |
| V2 | trunk nets routed as leaves | fixed with C3 |
| E1 | spare flops with tied clock pins | fixed: spare flops on `core_clk` before the tree at both levels, constrained, electrical and clocks checks pass (`release_1_1`); the top's channel clusters' flops hang on a buffered feed of their own (clock slew 100.3 ps) |
| E2 | no diode for a fix's new wire | two antenna diodes in each cluster, counted by `check_spares` (`release_1_1`) |
| E3 | a metal-only fix at the top moves the trunk and lanes | fixed: release 1.2's fix held the trunk and lanes, and `check_trunks` and `check_lanes` passed on the patched top (`release_1_2`); procedure in the integration notes |

Also closed: every testbench run passes on the RTL and on both levels'
netlists, the slice's coverage is 100% of lines and branches, its mutant
draw catches 28 of 30 and 19 of 20 with three survivors argued in
`signoff/pending`, and the top's catches 30 of 30 and 20 of 20.

Open:

* the slice's mutant draw leaves three survivors (11, 13 and 94), argued in
  `signoff/pending`. A probe that watched the banks' pins and the slice's
  `idle` port from the bank model caught 13 and 94, but it reached into the
  design, which the sign-off's bench rule keeps out of the bench, so it was
  not taken. Catching 94 needs a bench on the slice's own ports;
* the slice's global route leaves an overflow after repair on global routes
  (187 in run `slice_clock_buffers`, 373 before), which detailed routing
  clears (DRC clean). The foot of banks 1 and 2 is where release 1.1's last
  shorts stood, and where the slice builds with more straps failed.

The top's tree against the slices is decided and built in: the top's
clock script keeps the top's tree early with no delay buffer. On the
extracted views the slices' registers lag the top's by 0.247 ns (slow)
and 0.164 ns (fast), and flat timing of run `top_sram_diodes` gives
the worst boundary margin as hold into the slices at the fast corner,
+0.161 ns (out of the slices +0.179 ns, which balancing would take to
about +0.02 ns; setup over 4.3 ns each way) (`doc/integration.rst`,
Clocks).

The same-shape stage scripts that `duplicates` listed (the trunk and lane
stages' wire and cell scripts, the top's two clock scripts, the two
via-sizing procedures) are folded into one procedure each, with each
stage's DEF shown byte-identical on release 1.0's inputs (run
`top_same_shape`).

## Releases

### Release 1.3

Release 1.3 is run `release_1_3` (`runs/release_1_3.rst`): one `make
signoff` from a clean checkout of commit 986a346, on an empty `build/`,
from 18:59 to 00:31 UTC (5 hours 31 minutes). Every step passed, and its builds equal
those of runs `slice_clock_buffers` and `top_sram_diodes` byte for byte.
What changed from release 1.2:

* Power corner: sign-off's power and IR checks, `make current-density`
  and `make top-ir` take the workload's power at the kit's fast corner
  (`[power] corner = "fast_1p32V_m40C"` in both levels' configurations),
  the top of the supply range; release 1.2's figures were at the typical
  corner.
* Function: release 1.2's idle drain cycle after a taken last beat and `ID`
  0x5A02 are in the RTL and every bench (commit a9dc60f), so the top is
  built from the RTL with no metal-only fix.
* Grid: the top's supply columns are 4.0 um wide over the slices, and the
  feet under the slices' straps reach onto them (run `top_grid_columns`).
  The slice's grid is release 1.1's.
* Clock tree: the slice's tree is built of `sg13g2_buf_4` leaves and
  `sg13g2_buf_8` levels below an `sg13g2_buf_16` root, in place of
  release 1.2's `sg13g2_buf_16` throughout (run `slice_clock_buffers`).
* Extraction: the top's routing stage stores again, shapes unchanged, any
  wire that extraction leaves open (`flow/common/open_nets.tcl`); one spare
  tie net needed it (run `slice_clock_buffers`).
* Antennas: the top puts a diode under every driven input of each header
  SRAM before global routing (`flow/pua_top/diodes.tcl`, 176 diodes), since
  the flow's check leaves out the SRAM's own metal (run `top_sram_diodes`).
* Build: the slice's views replace their files only when their content
  differs, so that the top's stages stand when the views are written again
  the same.
* Figures (run `release_1_3`, as in runs `slice_clock_buffers` and
  `top_sram_diodes`): SIGNOFF PASS
  at both levels with the release bars (31 checks each), drops of 0.676%
  (top) and 0.253% (slice) on VDD, current density 0.914 at worst (the top's own rails), strict
  antenna deck worst 202.6.

To rebuild: clone commit 986a346 beside the specification's lock, link
`build/` to an empty folder and run `make signoff`.

### Release 1.2

Release 1.2 is run `release_1_2` (`runs/release_1_2.rst`): one `make
signoff` from a clean checkout of commit dff0e67, on an empty `build/`,
from 13:46 to 16:14 UTC (2 hours 28 minutes). Every step passed.

* What changed from 1.1, and why: the first change of function on the top's
  metal and via layers alone, on release 1.1's spares (see the
  specification's Spare cells section, and Drain lanes under its Top-level
  units). In the cycle after a drain beat with
  `dr{L}_last` is taken, `dr{L}_valid` is low, so that the drain receivers
  can switch their page buffer; `ID` reads 0x5A02. `doc/interface.rst`
  states both rules for both releases. No outline, pin, clock, mode,
  base-layer cell or RTL file of release 1.1 changes, and the slice is
  release 1.1's.
* How it is built: the release 1.1 sources stay as they are; `eco/` patches
  the RTL and the benches that carry either rule into `build/eco/src`
  (`make eco-sources`), and the patched RTL is synthesized with the base
  top's settings as the fix's `files.synth`. The fix stage
  (`flow/pua_top/eco_fix.py`, `make top-eco`) opens release 1.1's final top,
  takes 11 spares and 3 cluster diodes, and routes only the 33 nets whose
  pins change, with every other net held, patches included. It is signed off
  by `signoff/pua_top_eco.toml`, whose `[frozen]` table starts at release
  1.1's top. `make signoff` runs it all: the slice and the base top from
  the RTL, the check of release 1.1's digests, the fix, both release
  sign-offs, the hand-off from the patched top and the own scripts.
* Sign-off, with the release bars: `SIGNOFF PASS pua_slice_eco: 31 passed`
  and `SIGNOFF PASS pua_top_eco: 32 passed; not applicable: rebuilt,
  faults`, each record check holding the figures to `runs/signoff.csv`.
  Frozen figures: 0 cells added, removed, resized or moved, 33 nets
  rerouted of 33. Setup +0.212 ns, hold +0.050 ns, VDD drop 0.7927%
  against 0.8%, ring port skew 0.411 ns, as in 1.1 but for setup (+0.207)
  and the drop (0.7925%).
* The slice, the base top and their views equal release 1.1's to the byte
  (`make check-release-1-1`), and the patched top equals run
  `top_fix_patches`'s.
* The runs that led there: `top_fix` (`runs/top_fix.rst`) failed routing
  and DRC on three Metal2 spacing markers, since the held copy of each
  neighbour lacked the small patches that the router adds beside vias;
  `top_fix_patches` (`runs/top_fix_patches.rst`) held them and passed.

To rebuild: clone commit dff0e67 beside the specification's lock, link
`build/` to an empty folder and run `make signoff`. The base top's release
sign-off stays as `make release-top`, and release 1.1 and 1.0 stay
buildable from their commits.

### Release 1.1

Release 1.1 is run `release_1_1` (`runs/release_1_1.rst`): one `make
signoff` from a clean checkout of commit 4383274, on an empty `build/`,
from 04:09 to 06:50 UTC (2 hours 41 minutes). Every step passed, and the figures of the
targets table are its figures.

* Sign-off, with the release bars: `SIGNOFF PASS pua_slice_eco: 31 passed;
  not applicable: rebuilt, levels, faults` and `SIGNOFF PASS pua_top: 31
  passed; not applicable: frozen, rebuilt, faults`. The record check held
  each level's figures to its row in `runs/signoff.csv` (18 and 19 items).
* The databases, DEF files and netlists are those of runs
  `slice_antenna_macros` and `top_antenna_macros` to the byte.
* Own scripts, all PASS, each with its bad case: four-state reset, scan
  shift through all 25 chains, trunk, lane and spare checks, gate-level
  BIST at both levels, the strict antenna deck, flat timing, the hand-off
  views against flat timing, current density and IR sum.

What changed from release 1.0, and why:

* Spare cells in both levels' base layers (design review E1 and E2), so
  that a late functional fix can be made on metal alone: 63 clusters in
  the slice and 102 at the top, each with its flop on `core_clk` before
  the tree and two antenna diodes, checked by `scripts/check_spares.tcl`.
  The top's channel clusters' flops hang on a buffered clock feed of their
  own, which keeps the clock slew at 100.3 ps.
* The top's flow and its sign-off read the slice views that the hand-off
  gives: LEF with antenna areas, and one Liberty view a corner from
  sign-off's extraction, each corner in a session of its own, with the
  derates in the check arcs (`top_slice_views` left `signoff/pending`).
* The top's tree stays early against the slices, decided from flat timing
  of the boundary classes (worst margin +0.151 ns, against about +0.02 ns
  if balanced).
* The top's clock buffers are kept off the strip's top rows, whose rails
  only the feet under the slices feed, and TopMetal1 supply stripes end
  with obstructions, which mended a current-density miss and a spacing
  marker.
* The top's flow repairs setup to 0.15 ns on the global-route estimates
  and hold to 0.08 ns, because extraction took up to 0.09 ns off a path
  that the estimates had passed.
* The slice ECO puts a diode on each bank input whose net reaches the
  antenna limit once the bank's own metal is counted, which the flow's
  antenna check leaves out.
* The same-shape stage scripts are folded into one procedure each, with
  each stage's DEF unchanged on release 1.0's inputs (`top_same_shape`).

To rebuild release 1.1, check out commit 4383274 into an empty folder and
run `make signoff` there; it rebuilds both levels to the byte from that
commit's files.

### Release 1.0

Release 1.0 is run `release_1_0_clean` (`runs/release_1_0_clean.rst`):
one `make signoff` from a clean checkout of commit fe7a13c, on an empty
`build/`, from 22:46 to 02:54 UTC (4 hours 8 minutes). Every step passed.

* Sign-off, with the release bars: `SIGNOFF PASS pua_slice_eco: 31 passed;
  not applicable: rebuilt, levels, faults` and `SIGNOFF PASS pua_top: 31
  passed; not applicable: frozen, rebuilt, faults`. Their DRC ran the kit's
  main rules, as the release bars do above 10,000 cells; the slice's
  recorded run of `release_1_0` also ran the extra rules, with no marker.
* The databases are those of runs `release_1_0` (slice) and `top_grid_feet`
  (top) to the byte, and so are all 185 sign-off figures.
* Own scripts, all PASS: four-state reset, scan shift through all 25
  chains, trunk and lane checks, gate-level BIST at both levels, the strict
  antenna deck, flat timing, the hand-off views against flat timing,
  current density, IR sum, and every bad case of these.
* Hand-off views: `make handoff` wrote them from the release run's
  databases, after `handoff_sources.py` had confirmed that each level's
  sign-off run read the database handed on. Each Liberty view reads
  sign-off's SPEF of its corner and carries the derates in its check arcs.
* Open at release 1.0: the top's slice views without SPEF and derated
  check arcs (`top_slice_views`), the slice's three mutant survivors, the
  slice's global-route overflow, the top's tree against the slices', and
  the same-shape stage scripts.

To rebuild release 1.0, check out commit fe7a13c into an empty folder and
run `make signoff` there; it rebuilds both levels to the byte from that
commit's files.

### Hand-off

`make signoff` writes the hand-off of each level into `build/handoff/`:

| File | Contents |
|---|---|
| `build/handoff/pua_slice/pua_slice.gds`, `build/handoff/pua_top/pua_top.gds` | layout; the top's merges the slice's |
| `build/handoff/NAME/NAME.lef` | abstract LEF with each signal pin's antenna gate and diffusion areas |
| `build/handoff/NAME/NAME_slow.lib`, `_typ.lib`, `_fast.lib` | timing view of each corner, each written in a session of its own |
| `build/handoff/NAME/NAME.v` | netlist exported by the level's sign-off run, antenna diodes included |
| `build/handoff/NAME/NAME_slow.spef`, `_typ.spef`, `_fast.spef` | sign-off's extraction of each corner |
| `build/handoff/NAME/NAME_func.sdc`, `NAME_shift.sdc`, `NAME.sdc` | constraints of each mode and the file that both source |

The views come from the base top, which now carries release 1.2's change.
Release 1.2's views came from its patched top (flow variant `eco`, at commit
ca2b636), and the slice's views are release 1.1's in every release.

`doc/integration.rst` tells the chip team how to place and connect the
block, and `doc/pins.rst` gives every pin's layer and position. The items
still open are listed under Status.

## Sign-off flow

`make signoff` is the release run. From a clean checkout it rebuilds both
levels to GDS, signs each off with `signoff run --release` (into
`build/signoff/pua_slice_eco` and `build/signoff/pua_top`), writes the
hand-off views into `build/handoff/` (GDS, abstract LEF, one Liberty view a
corner, netlist, SPEF a corner and SDC a mode, see `doc/integration.rst`),
and runs the project's own scripts. Its steps share the 15 cores: the slice
flow first; then the top's flow beside the slice's sign-off; then the top's
sign-off beside the scripts that read only layouts and netlists; then the
hand-off and the scripts that read the sign-off runs. Each step logs to
`build/signoff-logs/STEP.log`, and a failed step stops only the steps that
need its result. The release bars fail on any open item, and their record
check holds each level's figures to its row in `runs/signoff.csv`, which
`make signoff-slice` and `make signoff-top` write (`signoff run --record`)
during closure work.

| Script | What it checks |
|---|---|
| `scripts/scan_shift.tcl` | shifts a pattern through every chain of the final netlists at 25 MHz |
| `scripts/fourstate.sh` | no control output of the top is unknown after reset, in Icarus |
| `scripts/flat_timing.sh` | setup and hold of both netlists and SPEFs flat, both corners and modes |
| `scripts/handoff_views.sh` | the top on the slice's hand-off LEF and Liberty, against flat timing |
| `scripts/check_trunks.tcl` | every clock trunk segment of the routed top at twice minimum width and spacing |
| `scripts/check_lanes.tcl` | every north lane of the routed top on its own TopMetal1 column |
| `scripts/check_spares.tcl` | spare clusters of each level: count, kinds, ties, open outputs, flops on the tree, at most 110 um from any logic cell |
| `scripts/current_density.py` | every supply segment at half the LEF limit at 1.25 times the current of the sign-off runs' power corner, per level and on the merged grid; runs at different corners fail |
| `scripts/ir_sum.py` | the two levels' static drops summed against 1.6% |
| `scripts/bist_gate.sh` | BIST passes on the final netlists at both levels |
| `scripts/antenna_markers.py` | the top's GDS under the kit's antenna deck made strict, which counts a diode only where the judged layer reaches it (`make strict-antenna`) |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, bank orientation, chains, layers |
| `scripts/top_ir.tcl` | the top's grid drawn again by the flow's scripts on a routed top and solved at sign-off's powers and taps (`make top-ir`), the design loop for grid changes |

Each script has a bad case under `tests/cases/` and a make target that shows
it failing (`test-*-fails`).

The scripts of release 1.2's metal-only fix stay in the tree outside the
build and CI, since the base build now carries its change: `eco/`,
`flow/pua_top/eco.mk` and `eco_fix.py`, `signoff/pua_top_eco.toml`,
`designs/pua_top_eco.json`, `scripts/release_digest.py`, `eco_paths.tcl`
and `eco_picture.py`, and `runs/release_1_1.sha256`. They run at commit
ca2b636, where `make signoff` is release 1.2's run.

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
* the bench on a copy of the RTL with release 1.1's drain lane and `ID`, and
  on one that holds a waiting header back a second cycle, which must fail
  (`test-bench-drain-fails`).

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
