slice_bist_fault
================

The slice's mutant draw left five survivors after the full sign-off of
slice_layer_rc. Two of them (92 and 97) break only the reporting of a BIST
mismatch, and no bench run could make a bank fail, because every bank passes
March C- on the kit's SRAM model:

::

  survivor 92 (control): rtl/slice_bist.v:121: the value after 'if (last_op) begin' stuck at 0, in the logic of u_bist.fail
  survivor 97 (control): rtl/slice_bist.v:167: 'state == LEAD' inverted, in the logic of u_bist.failed

The same cause left the mismatch branch of ``slice_bist`` (lines 169 and 170)
as the only RTL lines that no run reached.

Fix
---

The SRAM is a black box at the design's boundary, so a fault in it can be
modelled without touching the design. ``tb/sram_256x64_model.v`` now stands
for ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in both sign-off configurations
(``model`` of its ``[[macro]]``). It wraps the kit's own array and holds one
``A_DOUT`` bit of the bank that ``+stuck_bit=SLICE.BANK.BIT.VALUE`` names, and
does nothing without that argument. The bank is found by its instance name,
which keeps ``u_sliceN`` and ``g_bank[N]`` in the RTL, in the mutants' flat
netlist and in the routed netlist. The bench never reaches inside the design,
and sign-off's design check still reports no such place.

The new run ``+test=bist_fault +stuck_bit=0.2.37.1`` starts BIST on all four
slices with bit 37 of slice 0's bank 2 stuck at 1. It expects
``BIST_STATUS`` 0x0493 (slice 0 failed, slices 1 to 3 passed, header queue
not run), and checks that the status stays after a configuration write:

::

  pua_tb.dut.u_slice0.g_bank[2].u_bank.u_sram.u_macro: A_DOUT[37] stuck at 1
  [2646] bist: target 0 ends with status 3 after 2604 cycles
  [2646] bist: target 1 ends with status 2 after 2604 cycles
  [2646] bist_fault: slice 0 failed and the other slices passed
  [3090] bist: status stays 0493 after a configuration write
  BENCH PASS

The run takes 3,226 core cycles, 0.11 s of Verilator time and 10 s on
Icarus. It is the bench's twelfth run, the most that sign-off allows.

``make test-bench-bist-fault-fails`` runs the same arguments on Icarus with
the kit's SRAM model, where no bit is stuck, and must see the run fail:

::

  ERROR bench 22053.7 ns cycle 2646: BIST_STATUS 0492 with slice 0 bank 2 stuck, expected 0493
  test-bench-bist-fault-fails: PASS, the clean bank was caught

CI runs it after the slice's function sign-off.

Result
------

``signoff run signoff/pua_slice.toml --only bench,mutants,coverage -j 3``
(the draw is unchanged, since it depends on the RTL alone):

=====================================  ===================  ===================
Figure                                 slice_layer_rc       this run
=====================================  ===================  ===================
Mutants caught, all                    28 of 30             28 of 30
Mutants caught, control logic          17 of 20             19 of 20
Survivors                              11, 13, 92, 94, 97   11, 13, 94
Line coverage                          99.624%              100%
Branch coverage                        99.539%              100%
RTL simulation, all runs               13.6 s               14.5 s
=====================================  ===================  ===================

The mutants report now names the bist_fault run as the one that catches
mutants 1, 8, 23, 91, 98, 99 and 101, which the bist run had caught before.

The three survivors that remain are argued in ``signoff/pending``, each after
reading its change:

* 11 leaves ``hard_limit_q`` without reset. It differs only during a reset and
  in the first cycle after it, while ``snap_valid`` still holds its reset value
  of 0, so the timeout engine compares no limit with it.
* 13 inverts address bit 6 of bank 1 at every functional access. Writes and
  reads move to the same other word, the BIST port keeps its own address, and
  the drain reads only slots written since their unit opened.
* 94 lets the slice look empty in the one cycle in which a descriptor sits in
  its boundary register. The top reads ``idle`` only for the header-queue run,
  after 15 cycles without a crossbar output, and passes a slice start on only
  after three such cycles (review row S2), so neither read can fall on that
  cycle. Only a bench of the slice alone could see it, and sign-off counts no
  such bench at a release.

The run is in the top's bench list too, since both levels share the bench.
``signoff run signoff/pua_top.toml --only design,bench,mutants,coverage -j 3``
passes every run, and its draw still catches 30 of 30 and 20 of 20. The
top's line coverage rises from 99.656% to 99.828% and its branch coverage
from 98.627% to 99.020%. The header queue's own mismatch branch
(``rtl/top_bist.v`` line 296) is still not reached, because the header
SRAMs keep the kit's model.

The function sign-off took 9 min 21 s for the slice (bench 311 s, coverage
314 s, mutants 559 s) and 13 min 42 s for the top (bench 238 s, coverage
246 s, mutants 820 s), both at 3 jobs. CI runs them at 5 jobs each.

``signoff run signoff/pua_slice.toml --only gatesim -j 3`` on the
synthesized and routed netlists of slice_layer_rc passes every run from all
four starts, the new one included (5 min 26 s). In the routed netlist the
model finds its bank as ``u_slice0.u_g_bank[2].u_bank.u_sram.u_macro``.

Not run
-------

Sign-off's lock check has no lock folder beside this checkout and was not
applicable here. The top's gate-level check was not run. Equivalence, layout
and timing were not run either, because the change does not reach their
inputs.
