Design review
=============

The plan was reviewed twice before design work, each time against the
requirements alone, by reading concrete cases through it. Every finding below
showed a failing case, and the plan was changed to remove it. The last column
names the testbench run or flow run that covers the finding. Runs are the
testbench runs of the specification's verification section.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 38 30 19

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Eight streams in phase write one bank for eight cycles at a time. A
       drain that reads slot pairs in order gets one beat every 16 cycles, so
       a unit takes about 384 cycles and the block falls to about 2,700
       sectors a kcycle.
     - The drain reads ahead from every bank that the write leaves free, up to
       three a cycle, four entries a bank, one decoder a bank.
     - ``workload`` run, ``intake_sectors_per_kcycle`` at least 3,990
   * - R2
     - high
     - With 12 unit contexts, eight streams in phase complete eight units and
       four streams find no context, which costs about 30% of throughput.
     - ``OPEN_UNITS`` is 16 to 20, derived in the specification's sizing
       section.
     - ``workload`` run at the chosen value
   * - R3
     - high
     - After a reset, or at a roll-over behind a close flag, a sector waits for
       a die grant across the registered boundary and misses the six-cycle
       limit.
     - Contexts come from a registered free list inside the slice. No die
       grant lies in the write path.
     - ``latency`` run with the RTL's latency assertions
   * - R4
     - medium
     - With one credit a die, pre-opened units of idle streams hold seven of a
       slice's eight credits, and the active stream stalls at its first
       roll-over.
     - No unit holds a credit before it completes (see S4).
     - ``credits`` run
   * - R5
     - high
     - A core reset alone reloads preset credits while the sequencer still
       holds programs, so credits double. Credits returned during the reset
       are lost, and a unit on a drain lane is cut without ``last``.
     - Counters clear on reset, and the sequencer and drain receivers share
       ``core_rst_n``. Credits offered in reset are ignored.
     - ``resets`` run
   * - R6
     - medium
     - A drain lane held low, or a slice out of credits, blocks every lane, and
       every partly filled unit in the block times out and is padded.
     - Idle ages stop while an intake lane is valid and not ready.
     - ``timeout`` run with a drain lane held past the limit
   * - R7
     - high
     - BIST started during traffic disables the banks under writes and drains,
       and March C- leaves all-zero words that decode as clean entries.
     - A start is accepted only when the slice or the header queue is empty,
       and refused otherwise. Intake is held during BIST and state is cleared
       after it.
     - ``bist`` run
   * - R8
     - medium
     - After a reset of one domain, the configuration the core uses depends on
       how many writes came before.
     - The core loads the bundle after each core reset, and the ring pushes its
       defaults after each ring reset. ``in{L}_ready`` stays low until the
       core holds its configuration.
     - ``resets`` run, reading back ``ACTIVE_IDLE``
   * - R9
     - medium
     - One stream on two lanes: the crossbar can place a later sector of one
       lane ahead of an earlier one of another, so a scoreboard ordered by pin
       acceptance fails.
     - Order is kept within a lane and is free between lanes, as the interface
       document states.
     - ``random`` run
   * - R10
     - medium
     - A north slice has about 250 boundary wires, and TopMetal1 at the
       platform's track pitch leaves only every other track legal.
     - The top uses TopMetal1 tracks at 3.28 um, and slice pins are spread on
       that grid along the whole south edge.
     - Global route of the top at the trial floorplan
   * - R11
     - medium
     - The top's drop analysis does not conduct through a slice, so the strip
       and far straps are fed only through the channel.
     - The top owns TopMetal1 supply columns over every slice.
     - IR drop of both levels at the first full pass
   * - R12
     - low
     - The SRAM inputs need about 1 ns of hold at the slow corner, so every
       bank input needs delay cells that crowd the bank channels.
     - ``A_BM`` and ``A_BIST_BM`` are tied high, and hold buffers are counted
       in the cell and area budgets.
     - Hold at both corners after the first clock tree

Every testbench run named above passes on the RTL. R10 is met: the top's
global route after its clock tree has no overflow (run record
``top_lane_buffers``). Each lane of a north slice ends at a buffer under its
own column, and global routing counts three TopMetal1 tracks in each global
cell, as the column grid has on average. About half the lanes still take
Metal4 in the side margins and the vertical channel, where there is room.
For R12, the slice's clock tree added 411 hold buffers, most on bank inputs,
and the routed slice met hold at every corner after repair on global-route
parasitics (``slice_repair_routed``); the signed-off layout of
``slice_channels_wide`` missed it by 35 ps at the fast corner on three bank
address pins.

For R11, the full sign-off of ``top_layer_rc`` read 0.819% of VDD and
0.944% of VSS drop at the top, fed at its six taps per rail, and that of
``slice_layer_rc`` 0.372% and 0.448% in the slice, so the sum is 1.19% and
1.39% against 1.6% (``make ir-sum``). The top alone is over its 0.8% share
(``signoff/pending``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 38 30 19

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - All four lanes send to slice 0 and lane 0's next descriptor is for
       slice 1. Behind a single lane register it waits for lane 0's earlier
       descriptor, misses the six-cycle limit, and waits without bound if
       slice 0 is stalled.
     - Each lane has a two-entry queue per destination slice, and
       ``in{L}_ready`` falls before any of them can overflow. A descriptor
       for slice 1 can still wait while slice 0 is stalled, but at the pin,
       before acceptance, from which the six-cycle limit counts.
     - ``latency`` run, head-of-line case, with the RTL's latency assertions
   * - S2
     - high
     - A descriptor in the crossbar output register is invisible to an empty
       slice, which accepts a BIST start and then loses the sector when it
       clears its queues.
     - The top stops grants to the slice, waits for transfers in flight, and
       only then lets the slice check that it is empty.
     - ``bist`` run, starts at many offsets around a single descriptor
   * - S3
     - medium
     - Two lanes at full rate into one slice keep a descriptor waiting, which
       stops idle ages in every slice, so a stale unit elsewhere is never
       padded.
     - A second hard age per unit, counted from its last sector, that no
       backpressure stops.
     - ``timeout`` run, flood of slice 0 beside a stale unit of slice 1
   * - S4
     - high
     - A completed unit without a die sits first in completion order while
       partly filled units behind it hold every credit, so the slice hangs.
     - A unit requests its die when it completes, and each slice's requests
       are granted in completion order.
     - ``credits`` run, dies 0 to 6 with one credit and die 7 with none
   * - S5
     - medium
     - An unconditional load in the core's first cycle after reset can sample
       the bundle while the ring changes it, and a reset toggle synchronizer
       then misses the update.
     - The core requests the bundle through a four-phase handshake after each
       core reset and loads it on the acknowledge, while the ring holds it.
     - ``resets`` run, core reset at many offsets around a configuration write
   * - S6
     - medium
     - Current between the top's TopMetal2 straps also flows through the
       slices' TopMetal1 straps, which neither level's analysis counts, so the
       reported worst segment is wrong.
     - The current-density check runs on one merged grid of the top and all
       four slices, with the six taps per rail as sources.
     - ``make current-density`` on both levels' sign-off runs

The runs named for S1 to S5 pass on the RTL. For S6, ``scripts/current_density.py``
checks every supply segment of each level and solves one merged grid of the
top and its four slices, fed at the six taps per rail. On the first full pass
it first stopped on the slice's current file, where the solver's Via4 entries
at a bank's supply stripe lie far from the centre of the stripe's 179-cut via
array; the script now takes the distance to the via's outline, and judges the
busiest of the segments that share one array on its share of the cuts. Run on
the sign-off current files of slice_layer_rc and top_layer_rc, every segment
of both levels is within the limit (worst 0.968 of it, on a slice VDD Metal1
rail at (943.09, 385.56) um), the merged grid too (worst 0.771), and the
merged drop is 1.02% on VDD and 1.09% on VSS, so S6 is closed. The earlier
slice of slice_channels_wide had broken the limit on 9 Metal1 rail segments
(worst 1.126 of it).

Review of the first full pass
-----------------------------

The first full pass (runs ``slice_layer_rc`` and ``top_layer_rc``) was read
from its run records, the pending list, the pictures and the scripts, which
gave the findings C1 to C7. V1 and V2, on the channel's supply and the
trunk, were added after it. Each row names the fix and the run that shows it;
a row without a run is still open, and its miss stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 25 15

   * - Id
     - Case and cause
     - Fix
     - Run
     - State
   * - C1
     - About half of the north lanes leave their TopMetal1 columns and run on
       Metal4 through the side margins and the vertical channel, so lane
       loads spread from 121 to 788 fF behind slice drivers sized for
       234 fF. This gives 65 slew misses, most antenna nets, the wires on
       TopMetal2 and a full central channel.
     - A repeater for each north-slice pin in the horizontal channel, and
       each lane drawn on its own TopMetal1 column to a receiver in the strip
       under it, before the rest of the top is routed.
     - ``top_lane_stage``, ``release_1_0``
     - fixed: all 562 lanes on their columns after routing
       (``check_lanes``), no slew miss at sign-off
   * - C2
     - The slice ECO rerouted far more than it changed: first 1,396 nets
       after cells moved, then the whole slice, which lost the bank-to-drain
       nets to new detours (-1.211 ns).
     - The ECO round on sign-off's parasitics, with unchanged cells locked
       and only changed nets rerouted incrementally (``make slice-eco``).
     - ``slice_eco``, ``release_1_0``
     - fixed: SIGNOFF PASS of the ECO'd slice, setup +0.100 ns, hold
       +0.051 ns, no slew miss
   * - C3
     - The top's clock is a stock tree: trunks are its branches (109 trunk
       check failures), port registers spread 0.764 ns from the mean, 422 ps
       of clock slew, a fanout of 16, and flat hold misses by 0.511 ns at the
       output ports.
     - Own trunk nets drawn on Metal4 and Metal5 from a root buffer at the
       foot of the vertical channel to a buffer beside each slice clock
       port, and the top's tree built below the root for its own registers,
       balanced to the slices' latency.
     - ``top_clock_trunks``, ``release_1_0``
     - fixed: ``check_trunks`` passes (7 nets, 2,186.8 um), the clocks
       check passes, flat timing meets setup (+0.085 ns) and hold
       (+0.009 ns) at both corners and in both modes
   * - C4
     - Antenna repair is skipped at the top (695 nets, ratios 290 to 431
       against 200), and the slice's abstract states no antenna area.
     - A diode at every slice pin, each pin's gate and diffusion area in the
       slice's abstract, repair of the top's own nets after global routing,
       and the stricter antenna deck as an own check.
     - ``top_antenna``, ``release_1_0``
     - fixed: sign-off's antenna check finds no net, and the strict deck
       marks no gate over 220 (18 marked, worst 217.4, in release 1.0; 22
       marked, worst 203.5, in ``top_antenna_macros`` and release 1.1,
       ``release_1_1``). Run
       ``top_setup_margin`` had one gate at 255.1 inside a slice bank,
       whose own metal the flow's check leaves out; the slice ECO now puts a
       diode on such bank inputs (``slice_antenna_macros``). Run
       ``slice_clock_buffers`` had one header SRAM input at 232.8 for the
       same cause; the top now puts a diode under every driven header SRAM
       input, and the strict deck marks 8 gates, worst 202.6
       (``top_sram_diodes``)
   * - C5
     - Three lanes run on TopMetal2, because detailed routing takes the
       global router's signal range.
     - Both routers' signal range ends at TopMetal1.
     - ``top_lane_stage``, ``release_1_0``
     - fixed: sign-off's routing check finds nothing above TopMetal1
   * - C6
     - The top's drop (0.819% VDD, 0.944% VSS) is over its 0.8% share, worst
       at the bottom of the strip.
     - Wider TopMetal2 straps and the lower row of taps moved toward the
       strip; then a TopMetal1 foot under each of the south slices' own
       supply columns, down to the strip's straps, since the slices' halos
       keep the strip's stripes out of its top two rows.
     - ``top_supply``, ``release_1_0``, ``top_grid_feet``
     - fixed: 0.762% (VDD) and 0.697% (VSS) in sign-off's IR check, after
       a foot under each south slice's own supply columns fed the strip's
       top two rows (0.839% and 0.898% in release_1_0); summed with the
       slice 1.134% and 1.145% (``make ir-sum``)
   * - C7
     - Setup misses by 0.093 ns from ``in0_desc[47]`` into an intake entry,
       and output hold by 0.014 ns on ``scan_out[18]``.
     - Hold repair against the port budgets, and the drawn trunk. Placing
       the intake logic by its pins gave no gain and was dropped.
     - ``top_supply``, ``release_1_0``
     - fixed: the slack check passes in both modes at every corner
   * - V1
     - The channel between the slice rows has no TopMetal1 supply, so its
       rails are fed from ends 1,240 um apart; the lane repeaters would drop
       about 1.9% there and carry 1.35 times the derated limit.
     - The top's TopMetal1 supply columns cross the channel and drop to its
       Metal1 rails by via stacks, and the repeaters are spread over all its
       rows.
     - ``top_supply``, ``release_1_0``, ``top_grid_feet``
     - the channel rails pass (0.134 of the limit in the design loop);
       the strip's top rows, which broke it in release_1_0 (33 segments,
       worst 1.692), are within it since the new feet (top worst 0.947,
       merged 0.784, ``make current-density`` on top_grid_feet)
   * - V2
     - A trunk net that reaches a slice clock pin is a leaf to the global
       router, which routes it on the signal layers whatever its rule.
     - The whole trunk, stubs included, drawn as fixed wires before global
       routing.
     - ``top_clock_trunks``, ``release_1_0``
     - fixed with C3

Review for release 1.1
----------------------

Release 1.1 adds spare cells to both levels' base layers (the
specification's Spare cells section) and signs the top off on the slice
views that the chip team gets. Its review found the three cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 25 15

   * - Id
     - Case and cause
     - Fix
     - Run
     - State
   * - E1
     - Spare flops with tied clock pins are unclocked registers to the
       timer's setup check, so sign-off's constrained check fails at both
       levels (about 50 pins in the slice, 60 at the top). A tied flop also
       could not later join a leaf buffer that already drives 8 without an
       electrical miss.
     - Spare flops stay free of ``dont_touch``, with D and RESET_B tied and
       the clock pin on ``core_clk`` before the tree is built, so the tree
       clusters them.
     - ``slice_spares``, ``top_views``, ``top_spare_feed``,
       ``top_stripe_ends``, ``top_antenna_macros``, ``release_1_1``
     - fixed at both levels: SIGNOFF PASS with the constrained, electrical
       and clocks checks passing in the slice (``slice_spares``,
       ``slice_antenna_macros``) and at the top (``top_stripe_ends``,
       ``top_antenna_macros``), and with the release bars in release 1.1
       (``release_1_1``). At the top, ``top_views`` had 9
       channel-cluster flops and one strip-cluster flop over the clock slew
       limit (490.8 ps against 150 ps), on leaf nets that ran from the strip
       over a south slice; since ``top_spare_feed`` the channel flops hang
       on a buffered feed of their own (clock slew 85.1 ps, 100.3 ps in
       ``top_antenna_macros`` and ``release_1_1``)
   * - E2
     - A later fix that adds about 110 um of Metal2 to a spare flop input
       breaks the antenna ratio of 200, and the only repair, a new diode
       cell, is a base-layer change that the frozen check rejects.
     - Two antenna diodes in each spare cluster.
     - ``make check-spares``, integration notes (Spare cells)
     - fixed: ``check_spares`` counts 2 diodes in each of the slice's 63 and
       the top's 102 clusters, open and ``dont_touch`` (``slice_spares``,
       ``top_stripe_ends``, and again in ``slice_antenna_macros``,
       ``top_antenna_macros`` and ``release_1_1``), and the integration
       notes' procedure gives a new
       wire one of them
   * - E3
     - A metal-only fix at the top reroutes neighbours, so the trunk stubs
       can land on Metal2 or Metal3 and lanes leave their columns, which the
       frozen check with base layers kept does not see.
     - The top's ECO procedure routes only the changed nets with the trunk
       and lanes held as special nets, and the ECO's sign-off runs
       ``check_trunks`` and ``check_lanes`` again.
     - the first metal-only fix at the top (runs top_fix and release_1_2)
     - fixed by the fix stage, which holds every unchanged net, trunk and
       lanes included, and shows each held wire unchanged; ``check_trunks``
       and ``check_lanes`` pass on the patched top (runs top_fix and
       release_1_2)

Review for release 1.2
----------------------

Release 1.2 makes the first change of function on the top's metal and via
layers alone, on the release 1.1 spares: an idle drain cycle after each taken
last beat, and ``ID`` 0x5A02 (the specification's Top-level units, Drain
lanes). Its review found the four cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 25 15

   * - Id
     - Case and cause
     - Fix
     - Run
     - State
   * - F1
     - ``ID`` 0x5A01 is also compared in the gate-level BIST bench and in the
       ring model, so gate-level BIST of the patched netlist fails, and the
       interface document states neither rule, so the patched bench checks
       rules that the specification lacks.
     - The interface document states both rules for both releases, the
       integration notes add the drain receivers' idle cycle, and ``eco/``
       patches every file that carries either rule (RTL, the top's bench,
       the ring model, the gate-level BIST and four-state benches).
     - ``make function-top-eco``, ``test-eco-bench-fails``, ``fourstate-eco``
       and ``bist-gate-top-eco`` (runs top_fix and release_1_2)
     - fixed: the patched bench passes on the patched RTL (4,000 sectors a
       kcycle, 30 of 30 mutants caught) and fails on release 1.1's RTL on
       both rules; gate-level BIST of the patched top reads ``ID`` 0x5A02
   * - F2
     - A fix route that holds only the trunk and the lanes moves neighbouring
       clock wires, and with no figure on the nets rerouted such a route still
       meets its targets.
     - Every net that the fix does not change is held as a special net while
       it routes, and the goal on nets rerouted is the count of nets whose
       pins change (33).
     - sign-off of ``pua_top_eco`` (runs top_fix, top_fix_patches and
       release_1_2)
     - fixed: every one of 27,862 held wires, its patches included, is
       compared with the start by the stage, and sign-off's frozen check and
       goals pass (0 cells added, removed, moved or resized; nets rerouted
       within 33). The first route (run top_fix) left three Metal2 spacing
       markers, since the held copies lacked the neighbours' patches; with
       them held, runs top_fix_patches and release_1_2 pass sign-off
   * - F3
     - A diode joined after detailed routing has no wire, and one at the
       driver end does not protect a long Metal2 piece at the far gate.
     - Diodes are chosen in the edit, beside the receiving gate of each new
       connection over about 100 um, before the route, and the stage checks
       antennas on the changed nets.
     - the fix stage and the strict antenna deck (runs top_fix and
       release_1_2)
     - fixed: three cluster diodes joined in the edit (new connections of
       117, 262 and 112 um), ``check_antennas`` clean on all 33 changed nets,
       LVS clean, strict antenna deck passes on the patched top
   * - F4
     - The fix's CI runs only lock, design and bench, so a landing that
       weakens the bench patch passes, and the list leaves out the hand-off
       views' check.
     - CI runs the fix's function checks with mutants and coverage, its
       ``--early`` and the patched bench's bad cases; the hand-off views' and
       floorplan checks run on the patched top.
     - CI; ``make signoff`` of release 1.2
     - fixed: CI runs steps ``function-top-eco``, ``early-top-eco``,
       ``test-eco-bench-fails`` and ``fourstate-eco``; release 1.2's ``make
       signoff`` (run release_1_2) ran the hand-off views' and floorplan
       checks on the patched top, and both passed
