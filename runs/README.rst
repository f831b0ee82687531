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

Placed slice with the pipelined bank read path. The banks stand at the west
edge in two facing pairs, and each pair's logic fills the channel between them.

=============================  =========  ========  ========  =========  ========  ===  =========================
Run                            Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area
=============================  =========  ========  ========  =========  ========  ===  =========================
slice_place_channels, before   placement  -2.758    -215.6    -0.722     12,641    --   392,680 um2 cells, 56.0%
slice_place_channels, after    placement  -3.129    -301.4    -0.722     11,948    --   392,545 um2 cells, 56.0%
slice_place_pipelined          placement  +0.036    0.0       -0.716     3,307     --   376,903 um2 cells, 54.8%
top_place, Metal5 obstruction  placement  -0.10     -0.94     -0.58      1,145     --   590,224 um2 cells, die 2,913 um
top_place, region adjustment   placement  -0.25     -0.41     -0.57      39        --   574,327 um2 cells, die 2,913 um
=============================  =========  ========  ========  =========  ========  ===  =========================

No run has reached the clock tree or detailed routing yet, so there is no DRC
count. The top runs use provisional slice views written from the placed slice,
and their global route is described in ``top_groute``.

You can repeat the placement figures of the last run with
``make slice-place-report``, which also writes the picture above.
