.. ==========================================================================
.. 030_flat_timing_sessions.rst
.. Flat timing in one-corner sessions on the resolved constraints
.. ==========================================================================

================================================================
Record 030: flat timing, one corner a session (no layout built)
================================================================

1. What was run
===============

No layout was changed. The slice of run 031 and the top of run 033 were
rebuilt at ``8f29e68`` on a new machine (``make tsr_slice-final``,
``make slice-views SLICE_VIEW_STAGE=final``, ``make tsr_top-final``, eight
threads). Both final DEFs came out bit for bit as signed off (SHA-256
``a43561ee...`` and ``aa5f7df6...``), so the figures below are those of the
layouts of records 027 and 029.

Flat timing was changed in two ways (commit ``a3b4890``):

- The view-based session reads one corner's views, as sign-off times the
  top, and writes the top's constraints as it resolved them
  (``write_sdc``), every port budget with its reference register.
- The flat session runs once for each mode and corner and reads that file
  instead of deriving the budgets again.

``make THREADS=8 flat-timing`` ran all eight sessions (two modes, two
corners, view-based and flat) in 3 minutes 10 seconds.
``make THREADS=4 flat-timing-selftest`` failed on all four planted faults as
it must (the late view parts the return traverse from flat by -64.5 ps).

2. Flat session in OpenSTA, not kept
====================================

The flat session was first run in OpenSTA 3.1.0 on the same inputs. It
left 33,127 drivers partly annotated: the top's wire of each bus net ends at
the slice pin and the slice's wire starts there, and the two were not
joined. The request traverse read 234.1 ps against 118.5 ps in the layout
tool, about 29 ps of wire lost at each of four slice crossings, and the
check failed on the annotation count as it must. The flat session stays in
the layout tool, whose hierarchical link joins the two wires (no partly
annotated driver in the runs below).

3. Results
==========

=====  ======  ===========================================  ==============
Mode   Corner  Check                                        Slack (ps)
=====  ======  ===========================================  ==============
func   SS      setup                                        -15.5
func   SS      hold                                         +22.0
func   FF      hold                                         +0.2
shift  SS      setup                                        +3337.3
shift  SS      hold                                         +22.0
shift  FF      hold                                         +2.3
func   SS      request, station, return, control traverse   +118.5, +209.4,
               setup                                        +99.7, +55.1
func   FF      the same traverses, hold                     +192.1, +155.2,
                                                            +209.5, +238.6
=====  ======  ===========================================  ==============

No station feed path is timed in the functional mode, and no top net is
missing from the top's parasitics.

View-based against flat slack on the traverses (ps):

=====  ======  ===============  ======  ======  =====
Mode   Corner  Traverse, check  Views   Flat    Diff
=====  ======  ===============  ======  ======  =====
func   SS      request setup    118.2   114.7   3.5
func   SS      station setup    203.2   201.1   2.1
func   SS      return setup     85.2    99.7    -14.5
func   SS      control setup    52.3    55.1    -2.8
func   SS      holds            --      --      <=3.2
func   FF      holds            --      --      <=1.3
shift  SS      return setup     9344.5  9359.0  -14.5
shift  SS      return hold      374.6   327.7   46.9
shift  SS      station          none    found   --
shift  FF      return hold      247.4   209.5   37.9
shift  FF      station hold     none    found   --
=====  ======  ===============  ======  ======  =====

Verdict: **FLAT TIMING FAIL** in both modes.

4. The functional setup miss
============================

The five worst setup paths are register-file write data outputs of slice 6
(``rf_wr_data[1779]`` -15.5 ps, then -8.8, -8.0, -7.8 and -7.7 ps). With
the budgets now hung on the register that the view-based session took
(``u_core.u_slot_table.remaining[46][0]``), the flat and view-based
sessions agree on the data arrival of the worst path within 0.5 ps (745.0
and 745.4 ps), and the two timers still part by 44.3 ps: the layout tool
times the capture side of the output budget on that register's early,
derated clock arrival with reconvergence pessimism removed (473.6 ps,
+19.2 ps), OpenROAD on its late arrival (537.5 ps), which gives +28.8 ps.
The earlier figure of -14.0 ps (record 028) came from budgets that the
layout tool derived itself; on sign-off's reference register it is -15.5
ps. The miss is therefore not in the slice
view, which matches flat on this path, but in how the output budget's
reference clock is read; the layout tool's reading is the pessimistic one
and is left to fail. Meeting it would take about 16 ps more on the write
data outputs of slice 6, a layout change that was not made.

5. The shift mode on the views
==============================

In one-corner sessions the views give other figures in the shift mode than
in the functional mode, while flat timing gives the same holds in both: the
station traverse is not found on the views, and the return hold reads 247.4
ps at FF (208.2 ps in the functional mode). The script of ``8f29e68``, which loaded
both corners in one session, read the same inputs on the same day as 208.2
ps and 9037.2 ps (station setup) in the shift mode. Taking away the second
read of the constraints, the ``write_sdc`` or a named corner did not change
the one-corner figures. The worst return hold path on the views in the
shift mode starts at ``u_core.u_return_broadcast.rd_slot[1]`` and ends at
slice 7's ``ret_in[84]`` with a library hold time of 100.3 ps. The cause
was not found; the shift mode's comparison stays failing and is listed.

6. Not run
==========

No layout and no sign-off run. The return traverse's 14.5 ps between views
and flat has the cause found in record 028 (slice 7's open ``ret_out``
against the view's 24 fF bound).
