.. ==========================================================================
.. 028_timers_and_views.rst
.. The flow gate in OpenROAD's timer; flat timing and the slice view
.. ==========================================================================

=====================================================================
Record 028: the flow gate in OpenROAD's timer, flat timing and views
=====================================================================

No layout was built for this record. Every session read the routed slice
of run 031 and the top of run 033 (commit ``f6b48da``), the layouts of
record 027, while the top's whole sign-off ran beside it.

1. Flow gate
============

1.1 Cause
---------

The flow gate's setup rows stood because the layout tool's timer read the
output budgets 29.5 ps (slice) and 47 to 52 ps (top) worse than sign-off
(record 023, section 4). The constraints take every port budget from
sign-off's SDC helper. The helper's own header says that the layout tool
and the synthesis tool lack the timer's inner commands, and gives them a
variant built from public commands, which hangs each budget on the
register nearest the mean clock arrival as a reference pin. In OpenROAD's
timer the helper uses the inner commands, as in sign-off's sessions.

1.2 Change
----------

``flow/gate_report.tcl`` and ``checks/worst_endpoints.tcl`` now run in
OpenROAD (``RUN_TIMING`` in ``mk/flow.mk``), one corner a session, on the
stage's DEF, which OpenROAD reads in place of the layout tool's database
(``flow/def_session.tcl``). The layout stages, their repair and the setup
ECO keep the layout tool's timer, whose pessimism on output budgets lies on
the safe side. ``make flow-gate-selftest`` still fails on an SDC without the
``req_out`` budgets, as it must.

1.3 Result
----------

Figures in ps, functional mode, on the same layouts:

===========  ======================  ===========  ========  ========
Level        Figure                  Layout tool  OpenROAD  Sign-off
===========  ======================  ===========  ========  ========
tsr_slice    setup, SS               -27.7        +2.3      +2.3
tsr_slice    hold, FF                +4.4         +4.4      +4.4
tsr_top      setup, SS               -20.7        +0.1      +0.08
tsr_top      hold, FF                +0.4         +0.4      +0.42
===========  ======================  ===========  ========  ========

The five worst setup ends at SS and hold ends at FF that sign-off's reports
list for each level (slice: ``u_capture.info_active_mask[47]``, ``[40]``,
``[10]`` at +2.3, +2.7, +2.9 ps; ``word_q[11]`` and ``ctl_q[24]`` at +4.4
and +5.4 ps of hold; top: ``rf_rd_data`` pins of slice 6 at +0.1 to +0.7 ps
of setup and +0.4 to +0.5 ps of hold) appear in the same order with the
same slack to 0.1 ps in ``make worst-endpoints-LEVEL``. The gate passes at
both levels with the rows ``flow-gate.tsr_slice.setup`` and
``flow-gate.tsr_top.setup`` removed; ``flow-gate.tsr_top.drc`` stays.
The slice gate took 2 minutes for both corners and the top's 7, at two
threads.

2. View-based return traverse against flat timing
=================================================

2.1 Finding
-----------

Flat timing compares the top's traverse slack on the slice views with
flat slack. The return traverse reads 85.0 ps on the views and 99.7 ps
flat, 14.7 ps apart, where 10 are allowed. Record 027 put this on the first
slice's arc; the probes below show that the cause is at the last slice.

2.2 Probes
----------

The traverse from ``u_core.u_return_broadcast.rd_pair`` through bit 89 to
slice 7 was timed at SS in a view session and a flat session with slews
and loads reported.

* Hop by hop the two agree. The view gives slice 0's arc 47.63 ps at an
  input slew of 53 ps, after 14.14 ps of top wire; slices 1 to 6 give
  45.52 ps and 2.48 ps of wire each, 48.0 ps a hop against 48.16 ps flat.
  The view's first hop (61.8 ps) ends at slice 0's ``ret_out`` pin and the
  flat one (52.6 ps) at the repeater's output; the internal output wire
  between them makes up the difference.
* Since the hops agree, the 14.7 ps lie in the setup arc of
  ``ret_in[89]`` at slice 7: its view lets the bit arrive up to 93.6 ps
  after the clock pin, while flat timing leaves slice 7 about 108 ps
  (derived from the flat path's internal delays, since a flat session has
  no slice pin to report).
* The capture register takes the return beat behind the repeater (RTL
  change ``515be93``), so its setup depends on the load on ``ret_out``. The
  view writer times each input check with every output at the design's
  capacitance bound, which the view session sets at 24 fF (record 024).
  In the top, slices 0 to 6 drive 17.7 fF on ``ret_out`` (the next slice's
  pin and the short wire), and slice 7, the last, drives nothing: its
  repeater's net holds 4.6 fF of its own wire and tap.
* In a session of the slice alone with the view's settings, the arrival
  at the capture register's input moved with the external load on
  ``ret_out[89]`` as follows: 0 fF 844.1 ps, 4.6 fF 848.5 ps, 14 fF
  855.6 ps, 24 fF 862.0 ps. The bound therefore costs slice 7 about
  13.5 ps against its real load, and slices 0 to 6 about 4 ps.

The view is thus pessimistic at slice 7, where the traverse ends, and
nearly exact at slices 0 to 6. No single timing view of a slice whose
input check depends on its output load can be exact at both.

2.3 Attempt
-----------

The views written with a bound of 17.7 fF (a copy of the view session,
outside the repository) gave the return traverse 88.3 ps, 11.4 ps from
flat, still past 10. The views were not changed: a bound below the
largest load on a slice output would let the top read ``scan_out`` (about
20 fF) beyond its view. Taking the beat in front of the repeater, the
design before ``515be93``, had loaded the long return wire, and 96 return
crossings missed sign-off by up to 11.7 ps (run 021). The remaining cure
is to take the capture tap from the repeater's input side with its own
buffer at the south pin, so that no input check sees the output load; it
needs a new slice and top layout and was not tried.

3. Flat timing and the register-file budgets
============================================

Flat timing (in the layout tool) reads -14.0 ps of setup on ``rf_wr_data``
outputs of slice 6, which sign-off passes through the slice's view with
+28.8 ps on the worst of them (``rf_wr_data[1779]``, in an OpenROAD
session set up as sign-off's). The layout tool's variant of the SDC helper
accounts for most of the 42.8 ps between them, as at the flow gate, where
the top's register-file outputs read 47 to 52 ps apart (record 023).

The same flat script was run once in OpenSTA (``sta``), from a copy outside
the repository without the layout reads, for the functional mode. It took
8.6 minutes at two threads, against 52 seconds in the layout tool, and
stopped at the clock-latency report, which takes no corner option there.
Its reports are therefore partial, and not all of them can be trusted:

* Its worst setup at SS is -5.95 ps on ``rf_rd_data[1724]`` into slice 6's
  reader, and no output is among its five worst ends. In OpenROAD's view
  session, timed as sign-off times, the same path has +1.0 ps.
* Of that difference, 4.9 ps come from the budget's reference register.
  The top's budgets hang on the register nearest the level's mean clock
  arrival; flat, the slices' registers join the mean, and the reference
  moved from ``u_core.u_slot_table.remaining[46][0]`` (clock at 537.5 ps)
  to ``u_core.u_tag_table.g_tag[84].quads_q[0][0]`` (542.4 ps). Both
  figures are read from the two path reports. The rest, about 2 ps, is
  the slice's read path timed flat against its view.
* Its traverse reports did not pick the paths that the layout tool's
  session picks (the return traverse ended at ``u_capture.info_dest[5]``
  with 334.2 ps), and it read -8.4 ps of hold at FF on ``rf_rd_data[1028]``
  into slice 4, where the layout tool's flat session reads +1.0 ps at
  worst. Neither was explained in this record.

So against the top's own reference the flat read path of slice 6 may miss
setup by about 1 ps; that is an estimate from two sessions, not a result.
The script was not moved to OpenSTA. The flat-timing row stays open with
these causes.

4. Not run
==========

No layout was rebuilt, so no change here moves a sign-off figure. The
capture tap in front of the repeater, the views' per-port bound and flat
timing in OpenSTA against the top's reference were not built.
