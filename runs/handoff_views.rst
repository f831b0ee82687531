handoff_views
=============

``make handoff`` wrote the hand-off views of both levels from the databases
of slice_layer_rc and top_layer_rc, and ``make handoff-views`` timed the top
on them the way the chip team will read them: the slice as its abstract LEF
and one Liberty view a corner, the top's netlist with sign-off's SPEF of that
corner, and the top's SDC of each mode. The figures were compared with flat
timing of both netlists (``make flat-timing``, rerun on the same sign-off
runs). Both ran with 2 threads a session, one session at a time.

Before the views were written, ``scripts/handoff_sources.py`` confirmed that
the two sign-off runs read the databases handed on. The slice's LEF and
Liberty views written from the final database are byte for byte those that
the top's flow and its sign-off read.

Results
-------

The views reproduce the top's own sign-off exactly, and flat timing adds the
slice's own miss and the hold misses at the top's output ports, whose budgets
then count from a slice register (``port budgets of core_clk count from
u_slice0/...``) instead of a top register.

======  =====  =========  =========  =========  =========  =========  =========  =========  =========
Corner  Mode   Setup WNS  Setup TNS  Setup WNS  Setup TNS  Hold WNS   Hold TNS   Hold WNS   Hold TNS
\              views      views      flat       flat       views      views      flat       flat
======  =====  =========  =========  =========  =========  =========  =========  =========  =========
slow    func   -0.093     -0.110     -0.947     -73.339    0.000      0.000      -0.511     -57.633
slow    shift  0.000      0.000      0.000      0.000      0.000      0.000      -0.511     -57.599
fast    func   0.000      0.000      0.000      0.000      -0.014     -0.019     -0.329     -56.910
fast    shift  0.000      0.000      0.000      0.000      -0.014     -0.019     -0.329     -56.911
======  =====  =========  =========  =========  =========  =========  =========  =========  =========

Slack in ns, WNS clamped at 0 as in flat timing.

Those totals are dominated by paths that only one of the two can see, so the
check compares the paths that both see, by class. ``internal`` runs from a
top register to a top register, ``out_of_slices`` from a slice output to a top
register, ``into_slices`` from a top register into a slice. Worst slack in ns:

======  =====  ===============  =======  =======  ==========
Corner  Mode   Class and check  Views    Flat     Difference
======  =====  ===============  =======  =======  ==========
slow    func   internal setup   0.375    0.375    0.000
slow    func   internal hold    0.122    0.122    0.000
slow    func   out setup        0.442    -0.584   1.026
slow    func   out hold         1.242    1.691    -0.449
slow    func   into setup       4.839    4.484    0.355
slow    func   into hold        0.260    -0.129   0.389
fast    func   internal setup   5.221    5.221    0.000
fast    func   internal hold    0.003    0.003    0.000
fast    func   out setup        5.236    4.854    0.382
fast    func   out hold         0.396    0.607    -0.211
fast    func   into setup       6.677    6.569    0.108
fast    func   into hold        0.041    -0.113   0.154
======  =====  ===============  =======  =======  ==========

The shift mode gives the same differences. Paths inside the top agree to the
picosecond. Across the slice boundary the views are up to 1.026 ns better
than flat timing for setup out of the slices, and 0.389 ns better for hold
into them, where flat timing finds 4 and 3 failing endpoints at the slow
corner (152 for hold at the fast corner) that sign-off of the top does not
see. The check allows 0.1 ns in the views' favour and 0.2 ns against, so
``make handoff-views`` fails::

  slow func: out_of_slices setup: views 0.442 ns against flat -0.584 ns
  slow func: into_slices hold: views 0.260 ns against flat -0.129 ns
  handoff_views: FAIL

The cause is not settled. The difference grows from the fast to the slow
corner, and the views' parasitics are the flow's nominal extraction while
sign-off's SPEF scales capacitance by 1.12 at the slow corner, which accounts
for part of it at most. The out-of-slice paths start at output drivers as small
as ``sg13g2_buf_1`` driving north lanes, where the top's sign-off already
reports slews of up to 5.4 ns, so the abstract's output tables are a likely
suspect. That was not checked. Until it is, the views must not be used to
sign off paths across the slice boundary, and flat timing stays the reference
for them.

Bad cases
---------

``make test-handoff-views-fails`` gave the slow session the fast slice view
(``pua_slice_fast.lib is for 1.32 V and -40.0 C, the slow corner is 1.08 V and
125.0 C``) and a view without the pin ``in_valid`` (``pin in_valid is in the
LEF and not in the Liberty view``). Both failed as expected.
``make test-handoff-sources-fails`` gave the slice's run the top's database and
compared two different layouts, and both were caught. With
``SLICE_FINAL_VARIANT=eco``, ``make handoff-sources`` failed because the
slice's sign-off run is of the base database and the top's GDS merges the
base layout.

Not run
-------

The typical corner was not timed on the views, since sign-off does not time it
at the top. The views were not read by any other tool than OpenROAD. The top's
LEF has no antenna areas, and the slice's LEF from this run has none either.
A first run of ``make handoff`` started the slice's flow again from synthesis,
because rewriting the stage stamps' paths had made them newer than the
results. It was stopped within a minute, the files it had touched were
restored from the source build, and the hand-off now starts no flow.

Release 1.0
-----------

The views of release 1.0 (the slice of release_1_0, the top of
top_grid_feet) were checked in the same way; their table is in
``runs/top_grid_feet.rst``. The differences across the slice boundary fell
to 0.752 ns (setup out of the slices) and 0.190 ns (hold into them) at the
slow corner, still outside the check's allowance, and flat timing finds no
failing path there. The cause is now known: the views' session extracted
the block but never read the extraction into the timer, so every view
carried pin loads only. Written again from sign-off's SPEF of each corner,
the hand-off views agree with flat timing in every class but setup into the
slices at the slow corner (0.127 ns in their favour, 0.1 ns allowed); see
``runs/top_grid_feet.rst``.

Derates in the check arcs
-------------------------

The last 0.127 ns was traced on the worst path of the class, from
``u_config_core.idle_limit[6]`` into ``u_slice1/idle_limit_q[6]``. Flat
timing derates the slice's own clock path early (1.404 ns from the slice's
clock pin to the register) and its data path late (0.754 ns from the pin to
D), while the view's setup arc (-0.432 ns) equals those paths without any
derate (-0.426 ns). A slow view written by ``flow/common/abstract_timing.tcl``
with the derates removed (``unset_timing_derate`` after the SDC) came out
byte for byte equal to the one written with them: ``write_timing_model``
leaves the derates out of every arc. The top derates a view's delay arcs
again, which is why paths out of the slices agree, but not its setup and
hold arcs.

With ``ABSTRACT_OCV=1``, which ``make handoff`` now sets (commit fe7a13c),
the writer times each input's worst path to a register with the derates and
without them, and adds the difference of slack to that input's setup and
recovery values (max paths) and hold and removal values (min paths)::

  abstract: derates added to the check arcs of 105 inputs, setup by up to 0.387 ns, hold by up to 0.224 ns
  abstract: derates added to the check arcs of 105 inputs, setup by up to 0.154 ns, hold by up to 0.097 ns

(slice, slow and fast views), and 339 inputs of the top's slow view. The
slice views so written from the databases of top_grid_feet were then checked
with ``scripts/handoff_views.sh`` (``VIEWS_SLICE_LIB``, 2 threads a session)
against the flat timing of the same runs. Worst slack in ns, func mode; the
shift mode gives the same differences:

======  ===============  =======  =======  ==========
Corner  Class and check  Views    Flat     Difference
======  ===============  =======  =======  ==========
slow    internal setup   0.213    0.213    0.000
slow    internal hold    0.188    0.188    0.000
slow    out setup        5.090    5.070    0.020
slow    out hold         0.600    0.617    -0.017
slow    into setup       4.018    4.069    -0.051
slow    into hold        0.483    0.585    -0.102
fast    internal setup   5.330    5.330    0.000
fast    internal hold    0.014    0.014    0.000
fast    out setup        6.880    6.875    0.005
fast    out hold         0.213    0.219    -0.006
fast    into setup       6.631    6.658    -0.027
fast    into hold        0.119    0.159    -0.040
======  ===============  =======  =======  ==========

Every class is within the allowance, and ``handoff_views: PASS`` at both
corners. The views now read paths into the slices up to 0.102 ns worse than
flat timing: the shift of each input is its worst internal path's, which
the view then applies to every register that the input reaches. The views
that the top's flow and sign-off read are written without ``ABSTRACT_OCV``
and without SPEF; the fast one written at fe7a13c was byte for byte the one
the top was built on. The release run (``runs/release_1_0_clean.rst``)
writes and checks the hand-off views of the final databases.
