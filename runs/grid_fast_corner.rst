grid_fast_corner
================

Release 1.2's layouts judged at the top of the supply range. The slice and
the base top were rebuilt from commit ca2b636 on an empty ``build/`` (both
equal release 1.1 byte for byte, ``runs/release_1_1.sha256``), the fix stage
gave release 1.2's top, and both levels' power and IR checks ran with
``[power] corner = "fast_1p32V_m40C"`` (``signoff run --only power,ir``). The
top's run named the slice's fast-corner power (73.567 mW) in a scratch
configuration, since a run limited to two checks takes no slice power of its
own. ``scripts/current_density.py`` then read both runs at 1.32 V.

Power rises by a quarter at the fast corner, and supply current by about 14%,
so the drops in percent of the higher supply hardly move while the rail
currents do::

  pua_slice_eco: power_mw=73.567   drop/VDD 0.45008 %   drop/VSS 0.35386 %
  top_fast:      power_mw=357.23   drop/VDD 0.80591 % (at most 0.8)   drop/VSS 0.75439 %
  pua_slice  VDD   Metal1  (942.61, 385.56)   0.44 um  0.235  0.534  0.50 um  1.068  151370  1
  merged     VDD   Metal1  (587.22, 2313.42)  0.44 um  0.226  0.513  0.50 um  1.027  217122  8
  current_density: FAIL (9 segments over the limit, worst ratio 1.068 on pua_slice VDD Metal1 at (942.61, 385.56))

=====================================  ================  ===============
Figure                                 Typical (1.2 V)   Fast (1.32 V)
=====================================  ================  ===============
Slice power                            58.61 mW          73.57 mW
Top power, slices included             286.00 mW         357.23 mW
Slice drop, VDD and VSS                0.445%, 0.349%    0.450%, 0.354%
Top drop, VDD and VSS                  0.7927%, 0.742%   0.806%, 0.754%
Slice rail, worst                      0.941             1.068
Top rail, worst (strip's top rows)     0.931             0.960
Merged grid rail, worst                0.906             1.027
Merged grid drop, VDD and VSS          1.060%, 1.069%    1.089%, 1.093%
=====================================  ================  ===============

Two targets fail: the slice's Metal1 rails next to its straps, which feed
75 um of row on each side, and the top's VDD drop.

Causes and the grid that followed
---------------------------------

The slice's worst rail segment ends at a strap of repeat 6, and the rail
current falls off linearly to the middle between straps 150.88 um apart.
Straps on the second supply pair of each repeat, which lies under the top's
own columns and carries no signal, halve that span (``flow/pua_slice/pdn.tcl``).

``make top-ir`` redraws the top's grid with the flow's scripts on this
layout and solves it with the sign-off powers; on release 1.2's grid it gives
sign-off's 0.806% to the digit. The strip sits about 9.5 mV below the taps
nearly everywhere, so its current comes down through too few or too weak
TopMetal1 paths over the south slices. Three grids were tried on the same
layout:

==================================================  =========  ===============
Grid                                                VDD drop   Strip top rows
==================================================  =========  ===============
release 1.2                                         0.806%     0.960
top's columns 4.0 um, feet 4.0 um                   0.751%     1.043
top's columns 4.0 um, feet 2.0 um                   0.765%     1.086
as above, feet under the slices' straps reaching    0.685%     0.885
onto them
columns drawn 2.0 um and widened to 4.0 um over     0.726%     0.868
the slices, crossings and feet 2.0 um (taken)
==================================================  =========  ===============

Wider columns alone made their feet stronger than the feet under the slices'
straps, which were fed only through part of one TopMetal2 strap, and the
rails of the strip's top rows then carried current from the one to the
other. A foot under a slice strap that reaches 4 um onto that strap crosses a
whole TopMetal2 strap and is fed as firmly, which cures both. Moving the
lower taps 160 or 240 um toward the strip made the drop worse (0.854% and
0.922%, at the slices' pins), so the taps stay.

The top's flow then stopped in placement on the first grid that it was
given: pdngen snapped a 4.0 um column a whole column west onto the lane
track beside it (``lanes: a supply stripe stands in the way of
lane_u_slice1_beat_data_24_``), and a 4.0 um crossing of the channel took
the last place of a lane repeater (``lanes: no place for
lane_u_slice1_beat_data_24__channel``). pdngen now draws the columns at
2.0 um on their tracks, and ``pdn_channel.tcl`` widens them over the slices
alone, which costs 0.04 points of drop against the grid above it.
