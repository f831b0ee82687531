Sikasso-PUA specification
=========================

Sikasso-PUA is the write-coalescing program-unit assembler of an SSD controller.
It takes 4 KB sector descriptors from the write-buffer manager on four 64-bit
lanes, gathers them into program units for 32 NAND dies, and sends every full
unit to the flash side on one of four 128-bit drain lanes. A program unit is
four planes by three 16 KB pages, so it holds 48 sector slots. The block is
built in IHP SG13G2 for 120 MHz at the slow corner (1.08 V, 125 C).

This document is the specification. What you see at the ports and registers
is defined in the interface document, and the pin order and neighbour duties in
the integration notes.

Levels and names
----------------

============================  ===========================================
Item                          Name
============================  ===========================================
Top level                     ``pua_top``
Hardened partition            ``pua_slice``, instances ``u_slice0`` to ``u_slice3``
Core clock                    ``core_clk``, 8.333 ns
Register ring clock           ``ring_clk``, 25 ns, asynchronous to ``core_clk``
Resets                        ``core_rst_n``, ``ring_rst_n``, active low, asserted asynchronously
Modes                         ``func``, and ``shift`` (full-scan shift, every clock at 40 ns)
Sizing parameter              ``OPEN_UNITS`` of ``pua_slice``, 16 to 20
============================  ===========================================

Slice ``s`` owns streams ``8s`` to ``8s+7`` and dies ``8s`` to ``8s+7``, and it
drains on lane ``s``. Stream bits 62:61 of a descriptor select the slice.

Data flow
---------

A descriptor accepted on an intake lane is written into the lane's queue for
its slice. A round-robin arbiter per slice moves one descriptor a cycle from the
four lanes' queues to the crossbar output register of that slice. The slice
registers it at its boundary, gives the sector its slot in the state table,
encodes the 57-bit entry with SEC-DED and writes it into one of its four
slot-map banks.

When a unit holds 48 sectors, when a sector carries the close flag, or when
the unit has been idle past a limit, the unit completes. It then asks the
die-credit scheduler for a die. Grants come back in completion order. The drain
engine takes completed units in that order, sends each header to the top's
header queue, and streams the 24 slot beats of the unit to the drain lane. The
drain lane sends the header beat from the queue and then the slot beats.

Top-level units
---------------

Intake lanes
  Each lane captures a descriptor at the pin directly into one of four
  two-entry queues, one for each destination slice. The parity of the whole
  descriptor is computed on the pin value and stored with it. ``in{L}_ready``
  is a register. It is high only while every queue of the lane has a free
  entry after the current edge, so a transfer never finds a full queue. A lane
  stalls while any of its four queues is full, so a descriptor for a free
  slice can wait at the pin behind two for a stalled slice. Once accepted, it
  never waits behind them.

Scatter crossbar
  One round-robin arbiter per slice chooses among the heads of the four lanes'
  queues for that slice. A descriptor with a parity error is removed from the
  queue without a grant and counted. The granted descriptor is loaded into the
  slice's crossbar output register. A grant needs an intake credit of the
  slice (see the partition interface). The last lane granted has the lowest
  priority in the next arbitration.

Die-credit scheduler
  One 4-bit credit counter per die is cleared by the core reset and incremented
  for each set bit of ``cr_dies`` while ``cr_valid`` is high. A count that
  would pass 15 saturates and sets a sticky error. Each slice has a counter of
  pending die requests. While it is not zero and one of the slice's eight dies
  holds a credit, the scheduler grants the next such die in round-robin order,
  takes its credit and decrements the pending count. A credit return and a
  grant on one die in one cycle are both applied.

Header queue
  Two ``RM_IHPSG13_1P_512x32_c2_bm_bist`` SRAMs. SRAM 0 holds the 256-entry
  circular queues of lanes 0 and 1, SRAM 1 those of lanes 2 and 3. Headers from
  a slice enter a two-entry write buffer, which the slice fills against header
  credits. A read is issued at most every other cycle and its data is captured
  two edges later. That multicycle path is held by an assertion in the SRAM
  wrapper. A queue holds at most ``OPEN_UNITS`` headers, and an assertion
  checks that it never overflows.

Drain lanes
  Lane ``L`` reads the next header of its queue, sends it as the header beat,
  then sends the 24 slot beats that slice ``L`` streams into the lane's
  four-entry beat buffer, with ``dr{L}_last`` on the last beat. In the cycle
  after a beat with ``dr{L}_last`` is taken, ``dr{L}_valid`` is low, so that
  the drain receiver can switch its page buffer, and the next header can be
  offered from the cycle after that. ``ID`` reads 0x5A02.

Ring node and register file
  The ring node and the registers live in the ``ring_clk`` domain. Every flit
  passes from ``ring_in`` to ``ring_out`` with one cycle of delay. A request
  addressed to the block is replaced by its response in the same two flit
  slots, so the ring never waits on the core clock.

Configuration and status crossings
  The configuration bundle crosses to the core under a four-phase request and
  acknowledge handshake that the core starts. The ring holds the bundle stable
  from the moment it sees the request until the request falls, and the core
  loads it on the synchronized acknowledge. The core starts a load after each
  core reset, and whenever the ring's synchronized ``update pending`` level is
  high. The ring raises ``update pending`` after every configuration write and
  once after a ring reset, so its defaults reach the core. ``in{L}_ready``
  stays low after a core reset until the first load is complete. BIST start
  commands ride in the bundle as request bits, which the ring clears once the
  bundle that carried them has been acknowledged, so each write starts exactly
  one run. Status crosses back as a snapshot under a second four-phase
  handshake that the ring starts continuously.

BIST controller (top)
  March C- on the two header SRAMs through their BIST ports. It also sequences
  every slice start, so that no sector in flight is caught by a BIST run (see
  BIST below).

Reset synchronizers
  ``core_rst_n`` and ``ring_rst_n`` are each synchronized by two flops in their
  own domain, asserted asynchronously and released on the clock.

Slice units
-----------

Intake
  The boundary register feeds slot assignment directly when the intake FIFO is
  empty, and the eight-entry FIFO otherwise. After its reset the slice returns
  one intake credit for each FIFO entry, and one more each time an entry
  leaves, so the top never sends to a slice in reset and never overflows the
  FIFO.

State table
  For each stream: valid, current unit and next slot. For each unit context:
  stream, fill count, state (free, filling, completed) and both ages. Slot
  assignment reads and writes the stream state in one cycle. A stream without
  an open unit takes a context from the registered free list in the same
  cycle, so opening a unit costs no cycle, after a reset too. A completed unit
  keeps its context until the drain engine has read its last slot.

Slot map
  Four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks, one per plane. Slot ``k`` of
  unit ``u`` is stored in bank ``k mod 4`` at address ``u x 12 + k / 4``. Each
  word is the 57-bit entry with a 7-bit SEC-DED check (a (64,57) extended
  Hamming code). Error injection flips one or two configured codeword bits on
  every write while it is enabled for the slice.

Drain engine
  Takes completed units in completion order. For the unit at the head it waits
  for a die grant, sends the header against a header credit, and then streams
  the 24 slot beats against beat credits. Every bank that the current write
  leaves free is read ahead, up to three a cycle, into a read-ahead buffer of
  four entries per bank, with one SEC-DED decoder per bank. Slots at or beyond
  the unit's fill count are sent as pads and not read. Writes always win a
  bank. A header can be sent before the last beat of the unit before it.
  Headers and groups of 24 beats pair in order.

Timeout engine
  Checks one unit context a cycle, round robin. A filling unit completes when
  its idle age reaches the idle limit or its hard age reaches the hard limit.
  A limit of zero disables that check. See the interface document for the age
  rules.

BIST controller (slice)
  March C- on the four banks through their BIST ports on ``core_clk``.

Reset synchronizer and clock gates
  The slice synchronizes ``core_rst_n`` itself. The unit contexts are held in
  clock-gated registers.

Partition interface
-------------------

Every signal between the top and a slice is registered on both sides, so a
crossing has a whole cycle for the channel. The four slices are identical and
do not know their index, so the top fills header bits 4:3 and 9:8 with it.
All flow control across the boundary uses credits, which the receiver
advertises after its own reset.

========================  ====  ====================================================
Slice port                Dir   Meaning
========================  ====  ====================================================
``core_clk``              in    core clock
``core_rst_n``            in    block reset pin, synchronized inside the slice
``test_mode``             in    scan test: clock gates on, reset taken from the pin
``scan_en``               in    scan shift enable
``scan_in[3:0]``          in    scan chain inputs
``scan_out[3:0]``         out   scan chain outputs
``in_valid``              in    a descriptor from the crossbar output register
``in_desc[60:0]``         in    60 close flag, 59:57 local stream, 56:32 pointer, 31:0 LBA
``in_credit``             out   pulse: one intake FIFO entry is free
``hold_ages``             in    some intake lane is valid and not ready
``cfg_idle_limit[9:0]``   in    idle limit in ticks of 256 cycles, 0 is off
``cfg_hard_limit[9:0]``   in    hard limit in ticks of 256 cycles, 0 is off
``cfg_inject_en``         in    error injection enabled for this slice
``cfg_inject_double``     in    flip two bits instead of one
``cfg_inject_bit[5:0]``   in    first flipped codeword bit, the second is the next one
``die_req``               out   pulse: a unit completed and needs a die
``die_grant``             in    pulse: a die for the oldest unit still without one
``die_grant_id[2:0]``     in    local die of that grant
``hdr_valid``             out   pulse: a header for the queue
``hdr_data[31:0]``        out   the header, with the slice bits of die and stream at 0
``hdr_credit``            in    pulse: one header write buffer entry is free
``beat_valid``            out   pulse: a slot beat for the drain lane
``beat_data[127:0]``      out   two slot records
``beat_last``             out   the unit's last beat
``beat_credit``           in    pulse: one beat buffer entry is free
``bist_start``            in    pulse: run BIST if empty
``bist_answer``           out   pulse: start answered
``bist_refused``          out   with ``bist_answer``: the slice was not empty
``bist_done``             out   pulse: BIST finished
``bist_fail``             out   with ``bist_done``: a bank failed
``idle``                  out   no unit open or completed, intake and drain empty
                                (registered, one cycle behind the state it shows)
``ecc_corrected``         out   one pulse a cycle for each corrected record, from
                                the cycle after its beat
``ecc_uncorrectable``     out   one pulse a cycle for each uncorrectable record,
                                from the cycle after its beat
========================  ====  ====================================================

Pipeline and latency
--------------------

A descriptor is written into its lane queue at the pin (edge 1), reaches the
crossbar output register (edge 2), the slice boundary register (edge 3), the
slot-assignment register with its encoded codeword (edge 4), and the bank write
register beside the bank (edge 5). The bank writes it on edge 6. That meets the
six-cycle limit from pin to slot-map write, with no cycle to spare, whenever no
other lane targets the slice. It also holds after a reset and at a close-flag
roll-over, because contexts come from the slice's own free list and no die grant
lies in the write path. Assertions in the RTL hold both halves of the chain:
pin to crossbar output in one cycle for an uncontended slice, and boundary
register to bank write in three cycles when the intake FIFO is empty.

SRAM reads set the critical paths. At the slow corner the 256x64 gives data
5.2 to 5.4 ns after its clock and the 512x32 6.45 ns, against 8.333 ns less
250 ps of uncertainty and a 5% derate. Every bank output is therefore captured
by a register at the bank's pin edge. Decoding takes the next two cycles, a
registered syndrome and then the correction into the read-ahead buffer, and
beats leave for the drain from that buffer. The drain and the banks are 600 to
800 um apart, so no decoder logic lies on that path.

Sizing
------

A completed unit keeps its context until drained, because its slots sit at
context x 12. Eight streams in phase complete eight units within eight cycles,
and each stream needs a fresh context at once, so ``OPEN_UNITS`` must be at
least 16 (eight filling, eight completed). Values from 12 to 15 stall the
intake under that traffic. At 20, 20 x 12 = 240 words still fit a 256-word bank,
so the usable range is 16 to 20. The value chosen and the cell counts that led
to it are in the sizing section of the README.

Every allowed value synthesizes above the first estimate, so ``OPEN_UNITS``
stays at 16, its lowest value, and the planned size is the measured one. A
slice has 17,554 synthesized cells (about 23,500 routed) and the top's own
logic 18,431 (about 27,400 routed), mostly the per-slice lane queues and the
drain beat buffers, so the block holds about 121,500 cells and 18 SRAMs. The
queues, read-ahead buffers and write buffers that this specification sets
hold about 3,700 flops a slice, so the count is neither padded nor cut to
meet the first estimate of 73,000 cells.

A unit drains in 25 beats. With read-ahead its beats leave within about 35 to
40 cycles (an estimate, because the throughput is what is specified) under
every write pattern, eight streams in phase included. Eight
units that complete together therefore drain in about 320 cycles, within the
384 cycles that the next eight take to fill, so a slice accepts one sector a
cycle while it drains and the block accepts four.

Floorplan
---------

The outline is square. The slice outline is set from its measured cell and
macro area at 53% utilization, and the die from four slices, two 40 um
channels and the south strip.

The four slices form a 2x2 group above a strip along the south edge. Slice 0
is south-west, slice 1 north-west, slice 2 north-east and slice 3 south-east.
The west slices are placed R0 and the east ones MY, so each slice's clock port
and intake pins sit at the end of its south edge nearest the vertical channel,
and its drain pins toward the outer side.

Inside a slice the four banks stand upright along the north edge in two
pairs, back to back in the middle. Each pair faces its own logic channel, the
west bank R90 and the east one R270, with the write, capture and read-ahead
registers in that channel. Bank 0 stands at the west edge of the core and
bank 3 at the east edge, so the channels take the rest of the width (359 and
336 um). Channels of 200 um left the east third of the slice empty and
overflowed in global routing (run slice_channels_wide). The banks block every layer up to
Metal4, and the slice routes upright only on Metal2 and Metal4, so lying banks
would cut the logic below them off from the channels. Standing, the channels
open onto the south band, which holds the intake, state table, timeout and
drain logic. Each bank lies under one pair of the slice's TopMetal1 supply
straps, which join its Metal4 supply pins. Signal pins are spread
along the whole south edge on the top's 3.28 um TopMetal1 column grid, in lane
order, so each wire from a north slice drops straight onto its own column.
Each such wire ends at a buffer in the top rows of the strip, under its
column, which makes it a straight two-pin net for the router (run
top_lane_buffers).

The south strip holds the intake registers, the crossbar and the credit
scheduler in the middle, near their pins, and one header SRAM under each slice
column, pins facing the drain logic. Every block port is on the south edge in
the order of the integration notes.

Clocks, resets and test
-----------------------

The slices see only ``core_clk``. The ring domain is small and stays at the
top. Each reset is synchronized in its own domain. ``test_mode`` turns every
clock gate on and takes every reset from its pin.

``core_clk`` reaches the slices on a trunk of the top's own, not on a branch
of the top's tree. A buffer over the clock pin drives a wire along the bottom
margin to the root buffer, which stands in the strip under the vertical
channel. The root's output climbs the channel on Metal4 to a Metal5 bar in
the channel between the slice rows, and a second Metal5 bar runs through the
root's row. Each bar feeds a ``sg13g2_buf_16`` right under a slice clock pin,
which drives a straight Metal4 stub into the pin. The slice pin is 0.25 pF
in its typical view (run slice_clock_buffers), so a smaller buffer would give
it too much slew. Every trunk wire is 0.4 um wide,
twice the minimum, and keeps at least 0.42 um from other metal. The trunk is
drawn as fixed wires before global routing, because the global router takes
any net that reaches a slice clock pin as a leaf and routes it on the signal
layers, and it is released as ordinary wires after detailed routing.

Inside the slice the tree builder makes the tree below the clock pin from
``sg13g2_buf_4`` leaves, each for at most eight flops within 50 um, and
``sg13g2_buf_8`` levels at most 100 um apart, below an ``sg13g2_buf_16``
root. Buffers of drive 16 throughout drew twice the clock power (29.65 mW
against 14.38 mW at the fast corner), and the rails under them carried the
most current to the straps (run slice_clock_buffers).

A tap beside the root feeds the top's own tree, which is built for the top's
registers, clock gates and header SRAMs only. The tree builder balances no
listed net against another, so the ungated registers hang in groups of at
most 128 behind buffers of their own, like the groups behind the clock
gates, and all of them get trees of one depth. The slices' views give their
own latency, clock pin to registers, as 1.41 to 1.85 ns at the slow corner
and 0.63 to 0.84 ns at the fast one (run slice_clock_buffers). The top's tree is not delayed toward that latency
and has no delay buffer behind the tap, so the slices' registers see
``core_clk`` slightly after the top's. Delaying the top's tree by that gap
would add it to hold into the slices but take it from hold out of them, which
is the boundary's least margin at the fast corner, so the top's tree is kept
early. The gap and the boundary margins are given in the integration notes
(Clocks).

Scan is mux-D with ``sg13g2_sdfrbp`` flops, stitched by location. Chains stay
within one clock domain, and none ends on a synchronizer's first stage. Each
slice has four chains on its own scan ports, which reach block ports without
joining other chains. The top has four core chains and one ring chain, so
``scan_in`` and ``scan_out`` are 21 bits wide.

The banks' ``A_DLY`` pins are tied high. ``A_BM`` and ``A_BIST_BM`` are tied
high because every write is a whole word. The SRAM inputs need about 1 ns of
hold at the slow corner, so about 75 hold buffers a bank are expected.

Power grid
----------

Slices carry their grid on Metal5 and TopMetal1, with supply pins on TopMetal1
straps about 150 um apart per rail pair (columns 11 and 13 of each repeat of
46 columns), leaving the columns that the top's supply and lane wires use.
Every supply strap is 2.0 um wide, since a TopVia2 cut with its enclosure
needs 1.9 um, and the columns on both sides of it carry no signal. The top
joins the straps with TopMetal2 straps and owns TopMetal1 supply columns over
every slice. The chip feeds TopMetal2 at six taps per rail, three across and
two up.

The top's TopMetal2 straps are 13 um wide at a pitch of 40 um per rail pair.
They cover 65% of the layer, under the kit's 70% density limit, and stand
7 um apart, above the 5 um that the kit recommends beside wide lines. The
top's supply columns are 4.0 um wide over the slices, because they carry the
strip's whole current down over the south slices, and 2.0 um where they
cross the channels, which leaves the lane repeaters beside them their
places. The top's two columns in each repeat also cross the
channel between the slice rows and the channel under the south slices. There
they drop to every Metal1 rail of their net and join every TopMetal2 strap
of their net, so the rails under the north lanes' repeaters are fed every
150.88 um rather than only from the ends of the channel, 1,240 um apart.
Under the south slices a column's foot is 2.0 um wide and is shortened from
below until it stands 1.64 um from every shape of the other net, corners
included. Where it overlaps a strip stripe of its own net it drops no via of
its own, since two via stacks on one rail 2 um apart merge their cuts.

The south slices' halos keep the strip's stripes out of its top two rows,
where the north lanes turn down to their strip buffers. Those rows are fed
by feet alone: one under each of the top's columns and one under each of
the south slices' own straps, which the lanes also keep free. A foot under a
slice strap reaches 4 um up onto that strap and joins every TopMetal2 strap
that it crosses, so it is fed as firmly as a column's foot, and the rails of
those rows are fed about every 75 um a net without carrying current from one
foot to the next.

Static IR drop must stay within 2% per rail at 1.25 times peak power, and
peak power is taken as the sustained workload's power at the kit's fast
corner (1.32 V, -40 C), the top of the supply range, where the cells draw
about a quarter more power than at the typical corner. Drop is linear in
current, so at that power the limit is 1.6%, shared as 0.8% in the slice and
0.8% at the top. Every supply strap, stripe and via must carry under half of
the technology LEF's DC limit at 1.25 times that current. The slices'
TopMetal1 straps carry current between the top's TopMetal2 straps in parallel
with the top's own columns, so current density is computed on one merged grid
of the top and all four slices, fed at the six taps per rail and loaded with
the cell and SRAM currents of both levels.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late change of
function can be made on the metal and via layers alone (Metal1 to
TopMetal1). A cluster holds two inverters, two NAND2, two NOR2, an AOI21, an
OAI21, an XOR2, a MUX2, a buffer of drive 4, a flop with asynchronous reset,
two antenna diodes for a fix's new wires and the tie cells of its inputs.
Clusters stand at most 150 um apart over the regions that hold each level's
logic, so that every logic cell lies within 110 um of one. The slice has 63,
in the bank channels and the band south of the banks, and the top has 102,
in the strip and the channel rows of the lane repeaters. Every spare input is
tied and every output left open. The spare flops have their clock pins on
``core_clk`` before the tree is built, so the tree takes them like any other
register, and they are on no scan chain. The cells, positions and the
metal-only fix procedure are in the integration notes (Spare cells).

Verification
------------

The reference model in ``model/`` is a transaction-level scoreboard written
from this specification and the interface document. The top-level testbench
drives all four lanes, the credit port and the ring. It checks that every
accepted sector appears exactly once, in order within its lane and stream, in a
unit of a die of its slice that held a credit, with pads where a unit closed
early. Its runs are:

==================  ==========================================================
Run                 What it shows
==================  ==========================================================
``workload``        eight streams in phase on every slice, every slice filling
                    and draining; prints ``FIGURE intake_sectors_per_kcycle``
``backtoback``      one stream back to back on one lane, no stall
``latency``         pin to slot-map write within six cycles, after a reset, at a
                    close-flag roll-over and beside contention for other slices
``timeout``         idle and hard limits, a drain lane held past the limit
``close``           close flags, partial units and their pads
``credits``         one credit a die, one active stream, then several; every
                    unit context taken, and a core reset while all are taken
``ecc``             single errors on every codeword bit of every bank, double
                    errors, all four slices counted in the same cycles
``bist``            refused in mid-traffic, passing on an idle block, each
                    start run once, a slice run beside traffic
``bist_fault``      read-data bit 37 of slice 0's bank 2 stuck at 1, so slice 0
                    fails BIST and the other three slices pass
``resets``          each reset alone in mid-traffic, an access in the first
                    cycle after it, credits returned during and after reset,
                    resets taken from the pins with ``test_mode`` high
``ring``            pass-through traffic, reads, writes and unmapped addresses
``random``          random traffic with one stream on several lanes
==================  ==========================================================

The slot-map banks run on ``tb/sram_256x64_model.v``, which wraps the kit's
SRAM array and holds one bit of one bank's ``A_DOUT`` when a run gives
``+stuck_bit=SLICE.BANK.BIT.VALUE``. The bench reads the same argument and
expects that slice alone to fail. A slice reports one BIST status for its four
banks, so a failing bank shows as its slice.

Project scripts add a scan shift simulation through every chain, a four-state
Icarus run with no unknown control output after reset, flat timing across both
levels, utilization and channel widths, current density and trunk widths.

RTL freeze
----------

The RTL is frozen at commit ``dce24c4``, the last change to ``rtl/``. The
first full pass routed both levels on it, and no report of that pass calls
for a change to the logic. The slice's setup misses lie on long wires from
the banks' channels to the drain that repair left unbuffered (run
slice_repair_routed), and the top's on the fan-out of ``dr0_ready`` to the
drain lane's beat registers, which the top's flow has not yet repaired on
routed loads. From here on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.
