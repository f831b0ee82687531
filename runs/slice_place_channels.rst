slice_place_channels
====================

Bank registers legalized into the other pair's channel, on the slice RTL before
the bank read path was pipelined.

What was seen
-------------

The floorplan check failed on 3 of the 1,508 bank registers::

   check: channel 0 holds 753 bank registers, 1 outside
   FAIL channel 0: 1 bank registers outside, such as {g_bank\[1\].u_bank/port_enable$_DFF_PN0_}
   check: channel 1 holds 752 bank registers, 2 outside
   FAIL channel 1: 2 bank registers outside, such as {g_bank\[2\].u_bank/port_data\[4\]$_DFF_P_} {g_bank\[2\].u_bank/port_data\[8\]$_DFF_P_}

Cause
-----

Global placement diverges with one fence per channel (GPL-0305), so a single
fence covers the whole bank stack and lets the bank logic go anywhere in it.
The follow-up after global placement moved only the cells that it found in the
other pair's channel. The three registers stood over a bank instead:
``g_bank[1]`` ``port_enable`` at y = 294.6 um, inside bank 3, and the two
``g_bank[2]`` ``port_data`` registers at y = 850 um, inside bank 1.
Legalization then took each to the nearest free row, which was in the other
pair's channel.

Fix
---

After global placement, every bank cell outside its own channel is now moved
there. A cell over a bank goes to the nearest row of its own channel, which
moved 1,596 cells instead of 696. The stack fence is then replaced by one
fence per pair, reaching from the halo below the pair's lower bank to the halo
above its upper bank, so legalization can no longer carry a cell across. Repair
buffers that land over a bank or in a halo row join the fence of the nearest
pair.

Two attempts failed on the way. With fences that ended at the channel edges,
legalization could not place 12 repair buffers that lay over the banks outside
any fence::

   [INFO DPL-0034] Detailed placement failed on the following 12 instances:
   [ERROR DPL-0036] Detailed placement failed.

Once those buffers joined a fence, the legalizer's own region check failed on
the cells in the top row of each channel, although they lay inside the fence::

   [WARNING DPL-0008] Region placement check failed (205).

A fence that also covers the pair's own banks puts its edges in rows that are
blocked anyway, and passed.

Figures
-------

========================================  ==========  ==========
Figure                                    Before      After
========================================  ==========  ==========
bank registers outside their channel      3           0
setup WNS, slow corner (ns)               -2.758      -3.129
setup TNS, slow corner (ns)               -215.6      -301.4
largest legalization move (um)            140.8       330.3
global-route overflow                     12,641      11,948
placed utilization                        56.0%       56.0%
========================================  ==========  ==========

The slack became 0.37 ns worse because the cells that global placement had put
over the other pair's banks lay on the path from each bank's decoder through a
bypass into the drain registers, and their own channel is farther from the
drain. The pipelined read path removes that path (see the run
slice_place_pipelined).

Not checked
-----------

Only placement was run, with ideal clocks. The overflow, nearly all of it over
the banks, is discussed with the next run.
