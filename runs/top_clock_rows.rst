top_clock_rows
==============

The top of run top_stripe_ends rebuilt from the clock tree stage with the
top's own clock buffers kept off the strip's top rows
(``flow/pua_top/clock.tcl``): every clock-net driver of the top's trees
that stands in the rows under the south slices' halo, or in the row that
shares their lowest VDD rail, goes four rows down before legalization.
``make top-finish`` (8 threads), ``signoff run signoff/pua_top.toml -j 14
--record`` and ``make current-density``. The figures it wrote to
``runs/signoff.csv`` were not kept, since the run fails sign-off; the file
keeps the rows of top_stripe_ends.

Why
---

``make current-density`` on top_stripe_ends failed at 1.089 on the VDD
Metal1 rail at (1,551.45, 461.16) um. That rail and the one above it are
fed only by the feet under the slices' supply columns, about 75 um apart,
since the strip's TopMetal1 stripes end 14 um below the slices, and their
cells' current runs along the rail to the feet (the feet's via stacks carry
0.1 to 0.5 mA each into those rails). Three of the crossbar's 16-drive
clock buffers stood on that rail between two feet.

Flow
----

::

  clock: 32 clock buffers moved below the strip's top rows, 3 of them back in those rows

A first try of this run moved them one row only, and legalization put all
of them back; the script now moves them four rows and counts those that
come back. Detailed routing ended with no violation.

Results
-------

``make current-density`` PASSES on this build: top VDD worst 0.935 at
(1,501.33, 468.72) um, top VSS 0.660, slice 0.941, merged grid drop
1.059% (VDD) and 1.069% (VSS).

Sign-off FAILS on one setup endpoint::

  SIGNOFF FAIL pua_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
  fail setup/func/slow_1p08V_125C: -0.012373 ns (at least 0), dr1_ready to g_drain[1].u_lane.dr_data[83]$_DFF_PN0_/D; 1 of 14270 endpoints miss

Hold +0.041 ns, clock slew 105.8 ps, IR drop 0.792%, 285.96 mW, DRC 0,
29,854 cells. The failing path is an input port path from a drain lane's
ready input to its data register, the same class as the worst setup path
of top_spare_feed (+0.031 ns, ``dr2_ready``) and of top_stripe_ends
(+0.118 ns): its margin moves by about 0.1 ns from build to build since
the flow's hold margin went to 0.08 ns, which puts hold buffers on the
input paths whose minimum delay is short.

Decided
-------

The clock buffers stay off the strip's top rows (kept in the flow: it
removes the current density miss). The drain ready inputs' setup needs its
own fix before the top can be signed off again (``top_ready_setup`` in
``signoff/pending``).
