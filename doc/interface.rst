Sikasso-PUA interface
=====================

This document defines what you see at the ports and registers of ``pua_top``.
It is complete enough to verify the block from. Signals are active high unless
their name ends in ``_n``. Every input and output is sampled or launched on the
rising edge of its clock. It covers releases 1.1 and 1.2, which differ only
where the text names a release.

Ports
-----

================================  ========  ==============  ====================================================
Port                              Dir       Clock           Meaning
================================  ========  ==============  ====================================================
``core_clk``                      in        --              core clock, 8.333 ns
``core_rst_n``                    in        async           core reset, asserted asynchronously
``ring_clk``                      in        --              register ring clock, 25 ns
``ring_rst_n``                    in        async           ring reset, asserted asynchronously
``in{L}_valid``                   in        core            lane ``L`` (0 to 3) offers a descriptor
``in{L}_desc[63:0]`` in           core      the descriptor
``in{L}_ready``                   out       core            lane ``L`` accepts on this edge
``cr_valid``                      in        core            credit word valid
``cr_dies[31:0]``                 in        core            one credit for each set bit, bit ``d`` for die ``d``
``dr{L}_valid``                   out       core            drain lane ``L`` offers a beat
``dr{L}_data[127:0]`` out         core      the beat
``dr{L}_last``                    out       core            last beat of a unit
``dr{L}_ready``                   in        core            the receiver takes the beat on this edge
``ring_in_valid``                 in        ring            a flit arrives
``ring_in_data[15:0]`` in         ring      the flit
``ring_out_valid``                out       ring            a flit leaves
``ring_out_data[15:0]`` out ring  the flit
``test_mode``                     in        static          scan test mode, 0 in functional use
``scan_en``                       in        core            scan shift enable, 0 in functional use
``scan_in[20:0]``                 in        core            scan chain inputs
``scan_out[20:0]``                out       core            scan chain outputs
================================  ========  ==============  ====================================================

A transfer takes place on a rising edge where valid and ready are both high.
Valid does not depend on ready. Once an output valid is high, it and its data
stay unchanged until the transfer. The same holds for ``in{L}_valid`` and
``in{L}_desc``.

Descriptor
----------

=======  ===============================================================
Bits     Field
=======  ===============================================================
63       close flag: the unit closes after this sector
62:58    stream, 0 to 31; bits 62:61 select the slice
57       parity: the XOR of all 64 bits is 0
56:32    buffer pointer
31:0     LBA
=======  ===============================================================

A descriptor whose parity is wrong is accepted at the pin, then dropped. It is
counted in ``PARITY_ERRORS`` and sets its lane's bit in ``ERRORS``. Nothing of
it reaches a unit.

Program units
-------------

Stream ``t`` belongs to slice ``t / 8``, which owns dies ``8s`` to ``8s+7`` and
drains on lane ``s``. Each stream has at most one filling unit. A stream opens
a unit with its first sector, so a filling unit always holds at least one
sector. Sector ``k`` of a unit (``k`` from 0) takes slot ``k``.

A unit completes:

* when its 48th sector is written (cause 0, full);
* when a sector with the close flag is written (cause 1, close);
* when its idle age reaches the idle limit (cause 2, idle timeout);
* when its hard age reaches the hard limit (cause 3, hard timeout).

If several apply at once, the lowest cause number is reported. The next sector
of the stream opens a new unit.

A slice holds ``OPEN_UNITS`` unit contexts. A completed unit keeps its context
until it has drained. When a sector needs a new unit and no context is free,
the slice stops taking sectors until one is freed. Backpressure then reaches
the lanes through the lane queues.

Dies and credits
----------------

A die credit counter exists for each die. It is 0 after a core reset and
counts up to 15. A credit word adds one to each die whose bit is set. A credit
that would pass 15 is lost and sets ``ERRORS`` bit 4. Credit words are ignored
while the core is in reset.

When a unit completes, its slice requests a die. Each slice's requests are
granted in completion order. A grant picks the next die of the slice, in
round-robin order after the die last granted, that holds a credit, and takes
one credit. After a core reset the search starts at the slice's lowest die. A
credit return and a grant on one die in one cycle are both counted. A credit
taken on one edge can be granted on the second edge after it. A completed unit drains only once it has its die. A filling unit holds
no credit.

Drain lanes
-----------

Units of slice ``s`` leave on drain lane ``s`` in completion order. Each unit
is 25 beats: the header beat, then slot beats 0 to 23. ``dr{L}_last`` is high
on slot beat 23 only.

In release 1.1 the next unit's header beat can be offered in the cycle right
after a beat with ``dr{L}_last`` is taken. From release 1.2, on every lane,
``dr{L}_valid`` is low in the cycle after a beat with ``dr{L}_last`` is taken,
and the next header can be offered from the cycle after that. With a header
waiting, the lane is therefore idle for exactly one cycle between units. When
``dr{L}_ready`` is held low on the last beat, the idle cycle only moves later,
to the cycle after the transfer. A core reset clears ``dr{L}_last``, so the
first header after a reset is not delayed. In the sustained workload (lane ``L``
carrying the eight streams of slice ``L`` in phase, every drain lane ready,
credits plentiful) the block accepts at least 3,990 sectors per 1,000 core
cycles in both releases, the idle cycle included.

Header beat: bits 31:0 hold the header and bits 127:32 are 0.

=======  ===============================================================
Bits     Header field
=======  ===============================================================
31:23    sequence number: headers this slice sent before this one since core reset, modulo 512
22:21    cause, as listed above
20:15    fill count, 1 to 48
14:10    unit context, 0 to ``OPEN_UNITS`` - 1
9:5      stream, 0 to 31
4:0      die, 0 to 31
=======  ===============================================================

Slot beat ``b`` carries slot ``2b`` in bits 63:0 and slot ``2b+1`` in bits
127:64. Each 64-bit slot record is:

=======  ===============================================================
Bits     Field
=======  ===============================================================
63:60    0
59       uncorrectable: two codeword bits were wrong, bits 56:0 are not valid
58       corrected: one codeword bit was wrong and has been corrected
57       pad: the slot holds no sector, bits 59:0 other than this one are 0
56:0     entry: descriptor bits 56:0 (buffer pointer and LBA)
=======  ===============================================================

Slots at or beyond the fill count are pads.

Timeouts
--------

Ages count ticks. A tick occurs once every 256 core cycles. Each filling unit
has two ages, both set to 0 when a sector is written to it:

* the idle age advances on each tick unless some intake lane is valid and not
  ready;
* the hard age advances on every tick.

The phase of the ticks is free. Whether a tick is held depends on the lanes'
state two core cycles before it.

A unit completes with cause 2 once its idle age reaches ``TIMEOUT_IDLE``, and
with cause 3 once its hard age reaches ``TIMEOUT_HARD``. A limit of 0 disables
that timeout. A unit whose age is at or above a limit completes at its next
check, also when the limit is lowered below its age. Time from the slot-map
write of a unit's last sector to its completion lies between (limit - 1) x 256
and limit x 256 + 32 cycles for the idle age when no lane is held, and for the
hard age always. If that sector met the unit's timeout, count from the sector
before it. A sector that meets a timeout of its unit in the same cycle is
written into that unit first. A drain lane held low stops
that slice's drains, backs the intake up to the pins, and so holds every idle
age; the hard age still completes stale units.

Configuration, status and the register ring
-------------------------------------------

The register ring carries packets of two flits on consecutive cycles. A valid
flit after an idle cycle is a first flit; while ``ring_in_valid`` stays high,
first and second flits alternate.

=========  ===============================================================
Flit       Bits
=========  ===============================================================
first      15:14 operation, 13:8 node, 7:0 register address
second     15:0 data
=========  ===============================================================

Operations are 0 (write), 1 (read), 2 (read response) and 3 (write
acknowledge). The block's node is 0x15. Every flit leaves on ``ring_out`` one
ring cycle after it arrives. A write or read addressed to node 0x15 is replaced
in place: a write by a write acknowledge whose data is the value the register
holds after the write, a read by a read response with the register's value.
The response's first flit keeps the request's node and address and changes
only the operation.
Every other flit passes unchanged. An address with no register reads 0 and
ignores writes. Reads are answered from ring-domain copies, so a status value
is up to 16 ring cycles old.

====  =================  ===  ======  ==============================================
Addr  Register           Acc  Reset   Fields
====  =================  ===  ======  ==============================================
0x00  ``ID``             RO   0x5A02  release 1.2, 0x5A01 in release 1.1
0x02  ``TIMEOUT_IDLE``   RW   0x00FF  9:0 idle limit in ticks
0x03  ``TIMEOUT_HARD``   RW   0x03FF  9:0 hard limit in ticks
0x04  ``ECC_INJECT``     RW   0x0000  0 enable, 1 double, 3:2 slice, 9:4 first bit
0x05  ``BIST_START``     WO   0x0000  4:0 start: bits 3:0 slices, bit 4 header queue
0x10  ``BIST_STATUS``    RO   0x0000  3 bits per target, target ``i`` at ``3i+2:3i``
0x11  ``ERRORS``         RO   0x0000  3:0 parity error on lane, 4 credit overflow
0x12  ``PARITY_ERRORS``  RO   0x0000  descriptors dropped for parity, saturating
0x13  ``ECC_CORRECTED``  RO   0x0000  corrected records drained, saturating
0x14  ``ECC_FAILED``     RO   0x0000  uncorrectable records drained, saturating
0x15  ``UNITS_DRAINED``  RO   0x0000  units drained by all lanes, modulo 65536
0x16  ``ACTIVE_IDLE``    RO   0x0000  9:0 idle limit that the core uses now
====  =================  ===  ======  ==============================================

The core counts a drained unit on the edge after its last beat is taken, a
lost credit on the edge after its word is taken, and a parity error when the
descriptor reaches the head of its lane's queue for its slice.
``ECC_CORRECTED`` and ``ECC_FAILED`` count a record a few cycles after its
slice sends its beat to the top, at most one of each kind a core cycle for
each slice. They can therefore run a few records ahead of the drain lane, and
after a burst trail it by one core cycle for each record still to be counted.

Software tells the releases apart by ``ID``. Unimplemented bits read 0. RW
registers are reset by ``ring_rst_n``. RO status registers are copies of core
state, which ``core_rst_n`` clears, and read 0 after a ring reset until the
next snapshot.

Error injection: while enabled, every slot-map write of the selected slice has
codeword bit ``b`` flipped, and bit ``(b + 1) mod 64`` as well if double is set.
Any single flipped bit is corrected and reported; any two are reported as
uncorrectable. BIST writes are never flipped.

BIST status codes: 0 never run, 1 running, 2 passed, 3 failed, 4 refused.

A written configuration reaches the core within 12 ring cycles plus 6 core
cycles of the write acknowledge, and ``ACTIVE_IDLE`` shows it within another 16
ring cycles.

BIST
----

Writing 1 to a bit of ``BIST_START`` starts one BIST run of that target. A
slice run is started only if, after crossbar grants to that slice have stopped
and every descriptor in flight has arrived, the slice holds no open or
completed unit and its intake and drain are empty. Otherwise it is refused. The
header-queue run needs all four slices and all queues and drain lanes empty,
and stops grants to every slice. Each target is judged on its own, so
targets can run at once, and a slice under its own run counts as empty for
the header queue. While a run lasts, descriptors for the slices it covers
wait in the lane queues, and lanes whose queue for such a slice fills
lower ``in{L}_ready``. A refused start leaves traffic as it was. After a run,
the state is as after a core reset for the SRAMs under test, and traffic
resumes. ``BIST_STATUS`` shows the result of a slice run between 10 x 256
and 10 x 256 + 200 core cycles after the write acknowledge of its start, and
that of the header queue, whose reads are each followed by an idle cycle,
between 15 x 512 and 15 x 512 + 200. ``BIST_STATUS`` shows 1 from the moment
a start is taken, including the wait for transfers in flight, so a refused
start goes from 1 to 4. ``BIST_START`` reads 0, and its write acknowledge
carries 0.

Resets
------

=================  ==================================================================
Reset              Effect
=================  ==================================================================
``core_rst_n``     Clears every unit, queue, credit and counter of the core. Sectors
                   accepted and not drained are lost, as are credits. ``in{L}_ready``
                   and ``dr{L}_valid`` are low during the reset and until the core has
                   loaded its configuration from the ring. A drain receiver and the
                   credit sequencer share this reset, and the sequencer advertises
                   every free program slot as credits after it. The ring keeps its
                   registers and answers normally.
``ring_rst_n``     Returns every RW register to its reset value and pushes those
                   values to the core, which keeps its traffic. ``ring_out_valid`` is
                   low during the reset and flits arriving then are dropped. Status
                   registers read 0 until the next snapshot.
both               As a core reset, with the configuration at reset values.
=================  ==================================================================

A domain leaves reset on the second rising edge of its clock after its reset
pin rises. Ring flits and credit words sampled on those two edges are dropped,
and the first one taken is on the third edge. After a ring reset, the first
flit taken is a first flit. The first transfer after a reset
is legal on any port whose ready is high. No port accepts a transfer while the
logic behind it is in reset.

Where requests meet
-------------------

==============================================================  =================================================
Case                                                            Outcome
==============================================================  =================================================
two lanes to one slice in one cycle                             round robin among lanes; the loser waits in its
                                                                lane queue
one stream on two lanes                                         order within each lane is kept; the order between
                                                                lanes is the grant order and is free at the pins
a sector and a timeout on one unit                              the sector is written first, then the unit
                                                                completes (cause by the lowest number)
a sector completes one unit and a timeout another in one cycle  the sector's unit is first in completion order
a credit return and a grant on one die                          both are counted
header writes and reads on one queue SRAM                       internal arbitration; no effect at the pins
                                                                beyond latency
a ring write and a status snapshot                              independent; both complete
a BIST start during traffic                                     refused, status 4, traffic unaffected
a BIST start and a descriptor for that slice in flight          free: the start is refused, or the run goes ahead
                                                                and the descriptor waits in its lane queue until
                                                                it ends
a BIST start of a target already running                        ignored
==============================================================  =================================================
