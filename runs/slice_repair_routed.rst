slice_repair_routed
===================

The routed slice of run slice_channels_wide missed setup by 3.13 ns at the
slow corner, and 229 pins broke the slew limit. The worst paths leave the
banks' head-entry multiplexers in the channels for the drain registers in the
south band::

   g_bank[2].u_bank/_1061_/Y (sg13g2_a22oi_1)   322 fF   4.12 ns slew   3.09 ns
   u_drain/_1657_/Y (sg13g2_o21ai_1)             97 fF   1.47 ns slew   1.36 ns
   slack -3.127 ns, 98 of 8,018 endpoints

Cause and fix
-------------

Repair ran only on placement parasitics, before routing, and the platform
keeps every resize to the cell's own footprint. This run repairs design and
timing again on global-route parasitics (``SKIP_INCREMENTAL_REPAIR = 0``) and
lets repair size across footprints (``MATCH_CELL_FOOTPRINT=0`` on the flow's
command line, since the platform's setting is read after the block's). The
incremental global routes after repair took about a minute each.

=====================================  ===================  ===================
Figure (sign-off, routed)              slice_channels_wide  this run
=====================================  ===================  ===================
Setup, slow corner                     -3.127 ns (98)       -2.608 ns (71)
Hold, fast corner                      -0.035 ns (3)        +0.016 ns
Pins over the slew limit, slow corner  229                  101
Pins over the capacitance limit        85                   63
Cells besides fill                     22,944               23,034
Detailed-route violations at the end   2                    2
=====================================  ===================  ===================

Repair on global-route parasitics reported +0.005 ns, so the routed wires
are still longer than the global routes. The same 2-input gate still drives
the same net, which runs from bank 2's channel to the drain registers.

What failed or went unchecked
-----------------------------

This run was signed off only for placement, antennas, parasitics, slack and
electrical rules; the top of this pass reads the slice views of
slice_channels_wide. The worst nets need buffering by wire length, or a
slew and capacitance margin in repair, before they route; that is the next
change. Detailed routing left the same two Metal5 shorts beside a VSS stripe
over bank 2 as before. The sign-off run of slice_channels_wide, which had the
same two, passed its routing, DRC and LVS checks.
