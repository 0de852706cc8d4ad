.. ==========================================================================
.. 033_bus_cells_and_taps.rst
.. Runs 043 to 049: the request crossing and the return capture tap
.. ==========================================================================

=============================================================================
Record 033: the request crossing and the return capture tap (runs 043 to 049)
=============================================================================

Release 1.1 left two of the project's own scripts with one miss each: the
port budgets (the request crossing, 100.8 ps against 100) and flat timing
(the views gave the return traverse 18.2 ps less setup than flat timing).
Both causes lay in the slice's bus cells. This record gives the changes
tried on each, the flow steps that they needed, and the runs. The request
gate fed straight from its pin broke a sign-off check and was not kept.
The return capture tap is kept: it closes flat timing's comparison, once
the top's repair balances the slices' clocks on routed clock nets.

1. The request crossing
=======================

1.1 Cause
---------

On the slice of run 039 the slowest crossing, ``req_in[395]`` to
``req_out[395]``, was timed at SS in the layout tool on the extracted
wires, with the slice's input driver and output load:

=====================================  ========
Step                                   ps
=====================================  ========
wire from the pin to the input buffer  2.4
input buffer ``BUFx4f``                22.5
merge gate ``AO221x2`` (A1 to Y)       37.0
output buffer ``BUFx12f``              22.6
wire to ``req_out`` (22.7 fF)          15.9
crossing                               100.8
=====================================  ========

The block plan's budget table had one gate on the crossing; the station's
bypass made it an AO221 with an input and an output buffer.

1.2 Attempts
------------

* Run 043 (``c91354a``): the gate took its input straight from the pin,
  and the station register's gate shared the pin net; the request band
  took 6 rows in place of 7. ``make port-budgets`` read the crossing
  81.0 ps at worst, and every class passed. ``make signoff`` from a clean
  checkout of ``40090e8`` then failed the slice in sign-off's electrical
  check: 512 ``req_in`` ports met logic with no buffer between (the other
  28 checks of the slice passed; the top's run was stopped). The input
  buffer is the port buffer that sign-off asks for, as run 020 had found
  for the first station, and ``f12c92c`` put it back.
* A ``BUFx6f`` input buffer, by its Liberty tables about 1.7 ps faster than
  the ``BUFx4f`` on the load that it drives, and 0.54 um wide in place of
  0.432: the bus cell legalizer found no site for ``g_bit[506]`` at the
  east end of the request band of 7 rows, and, filling the band from both
  ends towards the middle, none for ``g_bit[277]`` in the middle. It was
  not built past placement and not committed.

1.3 Result
----------

On the slice of run 045 (``f12c92c``: the request cells of release 1.1,
the return tap of section 2 and a return band of 6 rows) ``make
port-budgets`` reads the request crossing 101.2 ps on ``req_in[400]`` and
``req_in[379]`` and 100.1 to 100.3 ps on three more bits; every other
class is within its budget (station 92.0 ps against 150, launch 141.4 ps
against 160, capture 92.5 ps against 130, clock insertion 204.0 ps against
210). The miss stays in ``signoff/pending``, now with six attempts.

2. The return capture
=====================

2.1 Cause
---------

Record 028 found that the slice captures the return beat behind its
repeater, so the view's setup check of ``ret_in`` depends on the load on
``ret_out``, which the view writer takes at its bound of 24 fF while the
top leaves slice 7's ``ret_out`` open. Taking the beat straight from the
long wire had loaded it, and 96 return crossings missed (run 021).

2.2 Change
----------

``0045812``: each return bit has a tap cell of its own from the RTL
(``tsr_bus_tap``, an SLVT ``BUFx2``) on the repeater's input, fixed beside
the repeater in the return band, which takes 6 rows for the 609 taps. The
capture registers hang on the tap, so no input check of the slice depends
on an output's load, and the long wire from the south pin carries one more
input of 0.53 fF. Synthesis removes the taps of the five return bits that
no register takes.

2.3 Flow steps that the tap needed
----------------------------------

The slice was built four times on the way to run 043 (none of the first
three was committed). Figures are the flow gate's (OpenROAD's timer, one
corner a session):

=====  ===========================================  ==========  ==========
Try    Flow                                         Setup, SS   Hold, FF
=====  ===========================================  ==========  ==========
1      tap cells, no capture tap behind them        +3.6        -4.5
2      capture taps behind the tap cells            +1.0        -3.9
3      capture taps kept through setup repair       -0.2        +3.8
4      3, with hold buffers swapped by the ECO      +2.9        +3.8
=====  ===========================================  ==========  ==========

* Try 1: the ``write_data`` capture registers sit behind a clock gate and
  two buffer levels, 30 ps after the reference register at FF, and the
  tap drove them with no hold buffer (``ret_in[594]``, -4.5 ps). Hold
  repair left the nets behind the kept tap cells unpadded.
* Try 2: the flow's capture taps were put behind the tap cells too, but
  setup repair, which in the layout tool's timer sees the port budgets as
  misses, removed 507 of the 637 at the tree and more at global route
  (``ret_in[146]``, -3.9 ps).
* Try 3: the capture taps were kept through setup repair and freed for
  hold repair; all 637 stayed. ``u_capture.write_data[459]`` then missed
  setup by 0.2 ps at SS through an RVT hold buffer of 24.2 ps, with
  20.5 ps of hold at FF.
* Try 4 (``f5644ec``): the slice's ECO gave such a hold buffer its SLVT twin
  where the end gained and every hold path through the buffer kept the
  5 ps ECO margin. Taking the ends from the ECO session's list of worst
  ends missed ``write_data[459]``, which the same session timed at +0.3 ps
  alone (2 buffers swapped); asking each hold buffer in turn swapped 48.

2.4 Result on the slice of run 043 and the top of run 044
----------------------------------------------------------

The top of run 044 (on the slice of run 043) passed the flow gate (setup
+2.6 ps, hold +0.8 ps at FF). Flat timing passed in all four sessions: in
the functional mode at SS setup +2.7 ps, hold +16.3 ps, the traverses
request +191.5, station +244.6, return +106.8 and control +110.9 ps; hold
+0.8 ps at FF. The views gave the return traverse 107.9 ps and flat timing
106.8 ps, 1.1 ps apart (18.2 ps in release 1.1), and agreed within 2.9 ps
on every traverse in both modes and at both corners.

2.5 The top with the request input buffer back
----------------------------------------------

The top of run 046, on the slice of run 045, missed setup by 83.8 ps in
the flow gate, on the read inputs of slice 6 alone, and the router left
one spacing marker on slice 6's clock net on M7. The read inputs of slice
6 carried six or seven hold buffers each and kept +54.5 ps of hold at FF.
Run 047 let the read-input trim remove as many hold buffers as the setup
shortfall asked for, where it had removed one (uncommitted): setup
-21.1 ps with hold +0.7 ps at FF. The tap was then taken back
(``5f1260c``), and ``make signoff`` began on the release 1.1 layouts
(section 7).

The cause lay in the top's repair. Its first round gave up the delay
buffer at slice 6's clock pin and repaired hold at once, on the estimate of
the clock net that the removal had left: the repair's own log reads
-59.7 ps of hold at ``g_slice[6].u_slice/rf_rd_data[120]`` before it put
4,274 hold buffers in. Routed, slice 6's registers stood 26.9 ps before the
top's mean clock arrival at SS and 13.5 ps before it at FF, much as slice
7's, whose inputs passed.

``ccbee58`` balances the slices' clocks, routes the changed clock nets and
extracts them before any repair. Run 048 (the top on the slice of run 045)
read setup +5.9 ps and hold +2.9 ps at FF, with 4,274 hold buffers fallen
to 2,612, and one marker left on the same clock net. ``e0b6b2d`` takes out
the wires of each net that a marker names and routes them again, up to
twice: run 049 left no marker, with setup +6.0 ps and hold +2.9 ps at FF.
``8dec9d4`` then took back ``5f1260c``.

2.6 Result
----------

Flat timing on the slice of run 045 and the top of run 049 (``make
flat-timing``, all four sessions pass): setup +6.5 ps at SS and hold
+2.7 ps at FF in the functional mode; the views give the return traverse
70.6 ps and flat timing 69.2 ps, 1.4 ps apart, in both modes.

3. The bench
============

With the beat taken in front of the repeater, sign-off's mutant check drew
an inverted input bit of the return repeater (bit 19, in
``info_active_mask``) that no run caught, though the check passed with
it. The top-level bench tests the slice as slice 7, whose bus outputs to
the north drive no other slice. ``40090e8`` adds a bench of the slice
alone (``tb/tsr_slice_feed_tb.sv``) that holds it in reset and checks
``ret_out``, ``ctl_out`` and ``rst_out_n`` against their inputs in every
cycle, at slices 7, 3 and 0, as an extra bench of the slice's sign-off
configuration. It failed on a copy with bit 19 of the repeater inverted,
and ``signoff run --only design,bench,mutants,coverage`` on the RTL with
the tap then listed no survivor in the draw over all modules; the
top-level bench alone catches 29 of those 30, which is what the release
bars take, against 26 asked.

4. Port budget search
=====================

On the slice of run 043 the port budget script listed ``slice_id[1]`` as
having no path, as in run 035. Its search keeps one path an end, from its
worst start, and every path of ``slice_id[1]`` ends where ``slice_id[0]``
or ``[2]`` arrives later. ``85772b9`` searches such a port on its own; the
self-test's ports cut from their cells still fail (``make
port-budgets-selftest``).

5. Runs
=======

A full pass of slice, views and top took about 10 minutes. Setup and hold
are the flow gate's.

=====  =====  ===========  ========  ========  ==========================================
Run    Level  Commit       Setup     Hold, FF  Notes
=====  =====  ===========  ========  ========  ==========================================
043    slice  ``40090e8``  +2.9      +3.8      request gate fed from the pin: port
                                               budgets pass; sign-off's electrical check
                                               fails on the 512 ``req_in`` ports
044    top    ``40090e8``  +2.6      +0.8      flat timing passes (section 2.4)
045    slice  ``f12c92c``  +1.0      +4.6      request crossing 101.2 ps
046    top    ``f12c92c``  -83.8     +5.7      slice 6's read inputs (section 2.5)
047    top    ``f12c92c``  -21.1     +0.7      uncommitted deeper read-input trim, not
                                               kept
048    top    ``ccbee58``  +5.9      +2.9      one router marker
049    top    ``e0b6b2d``  +6.0      +2.9      no marker; flat timing passes (2.6)
=====  =====  ===========  ========  ========  ==========================================

At ``5f1260c`` both final DEFs came out bit for bit as those of release 1.1
(slice ``808b9a15...``, top ``7ad597c6...``). At ``c4651e0`` they are
those of runs 045 and 049 (slice ``528bdd46...``, top ``dd07deca...``).

6. Weaknesses and what was not run
==================================

* The top's hold at FF is thin: +2.9 ps in the flow gate and +2.7 ps flat
  (run 049).
* The top's result moves with small changes of the slice: the slices of
  runs 043 and 045, which differ only in their request cells, gave a top
  that passed and one whose repair over-padded slice 6's read inputs
  before ``ccbee58``. Each slice is still balanced by the mean of its two
  corners' offsets only.
* The ECO session's list of worst ends left out an end that it timed at
  +0.3 ps alone (section 2.3); the register swaps of the slice's ECO still
  take their ends from that list. Why the search left it out was not
  found.
* The return traverse's setup at the top fell from +116.8 ps (release 1.1)
  to +69.2 ps flat; it was not looked into beyond the flow gate and flat
  timing, which pass.

7. Sign-off
===========

Four ``make signoff`` runs were started from clean checkouts, each in a
fresh clone on an empty build folder, at ``THREADS=8``.

* ``40090e8`` (run 043's slice, request gate fed from the pin): the slice
  failed the electrical check on the 512 ``req_in`` ports, 28 checks
  passed; the run was stopped during the top's sign-off (section 1.2).
* ``e11b639`` (the layouts of release 1.1 again, bit for bit): the slice
  gave SIGNOFF PASS with 29 checks (setup +1.51 ps, hold +4.39 ps,
  34.75 mW, as in record 032); the run was stopped during the top's
  sign-off, once ``ccbee58`` had found the cause of section 2.5.
* ``c4651e0`` (the slice of run 045 and the top of run 049, final DEFs
  ``528bdd46...`` and ``dd07deca...``), in 69 minutes with the own
  scripts, beside CI:

=================================  ==========================================================
Step                               Verdict (``c4651e0``)
=================================  ==========================================================
``signoff run`` ``tsr_slice``      SIGNOFF FAIL, 28 passed; ``record`` failed on the
                                   synthesized cell count, 16,374 against the recorded 15,726
                                   (tolerance 315); setup +0.96 ps, hold +4.60 ps, 34.87 mW
``signoff run`` ``tsr_top``        SIGNOFF FAIL, 28 passed; ``record`` failed on the cell
                                   area, 9,098 against the recorded 8,889.6 um2 (tolerance
                                   178), and ``levels`` on the slice's failed run; setup
                                   +6.02 ps, hold +2.91 ps, 306.3 mW; DRC passed
``bus-depth``                      pass
``vt-share``                       pass (SLVT: slice 29.5%, top 18.9%, flat 27.2%)
``port-budgets``                   fail: request crossing 101.2 ps against 100 (section 1.3)
``ir-sum``                         pass: slice 0.36% and 0.43%, top 0.93% and 1.01%, sums
                                   1.29% and 1.44% (VDD, VSS); the slice's figures from its
                                   run at ``c49be4a`` on the same build
``flat-timing``                    pass: setup +6.5 ps, hold +24.1 ps at SS; hold +2.7 ps at FF
                                   (+5.8 ps in the shift mode); traverses request +138.0,
                                   station +199.0, return +69.2, control +94.8 ps; the views
                                   within 4.5 ps of flat on every traverse
``scan-shift``                     pass: 80 chains, 1,840 cycles, 83,253 bits, no error
``check-floorplan-tsr_slice``      pass
``check-floorplan-tsr_top``        pass
=================================  ==========================================================

``runs/signoff.csv`` was then written from this run, the slice's rows at
``c49be4a`` and the top's at ``083ff51``. On the same build, ``signoff
run`` gave:

============================================  ===============================================
Run                                           Verdict
============================================  ===============================================
``tsr_slice`` at ``c49be4a`` (own ``--out``)  SIGNOFF PASS, 29 passed, record 16 of 16
``tsr_slice`` at ``083ff51``                  SIGNOFF PASS, 29 passed, record 16 of 16
``tsr_top`` at ``083ff51``                    no verdict: the machine was shut down during
                                              the run
============================================  ===============================================

CI ran in a fresh clone of ``c49be4a`` with an empty home: 16 of 16 steps
passed in 20 minutes 30 seconds, beside the top's sign-off run. ``make
handoff`` then wrote the views of both levels at ``083ff51`` in the same
build as the sign-off runs.

``make signoff`` then ran again, on a new machine, in a fresh clone of
``3c3a2ef`` (the recorded figures, the pending list and the documents of
``083ff51`` to ``3c3a2ef``, no flow change) on an empty build folder, at
``THREADS=8``, in 63 minutes. It rebuilt the same final DEFs
(``528bdd46...`` and ``dd07deca...``) and gave:

=================================  ==========================================================
Step                               Verdict (``3c3a2ef``)
=================================  ==========================================================
``signoff run`` ``tsr_slice``      SIGNOFF PASS, 29 passed, record 16 of 16; setup +0.96 ps,
                                   hold +4.60 ps, 34.87 mW
``signoff run`` ``tsr_top``        SIGNOFF PASS, 30 passed, record 16 of 16, levels passed;
                                   setup +6.02 ps, hold +2.91 ps, 306.3 mW
own scripts                        as at ``c4651e0``: every one passes but the port budgets
                                   (request crossing 101.2 ps on ``req_in[400]`` and
                                   ``req_in[379]``, 100.1 to 100.3 ps on three more bits)
=================================  ==========================================================

CI ran in a fresh clone of ``3c3a2ef`` with an empty home beside it:
16 of 16 steps passed in 18 minutes.

