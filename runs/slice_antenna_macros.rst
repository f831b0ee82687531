slice_antenna_macros
====================

The slice of run slice_spares with a diode on each bank input whose net
reaches the antenna limit once the bank's own metal is counted
(``flow/common/macro_pin_diodes.tcl``, called at the end of the timing ECO
in ``flow/pua_slice/eco.tcl``). ``make slice-abstract`` reran only the ECO,
the finish and the views (11 minutes); then ``signoff run
signoff/pua_slice_eco.toml -j 6 --record`` and ``make strict-antenna`` on
the slice's GDS alone.

Why
---

``make strict-antenna`` on the top of run top_setup_margin failed on one
gate, inside bank 3's SRAM of slice 0 (slice coordinates (1,104.4,
780.2) um, two markers of 255.1 on Ant.b_Metal4 and up). The deck on the
slice's GDS alone gives the same gate (14 marked, 2 markers over 220). The
gate is the input of the bank's ``A_ADDR[5]``; its net runs 82.3 of the
limit on Metal3 and 101.5 on Metal4 outside the macro, and 70.4 on Metal2
inside it. The flow's antenna check (OpenROAD ``check_antennas``) gives
the net 184.48 at Metal4 and counts nothing inside the macro, although the
bank's LEF states it for each pin (``ANTENNAPARTIALMETALAREA`` 13.93 um2 on
Metal2 over a gate of 0.20085 um2, ``ANTENNAMAXAREACAR`` 70.25). The sum,
184.48 plus 70.25, is the deck's 255. Release 1.0's slice had no such net;
the spares moved this one onto longer Metal3 and Metal4 routes.

Change
------

After the ECO's own antenna repair, ``macro_pin_diodes::find`` reads the
``ANTENNAMAXAREACAR`` of every macro pin from the LEF files of the flow,
asks ``check_antennas -net NET -verbose`` for each macro input net's worst
cumulative metal ratio on the layers where the net reaches no diffusion,
and lists the pins where the two reach 200, the kit's limit.
``macro_pin_diodes::protect`` puts a ``sg13g2_antennanp`` beside each such
pin and removes the net's wires; the ECO legalizes the diodes with every
other cell locked and routes those nets again, and fails if a pin is still
listed after that. The procedure fails on a LEF value outside a pin and on
a net for which the check prints no cumulative ratio.

::

  macro_pin_diodes: 1128 macro inputs with metal of their own checked, 1 reach 200.0
  macro_pin_diodes: g_bank\[3\].u_bank/u_sram/u_macro/A_ADDR[5] on g_bank\[3\].u_bank/u_sram/net3938, 184.5 outside and 70.2 inside the macro
  slice eco: 1 diodes on bank inputs

Legalization moved the diode 31.3 um to the nearest free site. The route of
that net left 21 violations in its first pass and none after its repair
passes. Everything before that step repeated run slice_spares line for
line (36 cells added, 13 resized, 10 moved, 118 nets changed).

Results
-------

``make strict-antenna`` on the slice's GDS: PASS, 12 gates marked, none
over 220, worst 203.5 (Ant.b_Metal4); before, 14 marked, 2 markers over
220, worst 255.1.

``SIGNOFF PASS pua_slice_eco: 30 passed; not applicable: rebuilt, levels,
faults, record``, with every figure of slice_spares but the cell area
(473,393 um2, 5 um2 more for the diode): setup +0.045 ns, hold +0.047 ns at
the fast corner, DRC 0 on 862 rules (main and extra), LVS clean, no
antenna net, IR drop 0.445% (VDD) and 0.349% (VSS), 58.61 mW. Its 16
figures are recorded in ``runs/signoff.csv``.

Decided
-------

The bank-input diodes stay in the ECO. The top is rebuilt on these views
in run top_antenna_macros.
