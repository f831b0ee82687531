slice_route_eco
===============

The routed slice of slice_layer_rc misses setup by 0.947 ns on 6 endpoints
at sign-off, where repair on global-route parasitics had read +0.000 ns.
Its 72 output drivers of sg13g2_buf_1 also leave lane-buffer inputs at the
top over the slew limit (run top_layer_rc). This run tried a timing ECO on
the routed slice, as a scripted stage (``make slice-eco``,
``flow/common/route_eco.tcl``) that writes FLOW_VARIANT eco beside the base
results.

Method
------

The stage reads the base flow's routed database, extracts it with the
platform's RC rules, and scales each corner's capacitance as sign-off does
(1.12 slow, 0.88 fast). It then loads every output with the longest lane,
0.8 pF (``constraints/pua_slice_lanes.sdc``), repairs slew and load, setup
with a 0.1 ns margin and hold with 0.05 ns, legalizes, removes every signal
wire and routes the slice again, globally and in detail, with the flow's
settings. An earlier attempt that routed only the changed nets again was
stopped (run slice_layer_rc), so the whole slice was routed this time.

::

  route eco: extracted, before repair: setup -2.525 ns (TNS -147.680), hold 0.037 ns, 78 slew and 80 capacitance violations
  route eco: after repair_design: setup -0.549 ns (TNS -1.036), hold 0.037 ns, 2 slew and 0 capacitance violations
  route eco: after setup repair: setup 0.107 ns (TNS 0.000), hold 0.037 ns, 2 slew and 0 capacitance violations
  route eco: after hold repair: setup 0.107 ns (TNS 0.000), hold 0.051 ns, 2 slew and 0 capacitance violations
  route eco: global-route estimate after the new global route: setup -1.436 ns (TNS -11.630), hold -0.046 ns, 15 slew and 5 capacitance violations

Without the lane load, the extraction reproduced sign-off's figures exactly
(setup -0.947 ns, TNS -1.964 ns).

Result
------

Repair on the extraction closed setup with margin, but the new route lost
it again. Extracted the same way, the rerouted slice misses setup by
1.211 ns (TNS -10.05 ns), on the drain's beat registers fed from the banks'
read data (``u_drain/beat_data[115]``, ``[120]``, ``[58]``). These are the
long nets from the bank channels to the drain, which detailed routing
detours differently on each route, so repair before routing cannot hold
them. Detailed routing ended with 7 violations, against 2 in the base flow.

=====================================  ===================  ===================
Figure (extracted, slow corner)        slice_layer_rc       this run
=====================================  ===================  ===================
Setup                                  -0.947 ns            -1.211 ns
Setup TNS                              -1.96 ns             -10.05 ns
Hold, fast corner                      +0.037 ns            +0.005 ns
Pins over the slew limit               4                    6
Global-route overflow                  270                  360
Detailed-route violations              2                    7
=====================================  ===================  ===================

The ECO's result is not used: the hand-off views and sign-off stay on the
base flow's slice. Sign-off was not run on the rerouted slice. The next
attempt must keep the existing routes and route only the changed nets, or
hold the bank-to-drain nets' routes, so that repair on the extraction
survives routing.
