.. ==========================================================================
.. 034_request_inverting_stages.rst
.. Runs 050 to 053: the request crossing in four inverting stages
.. ==========================================================================

===================================================================
Record 034: the request crossing in four inverting stages (050-053)
===================================================================

The project's port budget script read the request crossing 101.2 ps
against its 100 ps budget on the slice of run 045 (record 033), the one
miss that ``make signoff`` at ``3c3a2ef`` left. This record gives the
cause, the change of the request cells, the read-input margin of the
slice's ECO that the top then needed, the runs and the sign-off.

1. Cause
========

The slowest crossing, ``req_in[400]`` to ``req_out[400]``, was timed at SS
in the layout tool on the slice of run 045 (build of ``make signoff`` at
``3c3a2ef``), on wires extracted afresh, with the slice's input driver and
output load:

=========================================  ========
Step                                       ps
=========================================  ========
wire from the pin to the input buffer      3.6
input buffer ``BUFx4f``                    23.0
merge gate ``AO221x2`` (A1 to Y)           37.2
output buffer ``BUFx12f``                  22.1
wire to ``req_out`` (11.3 fF and 10 fF)    14.9
crossing, from the pin                     101.2
=========================================  ========

The input pin lies at y = 77 um and the cells at y = 49 to 51 um, on the
lowest rows above the SRAM row, so the output buffer drives about 51 um
of M5 south to its pin. The band cannot sit lower, and a wider M5 wire
must be an odd multiple of the minimum width with vias as wide as the
wire (rules M5.W.3 and V4.M5.AUX.2 of the kit's deck), which was not
tried. The cells, though, take six inverting stages: two in each buffer
and two in the AO221, whose inner AOI221 has three p-transistors in
series. No input of the AO221x2 is faster than A1 by more than 1.5 ps in
the Liberty tables, so swapping its pins gains nothing.

2. Change
=========

``f2d0661`` builds each request bit as an inverting port buffer
(``INVx4``), an ``OAI21x1`` merge gate and the ``BUFx12f`` output buffer,
and joins the slice's own launch and station registers through an
``AOI21xp5`` local gate of each bit:

    downstream = ~((~upstream | feed_disable) & ~((launch & passing) | station))

which is ``(upstream & !station) | (launch & passing) | station``, as
before. The crossing passes four inverting stages. The four cells take
1.998 um a bit, as the three did, and all are SLVT and fixed in the
request band.

Two checks came first.

* Timed alone at SS in OpenSTA with the slice's input transition and
  21.3 fF on the output, no wires: ``BUFx4f``, ``AO221x2``, ``BUFx12f``
  80.2 ps; ``INVx4``, ``OAI21x1``, ``BUFx12f`` 49.5 ps. An ``AOI221x1``
  with an ``INVx8`` or ``INVx11`` at the port took 85.6 and 93.1 ps, since
  its series stack drives the large inverter slowly, and was not taken.
* Sign-off's electrical check asks for a buffer or pad at each port that
  switches. On a copy of the routed slice of run 045, the output buffers
  of ``req_out[400]`` and ``req_out[379]`` were set to ``INVx11`` (their
  wires taken out, since the pins differ): ``signoff run --only
  electrical`` passed ``port_buffers`` with no port listed, so it takes an
  inverter as a port buffer.

The slice's constraints and flat timing cut the position registers' paths
at the new enable pins (the merge gate's A2 and the local gate's A2), the
bus cell placement and the launch register search follow the new cells,
and the earliest ``req_out`` at FF in the new view stays above 49 ps after
the mean clock arrival (49.2 ps), so the 25 ps minimum input delay of
``req_in`` stands. The self-test of the port budgets set the output buffer
of ``req_out[5]`` to RVT; with the new cells that bit read 83.9 ps and the
self-test failed, so the planted fault now sets all four cells of the bit
to RVT, which reads 102.8 ps and is caught.

3. Runs 050 and 051
===================

Run 050 built the slice with the change, in a second build tree at
``THREADS=4``. ``make port-budgets`` passed every class:

==============  ======  =======  ========================
Class           Limit   Run 045  Run 050
==============  ======  =======  ========================
request cross   100     101.2    75.4
launch          160     141.4    152.6
station         150     92.0     91.8
capture         130     92.5     101.9
rf_input        184.7   102.4    109.4
clock           210     204.0    208.7
==============  ======  =======  ========================

The flow gate passed (setup +2.0 ps at SS, hold +0.8 ps at FF). The top of
run 051, on its views, missed hold at FF by 5.4 ps, on register-file read
inputs of slices 7 and 5 (``rf_rd_data[1844]``: -7.7 ps of hold, +15.6 ps
of setup at SS), with setup +1.0 ps.

The slice's ECO gives each read input's port and hold buffers their SLVT
twins while the input's own hold keeps the ECO margin of 5 ps. On run 045
it swapped 675 buffers and 58 inputs kept some RVT cells; on run 050 281
and 165, and the kept RVT hold buffers, about 2.5 times slower at SS than
at FF, narrowed the top's window between setup at SS and hold at FF. Per
slice, the smallest window (setup slack at SS plus hold slack at FF of one
read input) on the top's own timing of the views:

=====  ================  ================
Slice  Runs 045 and 049  Runs 050 and 051
=====  ================  ================
0      19.4              10.6
1      19.7              11.6
2      24.6              12.4
3      24.6              18.0
4      23.9              11.1
5      24.0              2.2
6      15.4              6.8
7      14.8              0.2
=====  ================  ================

4. Runs 052 and 053
===================

``0f38a7d`` lets a read input's buffers take their SLVT twins down to a
hold margin of 2 ps in the slice (the other ECO steps keep 5 ps). Run 052
swapped 450 buffers, and 49 inputs kept some RVT cells; the port budgets
and the flow gate read as in run 050 but the register-file inputs
(107.4 ps). The top of run 053 passed the flow gate: setup +4.3 ps, hold
+2.2 ps at FF.

``signoff run --only slack,electrical`` on the same build (own ``--out``):

=====  =====================================================================
Level  Result
=====  =====================================================================
slice  pass: setup +1.97 ps at SS (``ret_in[34]`` capture), hold +0.85 ps
       at FF (``ctl_in[21]`` to ``u_control.ctl_q[21]``)
top    pass: setup +4.26 ps at SS (``rf_rd_data[730]`` into slice 2), hold
       +2.23 ps at FF (``rf_rd_data[1770]`` into slice 6)
=====  =====================================================================

``make flat-timing`` on runs 052 and 053 passed, with setup +1.0 ps at SS
and hold +2.2 ps at FF, and the traverses request +206.5, station +272.7,
return +111.9 and control +104.1 ps (138.0, 199.0, 69.2 and 94.8 ps on
runs 045 and 049); the views agree with flat timing within 3.9 ps.

5. Runs
=======

Setup and hold are the flow gate's.

=====  =====  ===========  ========  ========  ==========================================
Run    Level  Commit       Setup     Hold, FF  Notes
=====  =====  ===========  ========  ========  ==========================================
050    slice  ``f2d0661``  +2.0      +0.8      request crossing 75.4 ps
051    top    ``f2d0661``  +1.0      -5.4      read inputs of slices 7 and 5
052    slice  ``0f38a7d``  +2.0      +0.8      read margin of 2 ps
053    top    ``0f38a7d``  +4.3      +2.2      passes
=====  =====  ===========  ========  ========  ==========================================

Runs 050 to 053 ran the changes before they were committed, with the files
that the commits named hold.

6. Sign-off
===========

``make signoff`` ran first in a fresh clone of ``0f38a7d`` on an empty build
folder, at ``THREADS=8``. The slice gave SIGNOFF FAIL on the record check
alone (28 of 29 passed): its synthesized cell count rose from 16,374 to
17,397 with the new cells, beyond the tolerance of 327. That run was
stopped during the top's sign-off. ``d670ddd`` wrote the slice's rows of
``runs/signoff.csv`` from it; the top's rows stayed, since its layout
checks, run on runs 052 and 053 with ``--only`` and an own ``--out``,
read within their tolerances (cell area 8,938 against 9,098 um2).

``make signoff`` then ran in a fresh clone of ``d670ddd`` on an empty build
folder, at ``THREADS=8``, in 55 minutes, and ended with exit status 0. It
rebuilt the final DEFs of runs 052 and 053 (``5c93f664...`` and
``339223ab...``):

=================================  ==========================================================
Step                               Verdict (``d670ddd``)
=================================  ==========================================================
``signoff run`` ``tsr_slice``      SIGNOFF PASS, 29 passed, record 16 of 16; setup +1.97 ps,
                                   hold +0.85 ps, 34.85 mW
``signoff run`` ``tsr_top``        SIGNOFF PASS, 30 passed, record 16 of 16, levels passed;
                                   setup +4.26 ps, hold +2.23 ps, 306.5 mW, cell area
                                   8,938 um2
``bus-depth``                      pass
``vt-share``                       pass (SLVT: slice 29.4%, top 18.6%, flat 27.2%)
``port-budgets``                   pass: request crossing 75.4 ps against 100, every class
                                   within its budget
``ir-sum``                         pass: slice 0.44% and 0.37%, top 0.93% and 1.01%, sums
                                   1.37% and 1.38% (VDD, VSS)
``flat-timing``                    pass: setup +1.0 ps and hold +22.2 ps at SS, hold +2.2 ps
                                   at FF (+6.0 ps in the shift mode); traverses request
                                   +206.5, station +272.7, return +111.9, control +104.1 ps;
                                   the views within 3.9 ps of flat
``scan-shift``                     pass
``check-floorplan-tsr_slice``      pass
``check-floorplan-tsr_top``        pass
=================================  ==========================================================

CI ran in a fresh clone of ``0f38a7d`` with an empty home: 16 of 16 steps
passed in 16 minutes, the self-tests with the new planted fault of the
port budgets among them.

7. Weaknesses and what was not run
==================================

* Margins are thin: the slice's hold at FF is +0.85 ps (a control capture,
  ``ctl_in[21]``), the top's +2.23 ps, flat setup +1.0 ps; the launch
  class reads 152.6 of 160 ps and the clock insertion 208.7 of 210 ps.
* The top's record rows are those of ``3c3a2ef``; the top's figures of
  this run lie within their tolerances and were not written into the
  file.
* The release runs of the sign-off command (``signoff run --release``) and
  ``make handoff`` were not run on these layouts, and no release was cut.
* The bus plan's generated tables (``make bus-tables``) were not made again
  from runs 052 and 053; they still show the cells of runs 045 and 049.
