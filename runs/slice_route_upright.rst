slice_route_upright
===================

First routing attempt of the slice with its banks upright, from the clock
tree on. The tree met setup (+0.003 ns) and, with 499 hold buffers, hold
(+0.030 ns) on placement parasitics. Global routing then overflowed by 5,180,
more than the 1,181 of the same placement without a tree, and more than the
3,009 of the previous clock-tree database, whose banks had no Metal5 stripes
over their supply rows::

   Metal2           96783         54597           56.41%             1 /  3 / 562
   Metal3          161683         83321           51.53%             2 /  1 / 889
   Metal4          231488         93657           40.46%             1 /  4 / 2121
   Metal5          286314         75619           26.41%             4 /  1 / 1608
   Total           776268        307194           39.57%             8 /  9 / 5180

Where it lies
-------------

Of the overflow, 2,249 is horizontal in cells of no capacity over the two
middle banks (x 330 to 567 um, y 600 to 1,100 um), and 2,690 is vertical in
channel 0 and over bank 0. The horizontal part is nets that join the two
channels straight across the backs of the pairs: the write word and address,
the BIST controls and the reset and scan-enable trees, each driven from the
south band and loaded in both channels. Global routing counts Metal5 over the
banks as blocked, and the stripes that join the banks' supply rows now block
half of it for the detailed router too. The vertical part is channel 0, where
each bank's head entries, write data and capture words run the 780 um from
the band to the top of the channel.

An exclusive fence over the stack, tried on the same floorplan and grid,
keeps the drain and every other cell out of the channels. Its placement
routes globally with 1,959 of overflow, 1,168 of it still over the middle
banks, and setup at -0.506 ns before repair. The inclusive fence was not
routed at placement with the Metal5 stripes, so the two cannot be compared,
and the fence stays inclusive.

What follows
------------

Each pair needs its own copy of the broadcast signals, driven from the band
below its channel, so that no net has loads in both channels; that is an RTL
change to the write and BIST fan-out. The channel's vertical load falls if the
read-ahead head entries leave the channel at its lower end. Both are for the
next run.

Not checked: the run was stopped in the incremental global route after
repair_design, which had run for over 50 minutes, before detailed routing. No GDS, DRC count
or sign-off run exists for it. The scan shift simulation passes on this run's
clock-tree netlist (four chains of 925 flops, ``scripts/scan_shift.tcl`` on
``4_cts.odb``).
