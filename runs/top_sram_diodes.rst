top_sram_diodes
===============

The top laid out again with a diode under every driven input of each header
SRAM, for the strict antenna deck's miss of 232.8 on one header SRAM input
in run slice_clock_buffers. Built in the working tree by ``make
slice-abstract`` and ``make top-finish`` on an empty ``build/`` (the
machine's build folder was lost), signed off with ``--record`` at the top
(``make signoff-top``) and with the release bars at both levels (``make
release-slice``, ``make release-top``), and the own scripts run on the result
(``make signoff-scripts-layout``, ``make handoff``, ``make
signoff-scripts-runs``). A second build of commit c1cebc7 in a clean clone
beside it gave the same slice databases and the same top database, DEF and
netlist, byte for byte (the GDS differs in its header's date). No
clean-checkout release run was made.

Cause
-----

The strict deck's gate in run slice_clock_buffers is the input ``A_ADDR[6]``
of ``u_header_queue0.u_sram.u_macro`` (net ``net5125``): 168.0 on Metal3
and 63.2 on Metal2, 232.8 in all. The flow's antenna check reads the same
net at 112.5 on Metal3 and passes it, since it counts only the top's own
wire and divides by the gate area that the SRAM's LEF states for the pin
(0.20085 um2). The deck also counts the pin's metal inside the macro, which
the LEF gives as ``ANTENNAPARTIALMETALAREA`` (10.6 um2 of Metal2 and 3.8 of
Metal3), and its 63.2 on those 10.6 um2 of Metal2 implies a gate of about
0.17 um2. The top's diodes guarded the slices' pins alone, so nothing
protected the header SRAMs' inputs.

Change
------

``flow/pua_top/diodes.tcl`` puts an ``sg13g2_antennanp`` in the row under
every driven input pin of each header SRAM (the blocks that are not
``pua_slice``) before global routing, as it does under each slice input. It
passes clock pins, tie-driven nets and nets that already carry a diode, and
stops if a pin is not on the macro's south edge or if it finds none::

  diodes: 1276 diodes, 420 under slice inputs, 680 beside gates that slice outputs drive and 176 under header SRAM inputs, 0 pins already protected

Placement, the trees and the repair before global routing are those of run
slice_clock_buffers; the 176 diodes are legalized into the strip's rows
(42.9 um at most from their place on ``4_cts.odb``).

Result
------

Global routing left no overflow, and detailed routing ended clean after
four rounds of the flow's antenna repair (36 diodes after global routing,
then 42, 6 and 2 after detailed routing). The final top holds 1,566 diodes,
204 of them in the spare clusters, and 29,872 cells besides fill (29,635
in slice_clock_buffers). The extraction step stored the spare tie net
``spare_87_lo0`` again, as in slice_clock_buffers::

  open nets: round 0, 1 nets open after extraction: spare_87_lo0
  open nets: spare_87_lo0 stored again with its first of 17 paths last
  open nets: round 1, 0 nets open after extraction:
  SIGNOFF PASS pua_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS pua_slice_eco: 31 passed; not applicable: rebuilt, levels, faults    (--release)
  SIGNOFF PASS pua_top: 31 passed; not applicable: frozen, rebuilt, faults          (--release)
  strict antenna: metal, 8 gates marked, 0 over 220, worst 202.6 (Ant.b_Metal4)
  strict antenna: via, 0 gates marked, 0 over 22, worst 0.0 (none)
  strict antenna: PASS

=====================================  ====================  ====================
Top figure                             slice_clock_buffers   This run
=====================================  ====================  ====================
Power, slices included                 294.44 mW             294.47 mW
Drop, VDD and VSS                      0.675%, 0.617%        0.676%, 0.614%
Setup, slow corner                     +0.243 ns             +0.246 ns
Hold, fast corner                      +0.045 ns             +0.050 ns
Port skew (ring_clk), clock slew       0.417 ns, 106.1 ps    0.412 ns, 114.7 ps
Cells placed besides fill              29,635                29,872
Strict antenna deck, worst             232.8 (10 marked)     202.6 (8 marked)
=====================================  ====================  ====================

The slice is run slice_clock_buffers' (its sign-off figures repeat to the
digit: 58.03 mW, setup +0.191 ns, hold +0.047 ns).

Own scripts
-----------

Every own script passed, with its bad case (``make signoff-scripts-layout``
and, after ``make handoff``, ``make signoff-scripts-runs``)::

  signoff-scripts: all passed        (fourstate to test-open-nets-fails, 18 steps)
  signoff-scripts: all passed        (flat-timing to test-power-scripts-fail, 8 steps)
  scan: PASS, 925 x 16, 1650 1650 1650 1649 206 flops on chains 0 to 20
  check_spares: PASS (102 clusters, flops 13 to 24 cells under port core_clk, farthest logic cell 100.1 um from a cluster)
  flat_timing class into_slices hold worst 0.161 total 0.000 failing 0      (fast, func)
  flat_timing class out_of_slices hold worst 0.179 total 0.000 failing 0    (fast, func)
  flat_timing: PASS
  handoff_views: PASS
  ir_sum: PASS (slice 0.253% + top 0.676% = 0.928% against 1.6%) on VDD
  pua_top    VDD   Metal1     (  1272.09,    446.04)     0.44 um     0.201     0.457   0.50   um  0.914    324340      0
  merged     VDD   Metal1     (  1414.82,    468.72)     0.44 um     0.157     0.358   0.50   um  0.716    217326      0
  merged grid VDD: 223.1 mA, worst drop 10.32 mV (0.7819% of 1.32 V), 2958 steps, 52 s
  current_density: PASS (worst ratio 0.914 on pua_top VDD Metal1 at (1272.09, 446.04))

Flat timing met setup (+0.051 ns, slow corner) and hold (+0.050 ns, fast
corner) in both modes. The clock script reports the slices' registers
0.247 ns (slow) and 0.164 ns (fast) after the top's, so hold out of the
slices (+0.179 ns) keeps the top's tree early.

The release sign-off of the top emptied ``build/signoff/pua_top`` while the
first pass of ``make signoff-scripts-runs`` read it, so its power scripts
found no report; the pass above was run again after the release sign-off
ended, with ``make handoff`` before it.

Build note
----------

A second ``make signoff`` after ``make slice-abstract`` in the clean clone
began the top again from synthesis: the slice's views were written again
with the same content and newer dates, and ORFS redoes a stage on newer
inputs. The views are now written beside their place and replace it only
when they differ (Makefile, ``keep_view``); on that clone's slice build all
four views were then kept with their dates. That release run was stopped.
