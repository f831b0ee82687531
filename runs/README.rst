Runs
====

The table lists every run that decided something, at either level, in the
order they were made. Each run has a record of the same name beside this
file. Slack is at the slow corner (1.08 V, 125 C) with ideal clocks and
placement parasitics, and hold is before any hold repair. Overflow is the
total of one global route of the placed level with its flow's layer
adjustments. Utilization counts standard cells and macros over the core.

.. image:: pictures/slice_place.png
   :width: 45%

Placed slice with the banks upright along the north edge in two facing pairs.
Each pair's logic fills the channel between them, and the channels open onto
the south band.

=============================  ==========  ========  ========  =========  ========  ===  =========================
Run                            Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area
=============================  ==========  ========  ========  =========  ========  ===  =========================
slice_place_channels, before   placement   -2.758    -215.6    -0.722     12,641    --   392,680 um2 cells, 56.0%
slice_place_channels, after    placement   -3.129    -301.4    -0.722     11,948    --   392,545 um2 cells, 56.0%
slice_place_pipelined          placement   +0.036    0.0       -0.716     3,307     --   376,903 um2 cells, 54.8%
top_place, Metal5 obstruction  placement   -0.10     -0.94     -0.58      1,145     --   590,224 um2 cells, die 2,913 um
top_place, region adjustment   placement   -0.25     -0.41     -0.57      39        --   574,327 um2 cells, die 2,913 um
slice_banks_upright, lying     clock tree  -0.123    -0.2      +0.031     5,743     --   drain fenced east of the stack
slice_banks_upright, upright   placement   -0.267    -4.48     -0.692     1,181     --   383,350 um2 cells, 55.3%
slice_banks_upright, upright   clock tree  +0.003    0.0       +0.030     --        --   444,034 um2 cells, 59.8%
slice_route_upright            global rt   --        --        --         5,180     --   Metal5 stripes over the banks
top_groute_layers, before      clock tree  -0.193    -0.6      -0.056     16,877    --   TopMetal1 as top layer
top_groute_layers, after       clock tree  -0.193    -0.6      -0.056     2,953     --   TopMetal2 at no capacity
slice_channels_wide, before    clock tree  -0.208    --        --         6,056     --   200 um channels, sparse stripes
slice_channels_wide, after     clock tree  -0.030    -0.0      +0.030     186       --   384,947 um2 cells, 55.4%
slice_channels_wide, routed    sign-off    -3.127    -52.5     -0.035     --        0    442,432 um2 cells, 59.6%
slice_repair_routed, routed    sign-off    -2.608    -36.1     +0.016     186       --   444,227 um2 cells
top_lane_buffers, before       clock tree  --        --        --         4,090     --   lane buffers, 3.28 um tracks
top_lane_buffers, after        clock tree  --        --        --         0         --   2.4 um TopMetal1 tracks
slice_layer_rc, routed         sign-off    -0.947    -1.96     +0.037     270       0    454,340 um2 cells
top_layer_rc, routed           sign-off    -0.093    -0.11     met (a)    0         0    27,408 cells of its own
slice_route_eco, routed        extracted   -1.211    -10.05    +0.005     360       --   ECO, routed again whole
top_trunk_layers               global rt   --        --        --         8         --   trunks held to Metal4-5
slice_lane_load, routed        extracted   -0.600    -7.46     +0.028     259       --   0.8 pF on every output
top_lane_stage                 global rt   -0.273    -0.9      +0.030     0         --   562 lanes drawn and held
slice_eco, routed              sign-off    +0.100    0.0       +0.051     --        0    454,805 um2 cells, ECO
top_supply, before             clock tree  -0.02     -0.06     +0.01      --        --   724,728 um2 cells
top_supply, after              clock tree  -0.09     -0.29     +0.03      --        --   719,058 um2 cells
top_antenna, routed            global rt   -0.025    -0.0      -0.078     9         0    1,173 diodes, 66 antenna nets
top_clock_trunks, first        sign-off    +0.122    0.0       -0.056     0         --   drawn trunk, 30 fanouts over 8
top_clock_trunks, second       sign-off    +0.227    0.0       +0.003     0         --   clock fanouts split to 8
release_1_0, slice             sign-off    +0.100    0.0       +0.051     270       0    454,805 um2 cells, ECO
release_1_0, top first         sign-off    +0.078    --        -0.065(b)  0         421  27,685 cells of its own
release_1_0, top second        sign-off    +0.093    0.0       +0.009     0         421  27,623 cells of its own
top_grid_feet, grid model      drop model  --        --        --         --        --   drop 0.764% and 0.703%
top_grid_feet, routed          sign-off    +0.076    0.0       +0.014     0         0    27,618 cells of its own
release_1_0_clean, slice       sign-off    +0.100    0.0       +0.051     270       0    release bars, clean checkout
release_1_0_clean, top         sign-off    +0.076    0.0       +0.014     0         0    release bars, clean checkout
top_same_shape                 rerun       --        --        --         --        --   folded scripts, DEF identical
slice_spares, base             global rt   --        --        --         373       7    63 spare clusters
slice_spares, routed           sign-off    +0.045    0.0       +0.047     373       0    473,388 um2 cells, ECO
top_views, routed              sign-off    +0.149    0.0       -0.012     0         0    102 clusters, extracted views
top_spare_feed, routed         sign-off    +0.031    0.0       +0.025     0         2    channel feed, hold margin
top_stripe_ends, routed        sign-off    +0.118    0.0       +0.021     0         0    29,851 cells, SIGNOFF PASS
top_clock_rows, routed         sign-off    -0.012    -0.012    +0.041     0         0    current density 0.935
top_setup_margin, routed       sign-off    +0.237    0.0       +0.031     0         0    29,850 cells, strict antenna 255.1
slice_antenna_macros, routed   sign-off    +0.045    0.0       +0.047     --        0    diode on one bank input
top_antenna_macros, routed     sign-off    +0.207    0.0       +0.050     0         0    29,853 cells, SIGNOFF PASS
release_1_1, slice             sign-off    +0.045    0.0       +0.047     373       0    release bars, clean checkout
release_1_1, top               sign-off    +0.207    0.0       +0.050     0         0    release bars, clean checkout
top_fix                        sign-off    +0.212    0.0       +0.050     0         3    metal-only fix, 33 nets, FAIL
top_fix_patches                sign-off    +0.212    0.0       +0.050     0         0    patches held, SIGNOFF PASS
release_1_2, slice             sign-off    +0.045    0.0       +0.047     373       0    release bars, clean checkout
release_1_2, patched top       sign-off    +0.212    0.0       +0.050     0         0    release bars, 1.1 rebuilt
grid_fast_corner, slice        power, IR   --        --        --         --        --   fast corner, rail 1.068
grid_fast_corner, top          power, IR   --        --        --         --        --   fast corner, VDD 0.806%
grid_fast_corner, grid model   drop model  --        --        --         --        --   drop 0.685%, rows 0.885
slice_straps_both_pairs, full  detail rt   --        --        --         502       14   ECO stuck at 9 to 13
slice_straps_both_pairs, cuts  detail rt   --        --        --         241       430  stopped at iteration 15
slice_straps_both_pairs, clear detail rt   --        --        --         756       77   stopped at iteration 47
top_grid_columns, slice        sign-off    +0.045    0.0       +0.047     373       0    fast power corner, rail 1.068
top_grid_columns, top          sign-off    +0.412    0.0       +0.042     0         0    29,622 cells, drop 0.714%
slice_clock_buffers, slice     sign-off    +0.191    0.0       +0.047     187       0    58.03 mW, rail 0.708
slice_clock_buffers, top       sign-off    +0.243    0.0       +0.045     0         0    29,635 cells, drop 0.675%
top_sram_diodes, top           sign-off    +0.246    0.0       +0.050     0         0    29,872 cells, antenna 202.6
release_1_3, slice             sign-off    +0.191    0.0       +0.047     187       0    release bars, clean checkout
release_1_3, top               sign-off    +0.246    0.0       +0.050     0         0    release bars, clean checkout
=============================  ==========  ========  ========  =========  ========  ===  =========================

(a) Hold inside the top is met at the fast corner; two output ports miss
their hold budget by 0.014 ns.

(b) Twelve clock nets of the first build had no parasitics, since buffers
carried their names (run release_1_0).

Slack after the clock tree is on placement parasitics with propagated clocks,
and hold is after repair. Rows marked sign-off come from ``signoff run`` on the
routed slice, with hold at the fast corner, and their DRC column is sign-off's
count; the top's DRC runs the kit's main rules only. The row of
slice_route_eco and slice_lane_load are from an extraction in the same way
as sign-off's, not from a sign-off run. The top_antenna row gives the flow's
own slack after repair on global routes, and the DRC count of its detailed
route; so does the slice_spares base row, whose 7 shorts the ECO cleared. The grid-model row of top_grid_feet is ``make top-ir``: the new grid
drawn on the signed-off top of release_1_0 and solved at sign-off's powers
and taps, and so is the grid-model row of grid_fast_corner, on release 1.2's
top at the fast corner. The rows of grid_fast_corner's levels ran only the
power and IR checks. The top runs before
``top_lane_buffers`` use slice views written from
the placed slice, or from the slice's clock-tree database, and are estimates.

.. image:: pictures/slice_route.png
   :width: 45%

Routed slice of ``slice_clock_buffers`` (release 1.3), Metal2 to TopMetal1
(``scripts/gds_picture.py``).

You can repeat the placement figures of the last run with
``make slice-place-report``, which also writes the picture above.

.. image:: pictures/top_floorplan.png
   :width: 45%

Floorplan of the routed top of ``top_sram_diodes``
(``scripts/floorplan_picture.py``, ``make pictures``): the slices (grey),
their banks and the header SRAMs (gold), the top's own cells (blue) and the
north lanes on TopMetal1 (red). The lanes are drawn wider than they are so
that they show, and at this scale neighbouring lanes merge into bands.
