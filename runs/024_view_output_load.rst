.. ==========================================================================
.. 024_view_output_load.rst
.. Slice timing view with a bounded output load
.. ==========================================================================

=============================================
Run 024: slice timing view with a bound load
=============================================

1. Cause
========

The top of run 022 missed setup by 124 ps on return paths into slice 7,
read through the slice's timing view. The view gave ``ret_in[0]`` a setup
time of +65.2 ps at the lowest slews, where the slice times the same
capture at about -110 ps. Each experiment below wrote the SS view of the
routed slice of run 021 in a session of its own, with one change, and
read the arcs of ``ret_in[0]`` at the lowest slews.

================================================ ============ ============
Session                                          ret_in setup ctl_in setup
================================================ ============ ============
as the flow writes it                            +65.2        -115.7
input and output delays left out                 +65.2        -115.7
input and output delays on the clock, no pin     +65.2        -115.7
ret_out output delay left out of the SDC         +65.2        -115.7
ret_out output delay on the clock, no pin        +65.2        -115.7
output loads set to 0 fF                         +65.2        -115.7
ideal clock, no tree                             +245.8       +63.3
max capacitance 30 fF on the output ports        +65.2        -115.7
max capacitance 30 fF on the design              -96.2        -115.7
max capacitance 16 fF on the design              -105.1       -115.7
================================================ ============ ============

The driver and input-transition lines are already left out of the session
(the view's SDC has no ``set_driving_cell``), and the output delays and
loads change nothing. The clock latency of the capture registers is in the
arc: with an ideal clock the arc grows by the 180 ps of the tree. What
moves it is the design's capacitance limit. The capture register sits on
the repeater's output net, which is also the ``ret_out`` net, and the
writer times every input check with each output at that limit, 368.6 fF
from the repeater's own limit. The repeater then takes about 170 ps more
than with the real load. A direct timing of the same path with
``ret_out[0]`` loaded at 0, 50, 100, 150, 200 and 368 fF gave arrivals
that reach the view's figure at 368 fF.

2. Fix
======

The session sets the design's capacitance limit to 24 fF, which the writer
also gives every output pin (``7b26538``). The largest load on a slice
output at the top is a ``scan_out`` wire of 20 fF with its load, and a
return output sees about 11 fF (1.5 fF of channel wire and the next
slice's 9.4 fF pin). The view therefore still overstates a ``ret_in``
setup by about 6 ps.

Flat timing now also times the strip traverses on the views, in the same
way as the top's sign-off, and fails where they differ from flat timing by
more than 10 ps (``5422839``). A view that asks 50 ps more setup of every
``ret_in`` bit fails it.

3. Result
=========

The top of run 022 timed on the new views, against flat timing of both
netlists (functional mode):

=============================== ========= ========= =========
Traverse                        Views     Flat      Diff
=============================== ========= ========= =========
request, setup SS (ps)          104.5     103.0     +1.5
request station, setup SS (ps)  184.8     183.9     +0.9
return, setup SS (ps)           114.2     120.1     -5.9
control, setup SS (ps)          75.3      73.6      +1.7
request, hold FF (ps)           197.4     198.0     -0.6
return, hold FF (ps)            193.5     194.4     -0.9
=============================== ========= ========= =========

The top rebuilt on the new views (commit ``7b26538``, ``THREADS=8``) gave a
flow WNS of -14.4 ps at its final stage, against -124.4 ps in run 022. Its
worst paths were register-file write data outputs, which run 025 takes up.
No sign-off ran on that layout.
