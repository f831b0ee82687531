Sikasso-PUA integration notes
=============================

These notes are for the chip team that places ``pua_top`` and for the owners
of its neighbours: the write-buffer manager on the intake lanes, the flash
channel sequencer on the credit port, the drain receivers, and the register
ring. Port timing and behaviour are in the interface document.

Pin order
---------

Every port is on the south edge. The groups run from west to east in the order
below, and within a group the pins follow the listed order, with the bits of a
bus in ascending order from west to east.

=====  =====================  ==================================================================
Group  Interface              Pins, west to east
=====  =====================  ==================================================================
1      drain lane 0           ``dr0_valid``, ``dr0_ready``, ``dr0_last``, ``dr0_data[0]`` to ``[127]``
2      drain lane 1           as lane 0
3      intake lane 0          ``in0_valid``, ``in0_ready``, ``in0_desc[0]`` to ``[63]``
4      intake lane 1          as lane 0
5      intake lane 2          as lane 0
6      intake lane 3          as lane 0
7      credit return          ``cr_valid``, ``cr_dies[0]`` to ``[31]``
8      clocks and resets      ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
9      register ring          ``ring_in_valid``, ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``,
                              ``ring_out_data[0]`` to ``[15]``
10     test                   ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[20]``,
                              ``scan_out[0]`` to ``[20]``
11     drain lane 2           as lane 0
12     drain lane 3           as lane 0
=====  =====================  ==================================================================

Neighbour duties
----------------

* The flash channel sequencer and the drain receivers share ``core_rst_n``
  with the block. After a core reset the sequencer advertises every free
  program slot of each die as credits, and keeps at most 15 credits
  outstanding per die. Credits offered during the reset are ignored.
* A drain receiver takes a unit as 25 beats ending with ``dr{L}_last``. It
  may hold ``dr{L}_ready`` low at any time. A lane held low for long stops that
  slice's drains and backs its intake up to the pins.
* The write-buffer manager counts on a descriptor reaching its slot-map write
  within six cycles of its acceptance when no other lane targets its slice.
  Sectors accepted before a core reset are lost, so it must resend what the
  block had not drained.
* Sectors of one stream keep their order only within one lane. Send a stream
  on one lane when its order matters.
* The register ring addresses the block as node 0x15.
* ``test_mode`` and ``scan_en`` must be held low in functional use.

Supply taps
-----------

The chip feeds the block's TopMetal2 straps at six taps per rail, three across
and two up. The positions below were set at the trial floorplan (die 2,913 um
square) for the least drop, and are given to sign-off as the top's power
sources.

====  =========================  ==================
Rail  x (um)                     y (um)
====  =========================  ==================
VDD   349.56, 1456.50, 2563.44   876.34, 2316.34
VSS   349.56, 1456.50, 2563.44   856.34, 2336.34
====  =========================  ==================
