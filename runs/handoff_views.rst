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
