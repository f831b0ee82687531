slice_lane_load
===============

The slice's outputs are loaded with 234 fF in its SDC, the median north
lane, and 72 of them came out on sg13g2_buf_1. At the top, the longest
lanes (up to 788 fF) then put 65 lane-buffer inputs over the slew limit
(run top_layer_rc). This run rebuilt the slice from synthesis with every
output loaded with 0.8 pF instead, in a scratch checkout of commit ff00827
with only that line of ``constraints/pua_slice.sdc`` changed, at 4 threads
to the clock tree and 6 for detailed routing.

Result
------

Every output is now driven by sg13g2_buf_4 or larger (160 of buf_4, 3 of
buf_8, 1 of buf_16). The routed slice, extracted as sign-off does, reads:

=====================================  ===================  ===================
Figure (extracted, slow corner)        slice_layer_rc       this run
=====================================  ===================  ===================
Setup                                  -0.947 ns            -0.600 ns
Setup TNS                              -1.96 ns             -7.46 ns
Hold, fast corner                      +0.037 ns            +0.028 ns
Pins over the slew limit               4                    13
Reset recovery                         met                  -0.23 ns
Global-route overflow after repair     270                  259
Detailed-route violations              2                    1
=====================================  ===================  ===================

The worst setup paths are now bank read data into the banks' own read-ahead
buffers (``g_bank[2].u_bank/buffer[208]``), and the reset of those buffers
misses recovery by 0.23 ns. The route moved enough that the misses are
different paths, not the same ones made worse, so the heavier output load
alone neither closes the slice nor explains its new misses.

The change is not committed, and sign-off was not run on this layout. The
top was not built on it, so the lane slew that it aims at was not measured.
