top_fix_patches
===============

Release 1.2's metal-only fix of the top, built again by ``make top-eco``
(``flow/pua_top/eco_fix.py`` at commit dff0e67, 4 threads) from the final
database of run top_antenna_macros, which release 1.1 repeated byte for
byte, and signed off by ``make signoff-top-eco`` (``signoff/pua_top_eco.toml``,
8 threads, ``--record``). The logic, the taken spares, the diodes and the 33
changed nets are those of run top_fix; only the route differs.

Cause of run top_fix's markers
------------------------------

Run top_fix left three Metal2 spacing markers (M2.b, 0.21 um) between
changed and held nets. Each lay 0.125 to 0.17 um from a held net's *patch*:
a small rectangle that the detailed router adds at a via to meet Metal2's
minimum area, stored in the wire as a RECT entry at a point. Near
``_04561_``, for instance, ``_04749_`` has a patch from y = 303.93 um to
304.50 um at its via at (1721.76, 304.50) um, and the new ``_04561_`` via's
Metal2 ended at y = 303.805 um. odb's wire path iterator, which the stage
used to copy each held wire into special wires, passes over such entries,
so the router never saw the 58,902 patches of the 27,862 held nets. The
three markers each lay against one: ``spare_54_lo1``'s (from y = 299.73 um),
``_04749_``'s and the clock leaf's (from y = 69.57 um).

The stage now reads each wire's patches from its encoding (the last point
set and the four offsets of the RECT entry, with the layer from the wire
decoder, which must reach the same number of RECT entries), gives them to
the held copy as special wires, and counts them in the digest by which each
held wire is compared with the start. Its rule check (``drt::check_drc`` in
a session of its own on the written database) now stops the stage on any
marker of a changed net; on run top_fix's route it found the three.

``make test-eco-rules-fails`` runs a copy of the stage that holds the
neighbours without their patches, as run top_fix did. It stopped as it
must::

  eco_fix:   Metal Spacing on Metal2 between net747 and clknet_5_4__leaf_g_drain\[0\].u_lane.g_entry\[0\].entry_clk at (223.100, 69.400)
  eco_fix:   Metal Spacing on Metal2 between _04561_ and _04749_ at (1721.660, 303.805)
  eco_fix:   Metal Spacing on Metal2 between _04417_ and spare_54_lo1 at (1740.860, 299.605)
  eco_fix: FAIL 3 rule markers on changed nets (eco_fix_rules.txt)
  test-eco-rules-fails: PASS, the stage stopped on the bad route

Lane 3 still takes ``dr_last`` after its port buffer. A run of the stage
outside make with the patches held and lane 3's ``dr_last`` taken from the
register's own net stood at one violation through 43 rounds of the detailed
router and was stopped, so the port net stays.

Routing
-------

``make top-eco`` log (``eco_fix:`` lines)::

  route: 33 nets to route, 27862 nets held as special nets with 58902 patches, 18268 pin access points removed
  route: detailed routing left 0 violations
  route: every held net's wire is as before the round (27862 nets compared)
  rules: the rule check over (207.2 8.4) to (2495.7 324.6) um finds 0 markers on changed nets
  every net but the changed ones has its start wire (27910 nets compared)
  every pin of the 33 changed nets is reached by its wire
  check_antennas passes each of the 33 changed nets
  check_antennas on the whole top after the fix: 0 violating nets
  cells added 0, removed 0, resized 0, moved 0

Routed lengths run from 6.8 um to 308.4 um (``dr3_last``). The stage run
outside make on the same start and at 4 threads wrote a ``6_1_fill.odb``
identical byte for byte to the one of ``make top-eco``.

Sign-off
--------

``SIGNOFF PASS pua_top_eco: 31 passed; not applicable: rebuilt, faults,
record``; 17 figures written to ``runs/signoff.csv``. Frozen
(``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline``) PASS with 0 changes each; goals PASS:
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
0 (at most 0), ``nets_rerouted`` 33 (at most 33). Routing: 0 violations,
0 opens of 27,943 signal nets, 0 shorts; deck: 590 KLayout rules, clean;
LVS and antenna pass.

==================================  ===========  ===============
Figure                              release_1_1  top_fix_patches
==================================  ===========  ===============
setup slack (slow, func)            +0.207 ns    +0.212 ns
hold slack (fast)                   +0.050 ns    +0.050 ns
VDD drop (limit 0.8%)               0.7925%      0.7927%
VSS drop (limit 0.8%)               --           0.7423%
power                               285.99 mW    286.00 mW
port skew (ring_clk, slow)          0.411 ns     0.411 ns
port skew (core_clk, slow)          --           0.161 ns
clock slew                          100.3 ps     100.3 ps
throughput, bench ``workload``      4,000        4,000
==================================  ===========  ===============

Changed paths
-------------

``make eco-paths``, functional mode, from each sign-off run's extraction:
setup at the slow corner, hold at the fast one, the worst path through each
changed gate input and to each drain port whose register net gained a load.

=====================  ==================  ==================
Through or to          release_1_1 setup   top_fix_patches
                       / hold (ns)         setup / hold (ns)
=====================  ==================  ==================
``_11395_/A`` lane 0   +4.381 / +0.375     +3.348 / +0.531
``_12642_/A`` lane 1   +4.140 / +0.308     +3.651 / +0.415
``_17569_/A`` lane 2   +4.279 / +0.282     +3.808 / +0.375
``_16626_/A`` lane 3   +4.523 / +0.283     +3.583 / +0.364
``_15934_/C1`` ID      +20.402 / +0.849    +20.164 / +0.855
ID decode              +21.405 / +0.803    +20.590 / +0.855
``dr0_valid`` port     +3.244 / +0.291     +3.199 / +0.305
``dr0_last`` port      +3.333 / +0.264     +3.288 / +0.277
``dr1_valid`` port     +3.577 / +0.195     +3.434 / +0.234
``dr1_last`` port      +3.668 / +0.177     +3.515 / +0.218
``dr2_valid`` port     +3.715 / +0.145     +3.627 / +0.169
``dr2_last`` port      +3.714 / +0.164     +3.605 / +0.195
``dr3_valid`` port     +3.539 / +0.211     +3.464 / +0.229
``dr3_last`` port      +3.577 / +0.204     +3.291 / +0.276
=====================  ==================  ==================

The ID decode is timed at ``_15945_/B1`` in release 1.1 and at
``spare_54_nor0/B`` in the fix. The fast-corner hold at the drain port
registers is no worse than in release 1.1 anywhere (worst 0.145 ns, now
0.169 ns on ``dr2_valid``).

Not run on this build
---------------------

The own scripts on the patched top (``make signoff-scripts-eco-layout`` and
``signoff-scripts-eco-runs``) were not run on this build by hand; release
1.2's ``make signoff`` runs them.
