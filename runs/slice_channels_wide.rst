slice_channels_wide
===================

The slice's first route to GDS. With the banks under strap repeats 0, 2, 3
and 5 and 200 um channels, the east third of the slice above the south band
stayed empty while each channel held two banks' logic at about 61% density.
Global routing after the clock tree overflowed by 6,056 (run
slice_route_upright and its rerun with sparse stripes), most of it upright in
channel 0 at the height of the ECC decoders::

   ('Vertical', 'chan0') 1333      ('Vertical', 'chan1') 293
   top nets: g_bank[].u_bank/u_decode/..., capture_word[], buffer[], decoded_entry[]

Cause and fix
-------------

The channels were too narrow for the decode logic of two banks, and the
router gives Metal5 over a bank almost no capacity, so it could not spread
sideways either. Bank 0 now stands at the west edge of the core under repeat
0, bank 1 as far east as repeat 3 allows, bank 2 back to back with it under
repeat 4 and bank 3 at the east edge under repeat 7. The channels are 359 and
336 um wide and the whole core width is used. The banks' Metal5 supply
stripes now cover every fourth row pair (44.96 um pitch), which leaves seven
eighths of Metal5 over a bank to crossing wires in detailed routing.

Incremental global routing after antenna repair had run for 30 minutes
without ending, in FastRoute's maze routing of the dirty nets, so antennas
are repaired after detailed routing only, and repair after global routing is
skipped (settings ``SKIP_ANTENNA_REPAIR`` and ``SKIP_INCREMENTAL_REPAIR``).

Figures
-------

====================================  ===================  ==================
Figure                                200 um channels      wide channels
====================================  ===================  ==================
Global-route overflow at placement    1,745                0
Setup at placement (before repair)    -0.158 ns            -0.087 ns
Setup after the clock tree            -0.208 ns            -0.030 ns
Hold buffers                          488                  411
Global-route overflow after the tree  6,056                186
Detailed-route violations, first/end  --                   8,773 / 2
Antenna diodes after routing          --                   402 + 12, 0 left
====================================  ===================  ==================

All at the slow corner on placement parasitics, before routing. The routed
slice has 22,948 cells besides fill (414 of them antenna diodes), 442,433
um2 of standard cells, and a GDS (``runs/pictures/slice_route.png``).

What failed or went unchecked
-----------------------------

Two Metal5 shorts between a signal net and a VSS stripe over bank 2 were left
by detailed routing. The sign-off run of this layout reads setup at -3.13 ns,
with 98 endpoints missing, on the paths from the banks' head entries to the
drain registers in the south band. A 2-input AND-OR cell drives 322 fF there
with a 4.1 ns slew, and buffer trees of ``sg13g2_buf_1`` feed the read
pointers. The platform's ``MATCH_CELL_FOOTPRINT`` keeps repair from sizing
cells up across footprints, and repair after global routing was skipped, so
nothing repaired the routed wire loads. Both are the next run's changes.
